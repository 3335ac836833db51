#!/usr/bin/env python3
import re
import sys

SPACING = 0.032


def subtract(rect, holes):
    pieces = [rect]
    for hole in holes:
        remaining = []
        for x0, y0, x1, y1 in pieces:
            hx0, hy0, hx1, hy1 = hole
            if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
                remaining.append((x0, y0, x1, y1))
                continue
            if hy0 > y0:
                remaining.append((x0, y0, x1, hy0))
            if hy1 < y1:
                remaining.append((x0, hy1, x1, y1))
            if hx0 > x0:
                remaining.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
            if hx1 < x1:
                remaining.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
        pieces = remaining
    return pieces


def main(raw_path, bands_path, out_path):
    text = open(raw_path).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    bands = [tuple(map(float, line.split())) for line in open(bands_path) if line.strip()]

    # M6 pin shapes, which the top reaches from M7
    pins = []
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", text, re.S):
        for layer_block in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            if layer_block.group(1) == "M6":
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_block.group(2)):
                    pins.append(tuple(map(float, rect.groups())))

    # the partition's M6 between bands, less its own power pins; the last own
    # track of a period ends one spacing below the next band
    own = []
    edges = [0.0] + [edge for band in sorted(bands) for edge in band] + [height]
    for bottom, top in zip(edges[0::2], edges[1::2]):
        top -= SPACING
        if top > bottom:
            own.extend(subtract((0.0, bottom, width, top), pins))

    obs = re.search(r"\n(\s*)OBS\b(.*?)\n\s*END\b", text, re.S)
    if obs is None:
        sys.exit(f"{raw_path}: no OBS section")
    # layers below M6 are covered whole, to the outline
    body = re.sub(r"(LAYER\s+(?!M6\b)\S+\s*;)(\s*RECT[^;]*;)+",
                  lambda layer: f"{layer.group(1)}\n{obs.group(1)}    RECT 0.000 0.000 {width:.3f} {height:.3f} ;",
                  obs.group(2))
    m6 = re.search(r"(\s*LAYER\s+M6\s*;)(.*?)(?=\s*LAYER|\Z)", body, re.S)
    if m6 is None:
        sys.exit(f"{raw_path}: no M6 obstruction")
    indent = obs.group(1) + "  "
    rects = "".join(f"\n{indent}  RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in own)
    body = body[:m6.start()] + m6.group(1) + rects + body[m6.end():]
    text = text[:obs.start(2)] + body + text[obs.end(2):]
    open(out_path, "w").write(text)
    print(f"{out_path}: M6 obstruction in {len(own)} rectangles outside {len(bands)} bands, {len(pins)} M6 pin shapes")


if __name__ == "__main__":
    main(*sys.argv[1:])
