from plant import find_inst, plant


def damage(block):
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "zsic_lane"),
                   key=lambda inst: -inst.getBBox().xMin())
    for inst in lanes[:2]:
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 13 * block.getDbUnitsPerMicron(), y)
        inst.setPlacementStatus(status)
    return "east column of lanes moved 13 um east"


plant("top_channel_wide", "zsic", "channels", damage)
