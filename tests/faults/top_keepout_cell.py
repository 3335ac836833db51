from plant import find_inst, plant


def damage(block):
    pll = find_inst(block, "zsic_pll")
    cell = find_inst(block, "SDFHx1_*")
    box = pll.getBBox()
    cell.setLocation(box.xMin() - 5 * block.getDbUnitsPerMicron(), box.yMin())
    return "%s moved 5 um west of the PLL" % cell.getName()


plant("top_keepout_cell", "zsic", "pll keep-out", damage)
