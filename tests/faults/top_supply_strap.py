import os
import sys

import klayout.db as kdb
from plant import ROOT
from plant_layout import plant, replace_link

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_layout import read_layer_map  # noqa: E402


def m8_boxes(block, net):
    return [box for swire in block.findNet(net).getSWires() for box in swire.getWires()
            if not box.isVia() and box.getTechLayer().getName() == "M8"]


def damage(block, folder):
    # the core M8 strap nearest the PLL's VDDA strap runs on into it
    layout_path, copy = replace_link(folder, "final.gds")
    analog = m8_boxes(block, "VDDA")[0]
    core = min((box for box in m8_boxes(block, "VDD") if box.xMax() < analog.xMin()),
               key=lambda box: abs(box.yMin() - analog.yMin()))
    scale = 1.0 / block.getDbUnitsPerMicron()
    bridge = kdb.DBox((core.xMax() - 1000) * scale, min(core.yMin(), analog.yMin()) * scale,
                      (analog.xMin() + 1000) * scale, max(core.yMax(), analog.yMax()) * scale)
    layout = kdb.Layout()
    layout.read(layout_path)
    layout.cell(block.getName()).shapes(layout.layer(*read_layer_map()["M8"])).insert(bridge.to_itype(layout.dbu))
    layout.write(copy)
    return "M8 patch %s from the VDD strap to the VDDA strap in the layout" % bridge


plant("top_supply_strap", "zsic", "analog supply", damage, gds=True)
