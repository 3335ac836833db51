import odb
from plant import plant


def damage(block):
    dbu = block.getDbUnitsPerMicron()
    layer = block.getDataBase().getTech().findLayer("M6")
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    die = block.getDieArea()
    y = int(3 * 8.64 * dbu + 1.0 * dbu)
    odb.dbSBox_create(swire, layer, die.xMin(), y, die.xMax(), y + dbu // 4, "STRIPE")
    return "VDD strap of 0.25 um on M6 at %.2f um, inside the fourth band" % (y / dbu)


plant("lane_band_strap", "zsic_lane", "reserved m6 bands", damage)
