from plant import find_inst
from plant_layout import plant


def damage(block, folder):
    pll = find_inst(block, "zsic_pll").getBBox()
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "zsic_lane"
             and inst.getBBox().yMin() < pll.yMax() and pll.yMin() < inst.getBBox().yMax()]
    lane = max(lanes, key=lambda inst: inst.getBBox().xMax())
    shift = pll.xMin() + 2 * block.getDbUnitsPerMicron() - lane.getBBox().xMax()
    x, y = lane.getLocation()
    status = lane.getPlacementStatus()
    lane.setPlacementStatus("PLACED")
    lane.setLocation(x + shift, y)
    lane.setPlacementStatus(status)
    return "%s moved %.3f um east, 2 um over the PLL" % (lane.getName(), shift / block.getDbUnitsPerMicron())


plant("top_pll_abstract", "zsic", "pll routing", damage)
