from plant import find_inst, plant


def damage(block):
    inst = find_inst(block, "SDFHx1_*")
    inst.setPlacementStatus("NONE")
    return "%s left unplaced" % inst.getName()


plant("lane_cell_unplaced", "zsic_lane", "database", damage)
