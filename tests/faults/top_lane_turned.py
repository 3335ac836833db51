from plant import find_inst, plant


def damage(block):
    inst = find_inst(block, "zsic_lane")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX")
    inst.setPlacementStatus(status)
    return "%s turned MX" % inst.getName()


plant("top_lane_turned", "zsic", "macros", damage)
