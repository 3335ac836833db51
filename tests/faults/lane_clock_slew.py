import os

from plant_layout import plant


def damage(block, folder):
    # a clock-path slew limit, which calls for the measurement that the script lacks
    with open(os.path.join(folder, "constraints", "zsic_lane", "core.sdc"), "a") as sdc:
        sdc.write("set_max_transition 0.080 -clock_path [all_clocks]\n")
    return "set_max_transition -clock_path added to a copy of the lane's core.sdc"


plant("lane_clock_slew", "zsic_lane", "clock pin slew", damage, constraints=True, clean="n/a")
