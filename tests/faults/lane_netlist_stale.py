import re

from plant_layout import plant, replace_link


def damage(block, folder):
    # one flip-flop less in the netlist beside the database, as if it came from another synthesis
    netlist, copy = replace_link(folder, "synth.v")
    text = open(netlist).read()
    flop = re.search(r"\n  DFF\w+ (\S+) \(\n(?:    .*\n)*?  \);", text)
    open(copy, "w").write(text[:flop.start()] + text[flop.end():])
    return "flip-flop %s taken out of the netlist beside the database" % flop.group(1)


plant("lane_netlist_stale", "zsic_lane", "utilization", damage)
