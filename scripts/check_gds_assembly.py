#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
PLL_VIEWS = os.environ.get("PLL_VIEWS", os.path.join(ROOT, "macros", "zsic_pll"))

PARTITIONS = ("zsic_basis", "zsic_lane")
PARTITION_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
MACRO_PATTERN = re.compile(r"^(fakeram.*|zsic_pll)$")
STANDARD_CELL_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# DEF orientations as KLayout's DEF reader maps them
ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


class Failure(Exception):
    pass


def read_def(path):
    units = None
    die = None
    design = None
    components = {}
    with open(path) as handle:
        statement = ""
        inside = False
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) < 2:
                        raise Failure("unparsed die area: %s" % text)
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise Failure("unparsed component: %s" % " ".join(words))
            name, master = words[1], words[2]
            if not (master in PARTITIONS or MACRO_PATTERN.match(master)):
                continue
            placement = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                  " ".join(words))
            if placement is None:
                raise Failure("%s (%s) has no placement in the DEF" % (name, master))
            orientation = placement.group(4)
            if orientation not in ORIENTATIONS:
                raise Failure("%s has orientation %s" % (name, orientation))
            components[name] = (master, int(placement.group(2)), int(placement.group(3)), orientation)
        else:
            raise Failure("no END COMPONENTS in %s" % path)
    if units is None or die is None or design is None:
        raise Failure("%s lacks its DESIGN, UNITS or DIEAREA" % path)
    return design, units, die, components


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        origin = (0.0, 0.0)
        size = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, origin, size = words[1], (0.0, 0.0), None
                elif macro and words[0] == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif macro and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    if size is None:
                        raise Failure("macro %s in %s has no SIZE" % (macro, path))
                    # the geometry is drawn relative to ORIGIN, so the outline starts at -ORIGIN
                    sizes[macro] = db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
                    macro = None
    return sizes


def read_layer_map(lyt):
    layers = {}
    with open(lyt) as handle:
        for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", handle.read()):
            layers[name] = (int(layer), int(datatype))
    missing = [name for name in PARTITION_LAYERS if name not in layers]
    if missing:
        raise Failure("the layer map of %s lacks %s" % (lyt, ", ".join(missing)))
    return layers


def expected_trans(layout, units, outline, x, y, orientation):
    # DEF places the lower-left corner of the turned outline, not the cell's origin
    turn = ORIENTATIONS[orientation]
    corner = turn * outline
    shift = db.DVector(x / units - corner.left, y / units - corner.bottom)
    return db.ICplxTrans((db.DTrans(shift) * turn).to_itype(layout.dbu))


def describe(layout, trans):
    return "%s %.3f, %.3f" % (str(trans).split()[0], trans.disp.x * layout.dbu, trans.disp.y * layout.dbu)


def references(layout, top):
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if not (name in PARTITIONS or MACRO_PATTERN.match(name)):
            continue
        array = inst.cell_inst
        for trans in array.each_cplx_trans() if array.is_complex() else array.each_trans():
            found.setdefault(name, []).append(db.ICplxTrans(trans))
    return found


