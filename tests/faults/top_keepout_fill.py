import odb
from plant import find_inst
from plant_layout import plant


def damage(block, folder):
    pll = find_inst(block, "zsic_pll")
    filler = odb.dbInst_create(block, block.getDataBase().findMaster("FILLER_ASAP7_75t_R"), "fill_near_pll")
    box = pll.getBBox()
    filler.setLocation(box.xMax() - 6 * block.getDbUnitsPerMicron(), box.yMax() + 2160)
    filler.setPlacementStatus("PLACED")
    return "filler cell placed 2.16 um north of the PLL"


plant("top_keepout_fill", "zsic", "pll keep-out", damage)
