from plant import find_inst, plant


def damage(block):
    inst = find_inst(block, "fakeram*")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY")
    inst.setPlacementStatus(status)
    return "%s turned MY, pins to the die edge" % inst.getName()


plant("lane_macro_flipped", "zsic_lane", "macros", damage)
