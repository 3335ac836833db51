#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

import klayout.db as kdb

PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
LAYER_MAP = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")

# the DEF reader puts the net name on every routed shape under this property
NET_PROPERTY = 1


class Failure(Exception):
    pass


def read_layer_map():
    text = open(LAYER_MAP).read()
    match = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if match is None:
        raise Failure("no LEF/DEF layer map in %s" % LAYER_MAP)
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise Failure("the layer map in %s has no entries" % LAYER_MAP)
    return layers


def read_stack():
    # conductors in order from the technology LEF; a cut joins the routing layers on either side
    order = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", open(TECH_LEF).read(), re.M)
    routing = [name for name, kind in order if kind == "ROUTING"]
    cuts = []
    below = None
    for index, (name, kind) in enumerate(order):
        if kind == "ROUTING":
            below = name
        elif kind == "CUT":
            above = next((upper for upper, upper_kind in order[index + 1:] if upper_kind == "ROUTING"), None)
            if below is not None and above is not None:
                cuts.append((name, below, above))
    if not routing:
        raise Failure("no routing layers in %s" % TECH_LEF)
    return routing, cuts


def parse_pin(text):
    net, layer, box = text.split(":")
    values = [float(v) for v in box.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError("pin %s is not NET:LAYER:x0,y0,x1,y1" % text)
    return net, layer, tuple(values)


def inner_point(shape):
    if shape.is_path():
        spine = list(shape.path.each_point())
        return kdb.Point((spine[0].x + spine[1].x) // 2, (spine[0].y + spine[1].y) // 2) if len(spine) > 1 else spine[0]
    return shape.bbox().center()


def format_box(box, dbu):
    return "(%.3f %.3f) (%.3f %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def main():
    parser = argparse.ArgumentParser(prog="check_layout.py")
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--analog", nargs="+", default=["VDDA", "VSSA"])
    parser.add_argument("--core", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pin", type=parse_pin, action="append", default=[],
                        help="supply pin of a black box, NET:LAYER:x0,y0,x1,y1 in um")
    arguments = parser.parse_args()
    try:
        lines = check_supplies(arguments)
    except Failure as failure:
        for line in str(failure).splitlines():
            print("FAIL " + line)
        return 1
    for line in lines:
        print(line)
    return 0


def check_supplies(arguments):
    start = time.time()
    if not os.path.exists(arguments.gds):
        raise Failure("no layout %s" % arguments.gds)
    names = read_layer_map()
    routing, stack = read_stack()
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        raise Failure("%s has no cell %s" % (arguments.gds, arguments.top))
    dbu = layout.dbu

    # routing layers with no number in the map (the pad layer) carry nothing in the GDS
    metals = [name for name in routing if name in names]
    if len(metals) < 2:
        raise Failure("the layer map in %s names %d routing layers of %s" % (LAYER_MAP, len(metals), TECH_LEF))

    # A black box with no layout (the PLL) is given its supply pins from its abstract, so
    # that a core shape over a pin counts as a short although the cell itself is empty.
    injected = 0
    for net, layer, box in arguments.pin:
        if layer not in names or layer + ".LABEL" not in names:
            raise Failure("pin layer %s is not in the layer map" % layer)
        rect = kdb.DBox(*box).to_itype(dbu)
        top.shapes(layout.layer(*names[layer])).insert(rect)
        top.shapes(layout.layer(*names[layer + ".LABEL"])).insert(kdb.Text(net, kdb.Trans(rect.center())))
        injected += 1

    netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    netlist.threads = 1
    conductors = {}
    labels = {}
    for name in metals:
        drawn = netlist.make_layer(layout.layer(*names[name]), name)
        if name + ".PIN" in names:
            drawn = drawn + netlist.make_layer(layout.layer(*names[name + ".PIN"]), name + ".PIN")
            netlist.register(drawn, name + ".ALL")
        conductors[name] = drawn
        labels[name] = [netlist.make_text_layer(layout.layer(*names[name + suffix]), name + suffix + ".TEXT")
                        for suffix in (".LABEL", ".PIN") if name + suffix in names]
    cuts = {}
    for cut, below, above in stack:
        if cut in names and below in conductors and above in conductors:
            cuts[cut] = netlist.make_layer(layout.layer(*names[cut]), cut)
    for name in metals:
        netlist.connect(conductors[name])
        for text_layer in labels[name]:
            netlist.connect(conductors[name], text_layer)
    for cut, below, above in stack:
        if cut in cuts:
            netlist.connect(cuts[cut])
            netlist.connect(conductors[below], cuts[cut])
            netlist.connect(cuts[cut], conductors[above])
    netlist.extract_netlist()

    # shapes named by the DEF, for the supplies only; kit cells carry no names, so only
    # the cells written from a DEF are searched
    supplies = list(arguments.analog) + list(arguments.core)
    named = {(net, name): kdb.Region() for net in supplies for name in metals}
    seeds = {net: [] for net in arguments.analog}
    indexes = {name + suffix: layout.find_layer(*names[name + suffix])
               for name in metals for suffix in ("", ".PIN") if name + suffix in names}
    indexes = {key: index for key, index in indexes.items() if index is not None}
    written = [cell.cell_index() for cell in layout.each_cell()
               if any(shape.prop_id for index in indexes.values() for shape in cell.shapes(index).each())]
    for key, index in indexes.items():
        name = key.split(".")[0]
        shapes = layout.begin_shapes(top, index)
        shapes.unselect_all_cells()
        shapes.select_cells(written)
        while not shapes.at_end():
            shape = shapes.shape()
            net = shape.property(NET_PROPERTY) if shape.prop_id else None
            if net in supplies and not shape.is_text():
                polygon = shape.polygon.transformed(shapes.trans())
                named[(net, name)].insert(polygon)
                if net in seeds and shapes.cell_index() == top.cell_index():
                    seeds[net].append((name, shapes.trans() * inner_point(shape),
                                       "the DEF's %s shape on %s" % (net, name)))
            shapes.next()
    for net, layer, box in arguments.pin:
        if net in seeds:
            seeds[net].append((layer, kdb.DBox(*box).to_itype(dbu).center(), "the abstract's %s pin" % net))

    problems = []
    lines = []
    for net in arguments.analog:
        if not seeds[net]:
            problems.append("%s: no shape of it in %s, neither a pin nor a shape named by the DEF" % (net, arguments.gds))
            continue
        found = {}
        for layer, point, source in seeds[net]:
            piece = netlist.probe_net(conductors[layer], point)
            if piece is None:
                problems.append("%s: nothing on %s at (%.3f %.3f), %s" % (net, layer, point.x * dbu, point.y * dbu, source))
                continue
            found[(piece.circuit().name, piece.cluster_id)] = piece
        layers_used = []
        extent = kdb.Box()
        shape_count = 0
        texts = set()
        touched = {}
        for piece in found.values():
            for name in metals:
                region = netlist.shapes_of_net(piece, conductors[name], True)
                if region.is_empty():
                    continue
                if name not in layers_used:
                    layers_used.append(name)
                shape_count += region.count()
                extent += region.bbox()
                for other in supplies:
                    if other == net:
                        continue
                    contact = named[(other, name)].interacting(region)
                    if not contact.is_empty():
                        layers, box = touched.get(other, ([], kdb.Box()))
                        touched[other] = (layers + [name], box + contact.bbox())
                for text_layer in labels[name]:
                    for text in netlist.shapes_of_net(piece, text_layer, True).each():
                        texts.add(text.string)
        foreign = sorted(texts - {net})
        if foreign:
            problems.append("%s carries the labels %s" % (net, ", ".join(foreign)))
        for other, (layers, box) in sorted(touched.items()):
            problems.append("%s touches %s on %s, within %s" % (net, other, ", ".join(layers), format_box(box, dbu)))
        lines.append("%s: %d piece%s from %d seeds, %d shapes on %s within %s, labels %s"
                     % (net, len(found), "" if len(found) == 1 else "s", len(seeds[net]), shape_count,
                        "-".join([layers_used[0], layers_used[-1]]) if layers_used else "no layer",
                        format_box(extent, dbu), ", ".join(sorted(texts)) or "none"))
    if all(named[(net, name)].is_empty() for net in arguments.core for name in metals):
        lines.append("no shape of %s carries a net name, so only labels tell them" % ", ".join(arguments.core))
    if problems:
        raise Failure("\n".join(problems + lines))
    others = ", ".join(supplies)
    lines.append("none of %s touches another of %s (%d layers, %d cuts, %d pins from the abstract, %.0f s)"
                 % (", ".join(arguments.analog), others, len(metals), len(cuts), injected, time.time() - start))
    return lines


if __name__ == "__main__":
    sys.exit(main())
