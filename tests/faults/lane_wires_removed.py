import odb
from plant_layout import plant


def damage(block, folder):
    # The source must be routed to show anything; on a placed one the clean run fails too.
    removed = 0
    for net in block.getNets():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            removed += 1
    return "wires of %d nets removed" % removed


plant("lane_wires_removed", "zsic_lane", "reserved m6 bands", damage, routed=True)
