import odb
from plant_layout import plant


def damage(block, folder):
    # a via stack alone, its M6 landing on the fourth band
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    net = odb.dbNet_create(block, "via_on_band")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer("M5"), "ROUTED")
    y = int(round((3 * 8.64 + 1.44) * dbu))
    encoder.addPoint(block.getDieArea().dx() // 2, y)
    via = next(via for via in tech.getVias()
               if via.getBottomLayer().getName() == "M5" and via.getTopLayer().getName() == "M6")
    encoder.addTechVia(via)
    encoder.end()
    return "signal via %s at %.2f um, inside the fourth band" % (via.getName(), y / dbu)


plant("lane_band_via", "zsic_lane", "reserved m6 bands", damage)
