from plant_layout import plant, swap_threshold


def damage(block, folder):
    swapped, share = swap_threshold(block, 0.26)
    return "%d RVT cells swapped for their SLVT twins, SLVT now %.1f%%" % (swapped, share)


plant("lane_slvt_over", "zsic_lane", "slvt", damage)
