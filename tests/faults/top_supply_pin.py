import os
import sys

import klayout.db as kdb
from plant import ROOT, find_inst
from plant_layout import plant, replace_link

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_layout import NET_PROPERTY, read_layer_map  # noqa: E402


def damage(block, folder):
    # A VSS wire on M7 across the PLL, named as the DEF reader names it. The PLL is empty
    # in the layout, so only its abstract's VDDA pin meets the wire.
    layout_path, copy = replace_link(folder, "final.gds")
    pll = find_inst(block, "zsic_pll")
    pin = pll.getMaster().findMTerm("VDDA").getMPins()[0].getGeometry()[0]
    x, y = pll.getLocation()
    scale = 1.0 / block.getDbUnitsPerMicron()
    wire = kdb.DBox((x + pin.xMin()) * scale, pll.getBBox().yMin() * scale,
                    (x + pin.xMax()) * scale, pll.getBBox().yMax() * scale)
    layout = kdb.Layout()
    layout.read(layout_path)
    name = layout.properties_id([[NET_PROPERTY, "VSS"]])
    layout.cell(block.getName()).shapes(layout.layer(*read_layer_map()["M7"])).insert(wire.to_itype(layout.dbu), name)
    layout.write(copy)
    return "VSS wire %s on M7 over the first VDDA pin of the PLL" % wire


plant("top_supply_pin", "zsic", "analog supply", damage, gds=True)
