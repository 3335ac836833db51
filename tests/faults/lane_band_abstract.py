import re

from plant_layout import plant, replace_link


def damage(block, folder):
    # the abstract's first VDD pin on M6 moved into the band below it
    abstract, copy = replace_link(folder, "zsic_lane.lef")
    text = open(abstract).read()
    pin = re.search(r"PIN VDD\n.*?LAYER M6 ;\n\s*(RECT\s+(\S+) (\S+) (\S+) (\S+) ;)", text, re.S)
    x0, y0, x1, y1 = (float(value) for value in pin.groups()[1:])
    band = y0 // 8.64 * 8.64 + 1.0
    moved = "RECT %.3f %.3f %.3f %.3f ;" % (x0, band, x1, band + y1 - y0)
    open(copy, "w").write(text[:pin.start(1)] + moved + text[pin.end(1):])
    return "VDD pin of the abstract moved from %.3f um to %.3f um, inside a band" % (y0, band)


plant("lane_band_abstract", "zsic_lane", "reserved m6 bands", damage)
