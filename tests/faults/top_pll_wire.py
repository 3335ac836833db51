import odb
from plant import find_inst, plant


def damage(block):
    pll = find_inst(block, "zsic_pll")
    box = pll.getBBox()
    net = odb.dbNet_create(block, "wire_over_pll")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(block.getDataBase().getTech().findLayer("M4"), "ROUTED")
    y = (box.yMin() + box.yMax()) // 2
    encoder.addPoint(box.xMin() - 1000, y)
    encoder.addPoint(box.xMax() + 1000, y)
    encoder.end()
    return "signal wire on M4 across the PLL"


plant("top_pll_wire", "zsic", "pll routing", damage)
