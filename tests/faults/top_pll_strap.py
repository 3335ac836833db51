import odb
from plant import find_inst
from plant_layout import plant


def damage(block, folder):
    # a core strap on M8 across the PLL, where the grid keeps only VDDA and VSSA
    pll = find_inst(block, "zsic_pll").getBBox()
    layer = block.getDataBase().getTech().findLayer("M8")
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    y = (pll.yMin() + pll.yMax()) // 2
    odb.dbSBox_create(swire, layer, pll.xMin() - 5000, y, pll.xMax() + 5000, y + 1600, "STRIPE")
    return "VDD strap of 1.6 um on M8 across the PLL"


plant("top_pll_strap", "zsic", "pll routing", damage)
