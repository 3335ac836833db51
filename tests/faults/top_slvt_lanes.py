import os

import odb
from plant_layout import plant, sibling, source_of, swap_threshold


def damage(block, folder):
    # every lane is one master, so SLVT in the lane counts four times at the top
    lane = sibling(os.path.join(folder, os.path.basename(source_of("zsic"))), "zsic_lane")
    os.remove(lane)
    db = odb.dbDatabase.create()
    odb.read_db(db, sibling(source_of("zsic"), "zsic_lane"))
    swapped, share = swap_threshold(db.getChip().getBlock(), 0.33)
    odb.write_db(db, lane)
    return "%d RVT cells of the lane swapped for SLVT (%.1f%% in each lane), the top's own cells left alone" % (swapped, share)


plant("top_slvt_lanes", "zsic", "slvt with partitions", damage)
