import odb
from plant import plant


def damage(block):
    core = block.getCoreArea()
    shrink = block.getDbUnitsPerMicron() * 8
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - shrink))
    return "core 8 um lower at the north edge"


plant("lane_core_shrunk", "zsic_lane", "utilization", damage)
