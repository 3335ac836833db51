import odb
from plant import find_inst, plant


def damage(block):
    inst = find_inst(block, "SDFHx1_*")
    name = inst.getName()
    vt = inst.getMaster().getName().rsplit("_", 1)[1]
    nets = {term: inst.findITerm(term).getNet() for term in ("CLK", "D", "QN")}
    odb.dbInst_destroy(inst)
    plain = odb.dbInst_create(block, block.getDataBase().findMaster("DFFHQNx1_ASAP7_75t_" + vt), name)
    for term, net in nets.items():
        if net is not None:
            plain.findITerm(term).connect(net)
    return "%s put back as a plain DFFHQNx1" % name


plant("lane_flop_plain", "zsic_lane", "scan", damage)
