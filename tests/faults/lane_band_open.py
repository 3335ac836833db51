import odb
from plant import plant


def damage(block):
    dbu = block.getDbUnitsPerMicron()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M6" and box.yMin() > 5 * 8.64 * dbu:
            odb.dbObstruction_destroy(obstruction)
            return "M6 blockage of the band at %.2f um removed" % (box.yMin() / dbu)
    raise SystemExit("no M6 band blockage found")


plant("lane_band_open", "zsic_lane", "reserved m6 bands", damage)
