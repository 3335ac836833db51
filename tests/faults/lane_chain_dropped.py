import odb
from plant import plant


def damage(block):
    port = block.findBTerm("scan_out[1]")
    port.disconnect()
    port.connect(odb.dbNet_create(block, "scan_out_open"))
    return "scan_out[1] cut from its chain"


plant("lane_chain_dropped", "zsic_lane", "scan", damage)