def partition_content(layout, cell, layers):
    problems = []
    if cell.is_empty():
        return ["the cell is empty"], "empty", {}

    # routing shapes of the partition itself
    counts = {}
    for name in PARTITION_LAYERS:
        index = layout.find_layer(*layers[name])
        counts[name] = 0 if index is None else cell.shapes(index).size()
    bare = [name for name in PARTITION_LAYERS if counts[name] == 0]
    if bare:
        problems.append("no shapes on %s" % ", ".join(bare))

    # standard cells under it
    standard = 0
    empty_masters = set()
    macros = {}
    for inst in cell.each_inst():
        child = inst.cell
        if STANDARD_CELL_PATTERN.search(child.name):
            standard += inst.size()
            if child.is_empty():
                empty_masters.add(child.name)
        elif MACRO_PATTERN.match(child.name):
            macros[child.name] = macros.get(child.name, 0) + inst.size()
    if standard == 0:
        problems.append("no standard cells")
    if empty_masters:
        problems.append("empty standard cells %s" % ", ".join(sorted(empty_masters)))

    shapes = sum(counts.values())
    summary = "%d standard cells, %d shapes on M1 to M6" % (standard, shapes)
    for name, count in sorted(macros.items()):
        summary += ", %d %s" % (count, name)
    return problems, summary, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default=os.path.join(ROOT, "build", "zsic", "final.gds"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", "zsic", "final.def"))
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    lefs = arguments.lef
    if lefs is None:
        lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")))
        lefs.append(os.path.join(PLL_VIEWS, "zsic_pll.lef"))
        lefs += [os.path.join(ROOT, "build", name, name + ".lef") for name in PARTITIONS]
    lyt = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
    for path in [arguments.gds, arguments.def_file, lyt] + lefs:
        if not os.path.exists(path):
            raise Failure("%s does not exist" % path)

    print("check_gds_assembly: %s against %s" % (arguments.gds, arguments.def_file))
    design, units, die, components = read_def(arguments.def_file)
    outlines = read_lef_sizes(lefs)
    layers = read_layer_map(lyt)
    for master in PARTITIONS:
        if not any(entry[0] == master for entry in components.values()):
            raise Failure("the DEF places no %s" % master)
    unknown = sorted({entry[0] for entry in components.values()} - set(outlines))
    if unknown:
        raise Failure("no abstract gives the outline of %s" % ", ".join(unknown))

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(design)
    if top is None or not top.is_top():
        raise Failure("the GDS has no top cell %s" % design)
    found = references(layout, top)

    # each DEF instance against the GDS references
    rows = []
    failures = {"partitions": [], "macros": [], "abstracts": []}
    empty = []
    contents = {}
    for name in sorted(components, key=lambda n: (components[n][0] not in PARTITIONS, n)):
        master, x, y, orientation = components[name]
        item = "partitions" if master in PARTITIONS else "macros"
        expected = expected_trans(layout, units, outlines[master], x, y, orientation)
        candidates = found.get(master, [])
        if expected in candidates:
            candidates.remove(expected)
            reference = describe(layout, expected)
        else:
            reference = "missing"
            failures[item].append("%s: no %s at %s" % (name, master, describe(layout, expected)))

        cell = layout.cell(master)
        if master in PARTITIONS:
            if master not in contents:
                contents[master] = partition_content(layout, cell, layers) if cell else (
                    ["no such cell"], "missing", {})
            problems, content, _ = contents[master]
            for problem in problems:
                failures[item].append("%s: %s %s" % (name, master, problem))

            # the top was floorplanned with the abstract, so another size means one of them is stale
            if cell is not None and cell.bbox() != outlines[master].to_itype(layout.dbu):
                failures["abstracts"].append("%s: %s extent %s, abstract outline %s" % (
                    name, master, cell.dbbox(), outlines[master]))
        else:
            content = "empty" if cell is None or cell.is_empty() else "%d instances, %d shapes" % (
                cell.child_instances(), sum(cell.shapes(i).size() for i in layout.layer_indexes()))
            if content == "empty":
                empty.append(name)
        rows.append((name, master, "%.3f, %.3f" % (x / units, y / units), orientation, reference, content))

    # references that no DEF instance accounts for
    for master, left in sorted(found.items()):
        item = "partitions" if master in PARTITIONS else "macros"
        for trans in left:
            failures[item].append("%s at %s: no DEF instance there" % (master, describe(layout, trans)))

    # outline
    box = top.dbbox()
    die_box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    outline_failures = []
    if box.to_itype(layout.dbu) != die_box.to_itype(layout.dbu):
        outline_failures.append("top cell %s spans %s, the DEF die area is %s" % (design, box, die_box))
    orphans = [cell.name for cell in layout.top_cells() if cell.name != design]
    if orphans:
        outline_failures.append("cells outside %s: %s" % (design, ", ".join(orphans)))

    headers = ("Instance", "Master", "DEF origin (um)", "Orient", "GDS reference (um)", "Content")
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    for row in [headers] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print("die area %s, top cell %s extent %s" % (die_box, design, box))

    results = [
        ("partitions", failures["partitions"],
         "%d references at their DEF placements, each holding its partition's layout"
         % sum(1 for row in rows if row[1] in PARTITIONS)),
        ("abstracts", failures["abstracts"], "every partition cell spans its abstract's outline"),
        ("macros", failures["macros"],
         "%d references at their DEF placements" % sum(1 for row in rows if row[1] not in PARTITIONS)),
        ("outline", outline_failures, "top cell extent equals the DEF die area"),
    ]
    failed = 0
    for item, problems, message in results:
        if problems:
            failed += 1
            print("FAIL %s: %d %s" % (item, len(problems), "miss" if len(problems) == 1 else "misses"))
            for problem in problems:
                print("    " + problem)
        else:
            print("pass %s: %s" % (item, message))

    # black boxes, reported for integration but not a miss
    if empty:
        print("note empty cells: %s" % ", ".join("%s (%s)" % (name, components[name][0]) for name in empty))
    for master, (_, _, macros) in sorted(contents.items()):
        for name, count in sorted(macros.items()):
            if layout.cell(name).is_empty():
                print("note empty cells: %d %s in each %s" % (count, name, master))

    print("check_gds_assembly: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, RuntimeError, ValueError) as error:
        print("FAIL run: %s" % error)
        print("check_gds_assembly: could not run")
        sys.exit(1)
