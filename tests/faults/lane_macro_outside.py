from plant import find_inst, plant


def damage(block):
    inst = find_inst(block, "fakeram*")
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + block.getDbUnitsPerMicron() // 2, y)
    inst.setPlacementStatus(status)
    return "%s moved 0.5 um east, over the core edge" % inst.getName()


plant("lane_macro_outside", "zsic_lane", "macros", damage)
