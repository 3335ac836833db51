import odb
from plant import find_inst
from plant_layout import plant


def damage(block, folder):
    # a via stack alone, with no wire segment, over the middle of the PLL
    pll = find_inst(block, "zsic_pll")
    box = pll.getBBox()
    tech = block.getDataBase().getTech()
    net = odb.dbNet_create(block, "via_over_pll")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer("M4"), "ROUTED")
    encoder.addPoint((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    via = next(via for via in tech.getVias()
               if via.getBottomLayer().getName() == "M4" and via.getTopLayer().getName() == "M5")
    encoder.addTechVia(via)
    encoder.end()
    return "signal via %s over the PLL, with no wire segment" % via.getName()


plant("top_pll_via", "zsic", "pll routing", damage)
