#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORNERS = ("SS", "TT", "FF")
MODES = ("core.sdc", "func.sdc", "shift.sdc")
LEVELS = ("zsic", "zsic_basis", "zsic_lane")

# Liberty suffixes of the flow's views and of the PLL's
FLOW_LIBS = ("slow", "typical", "fast")
PLL_LIBS = ("ss", "tt", "ff")

# each cell's views, whose pins must agree with those of the first
CELLS = {level: ["lef/%s.lef" % level] + ["lib/%s_%s.lib" % (level, corner) for corner in FLOW_LIBS]
         + ["netlist/%s.v" % level] for level in LEVELS}
CELLS["zsic_pll"] = ["lef/zsic_pll.lef"] + ["lib/zsic_pll_%s.lib" % corner for corner in PLL_LIBS]


class Failure(Exception):
    pass


def expected_files():
    files = ["gds/zsic.gds", "reports/flat-timing.log", "reports/clock-insertion.log", "reports/gds-assembly.log",
             "reports/partition_budgets.rst", "model/zsic_pll.sv"]
    for views in CELLS.values():
        files += views
    for level in LEVELS:
        files += ["spef/%s/%s.spef" % (corner, level) for corner in CORNERS]
        files += ["sdc/%s/%s" % (level, mode) for mode in MODES]
    return files


def read_lef(path, cell):
    text = re.sub(r"#[^\n]*", "", path.read_text())
    tokens = text.replace(";", " ; ").split()
    pins = {}
    found = False
    stack = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        inside = stack[-1] if stack else (None, None)
        if word == "END":
            if not stack:
                if tokens[index + 1:index + 2] != ["LIBRARY"]:
                    raise Failure("%s: END without an open group near token %d" % (path, index))
                break
            kind, name = stack.pop()
            if name is not None and tokens[index + 1:index + 2] != [name]:
                raise Failure("%s: %s %s is closed by END %s" % (path, kind, name, tokens[index + 1]))
            index += 2 if name is not None else 1
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            stack.append((word, word))
            index += 1
        elif word in ("PORT", "OBS"):
            stack.append((word, None))
            index += 1
        elif word in ("MACRO", "PIN", "SITE") or (word in ("LAYER", "VIA") and not stack):
            name = tokens[index + 1]
            stack.append((word, name))
            if word == "MACRO" and name == cell:
                found = True
            if word == "PIN" and inside == ("MACRO", cell):
                if name in pins:
                    raise Failure("%s: pin %s is given twice" % (path, name))
                pins[name] = {"direction": None, "use": "signal"}
            index += 2
        else:
            end = tokens.index(";", index)
            if word in ("DIRECTION", "USE") and inside[0] == "PIN" and stack[-2:-1] == [("MACRO", cell)]:
                pins[inside[1]][word.lower()] = tokens[index + 1].lower()
            index = end + 1
    if stack:
        raise Failure("%s: %s %s is not closed" % (path, *stack[-1]))
    if not found:
        raise Failure("%s has no macro %s" % (path, cell))
    signals = {}
    supplies = set()
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            supplies.add(name)
        else:
            signals[name] = pin["direction"] or "none"
    return group_bits(signals, path), supplies


def group_bits(bit_directions, path):
    ports = {}
    buses = {}
    for name, direction in bit_directions.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        elif re.fullmatch(r"\w+", name):
            ports[name] = (direction, None, None)
        else:
            raise Failure("%s: pin name %s not understood" % (path, name))
    for name, members in buses.items():
        if name in ports:
            raise Failure("%s: %s is both a single pin and a bus" % (path, name))
        numbers = sorted(number for number, _ in members)
        directions = sorted({direction for _, direction in members})
        if numbers != list(range(numbers[0], numbers[-1] + 1)):
            ports[name] = ("gaps in bits %s" % ",".join(map(str, numbers)), None, None)
        elif len(directions) != 1:
            common = max(directions, key=lambda direction: sum(1 for _, other in members if other == direction))
            odd = ", ".join("%s[%d] %s" % (name, number, direction)
                            for number, direction in sorted(members) if direction != common)
            ports[name] = ("mixed (%s, %s)" % (common, odd), None, None)
        else:
            ports[name] = (directions[0], numbers[-1], numbers[0])
    return ports


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path, cell_name):
    tokens = liberty_tokens(path.read_text())
    index = 0

    def group(kind, arguments):
        nonlocal index
        body = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if index + 1 >= len(tokens):
                break
            if tokens[index + 1] == ":":
                end = tokens.index(";", index)
                body["attributes"][name] = " ".join(tokens[index + 2:end]).strip('"')
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                values = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    body["groups"].append(group(name, values))
                    if index >= len(tokens) or tokens[index] != "}":
                        raise Failure("%s: group %s (%s) is not closed" % (path, name, ", ".join(values)))
                    index += 1
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
                else:
                    raise Failure("%s: unexpected %s after %s" % (path, tokens[index:index + 1], name))
            else:
                raise Failure("%s: unexpected %s after %s" % (path, tokens[index + 1], name))
        return body

    if tokens[:2] != ["library", "("]:
        raise Failure("%s does not start with a library group" % path)
    index = tokens.index("{") + 1
    library = group("library", [tokens[2].strip('"')])
    if index >= len(tokens) or tokens[index] != "}" or index + 1 != len(tokens):
        raise Failure("%s: the library group is not closed where the file ends" % path)
    cells = [child for child in library["groups"] if child["kind"] == "cell" and child["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise Failure("%s has %d cells %s" % (path, len(cells), cell_name))
    return library, cells[0]


def liberty_ports(path, cell_name, supplies):
    library, cell = read_liberty(path, cell_name)
    types = {}
    for bus_type in library["groups"]:
        if bus_type["kind"] != "type":
            continue
        attributes = bus_type["attributes"]
        try:
            first, last, width = int(attributes["bit_from"]), int(attributes["bit_to"]), int(attributes["bit_width"])
        except (KeyError, ValueError):
            raise Failure("%s: type %s has no whole bit_from, bit_to and bit_width" % (path, bus_type["arguments"][0]))
        if width != abs(first - last) + 1:
            raise Failure("%s: type %s is %d bits wide from %d to %d" % (path, bus_type["arguments"][0], width, first, last))
        types[bus_type["arguments"][0]] = (max(first, last), min(first, last))
    ports = {}
    skipped = []
    for child in cell["groups"]:
        name = child["arguments"][0] if child["arguments"] else ""
        if child["kind"] == "pin":
            if name in supplies:
                skipped.append(name)
                continue
            if not re.fullmatch(r"\w+", name):
                raise Failure("%s: pin %s outside a bus" % (path, name))
            ports[name] = (child["attributes"].get("direction", "none"), None, None)
        elif child["kind"] == "bus":
            bus_type = child["attributes"].get("bus_type")
            if bus_type not in types:
                raise Failure("%s: bus %s has no type %s in the library" % (path, name, bus_type))
            high, low = types[bus_type]
            direction = child["attributes"].get("direction", "none")
            bits = {}
            for member in child["groups"]:
                if member["kind"] != "pin":
                    continue
                for bit_name in member["arguments"]:
                    match = re.fullmatch(r"%s\[(\d+)\]" % re.escape(name), bit_name)
                    if not match:
                        raise Failure("%s: bus %s holds pin %s" % (path, name, bit_name))
                    bits[int(match.group(1))] = member["attributes"].get("direction", direction)
            if bits and sorted(bits) != list(range(low, high + 1)):
                ports[name] = ("bits %s in a bus of %d:%d" % (",".join(map(str, sorted(bits))), high, low), None, None)
            elif any(bit_direction != direction for bit_direction in bits.values()):
                odd = ", ".join("%s[%d] %s" % (name, number, bit_direction)
                                for number, bit_direction in sorted(bits.items()) if bit_direction != direction)
                ports[name] = ("mixed (bus %s, %s)" % (direction, odd), None, None)
            else:
                ports[name] = (direction, high, low)
        elif child["kind"] == "pg_pin":
            skipped.append(name)
    return ports, skipped


def read_module(path, name):
    text = path.read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    headers = list(re.finditer(r"\bmodule\s+%s\s*\(([^)]*)\)\s*;" % re.escape(name), text))
    if len(headers) != 1:
        raise Failure("%s has %d modules %s with a port list" % (path, len(headers), name))
    header = headers[0]
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Failure("%s: module %s has no endmodule" % (path, name))
    order = [port.strip() for port in header.group(1).split(",")]
    if not all(re.fullmatch(r"\w+", port) for port in order):
        raise Failure("%s: port list of %s not understood: %s" % (path, name, header.group(1).strip()[:200]))
    ports = {}
    for statement in text[header.end():end].split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        parts = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                             r"(\w+(?:\s*,\s*\w+)*)\s*", statement)
        if not parts:
            raise Failure("%s: declaration %r not understood" % (path, " ".join(words)))
        direction, first, last, names = parts.groups()
        for port in re.split(r"\s*,\s*", names):
            if port in ports:
                raise Failure("%s: %s is declared twice" % (path, port))
            if first is None:
                ports[port] = (direction, None, None)
            else:
                ports[port] = (direction, max(int(first), int(last)), min(int(first), int(last)))
    undeclared = [port for port in order if port not in ports]
    unlisted = [port for port in ports if port not in order]
    if undeclared or unlisted:
        raise Failure("%s: module %s lists %s without a direction and declares %s outside its port list"
                      % (path, name, ", ".join(undeclared) or "no port", ", ".join(unlisted) or "no port"))
    return ports


def describe(port):
    direction, high, low = port
    return direction if high is None else "%s [%d:%d]" % (direction, high, low)


def compare(views):
    reference_name, reference = views[0]
    problems = []
    for name, ports in views[1:]:
        for port in sorted(set(reference) | set(ports)):
            if port not in ports:
                problems.append("%s has no %s, which %s has as %s" % (name, port, reference_name, describe(reference[port])))
            elif port not in reference:
                problems.append("%s has %s as %s, which %s lacks" % (name, port, describe(ports[port]), reference_name))
            elif ports[port] != reference[port]:
                problems.append("%s has %s as %s, %s as %s"
                                % (name, port, describe(ports[port]), reference_name, describe(reference[port])))
    return problems


def check_files(folder):
    missing = []
    empty = []
    for name in expected_files():
        path = folder / name
        if not path.is_file():
            missing.append(name)
        elif path.stat().st_size == 0:
            empty.append(name)
    problems = ["missing %s" % name for name in missing] + ["empty %s" % name for name in empty]
    if problems:
        raise Failure("\n".join(problems))
    return ["%d files present and non-empty" % len(expected_files())]


def check_cell(folder, cell):
    views = CELLS[cell]
    lef, supplies = read_lef(folder / views[0], cell)
    found = [(views[0], lef)]
    skipped = set()
    for view in views[1:]:
        if view.endswith(".lib"):
            ports, names = liberty_ports(folder / view, cell, supplies)
            skipped.update(names)
        else:
            ports = read_module(folder / view, cell)
        found.append((view, ports))
    problems = compare(found)
    if problems:
        raise Failure("\n".join(problems))
    bits = sum(1 if high is None else high - low + 1 for _, high, low in lef.values())
    lines = ["%d ports (%d bits) agree in %s" % (len(lef), bits, ", ".join(view for view, _ in found))]
    if supplies or skipped:
        lines.append("supplies left out: %s in the abstract, %s in the Liberty"
                     % (" ".join(sorted(supplies)) or "none", " ".join(sorted(skipped)) or "none"))
    return lines


def check_parasitics(folder):
    problems = []
    for corner in CORNERS:
        for level in LEVELS:
            path = folder / "spef" / corner / ("%s.spef" % level)
            with open(path, errors="replace") as handle:
                head = handle.read(4096)
            match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
            if not match:
                problems.append("%s has no *DESIGN line in its header" % path.relative_to(folder))
            elif match.group(1) != level:
                problems.append("%s is of design %s" % (path.relative_to(folder), match.group(1)))
    if problems:
        raise Failure("\n".join(problems))
    return ["each SPEF names its own level at %s" % ", ".join(CORNERS)]


def main():
    parser = argparse.ArgumentParser(prog="check_handoff.py")
    parser.add_argument("folder", type=Path, nargs="?", default=ROOT / "build" / "handoff")
    arguments = parser.parse_args()
    folder = arguments.folder

    results = []

    def check(name, function, *values):
        try:
            results.append((name, "pass", function(*values)))
        except Failure as failure:
            results.append((name, "FAIL", str(failure).splitlines()))
        except Exception as error:
            results.append((name, "FAIL", ["could not run: %s: %s" % (type(error).__name__, error)]))

    if not folder.is_dir():
        print("FAIL files: no folder %s" % folder)
        print("check_handoff: could not run")
        return 1
    check("files", check_files, folder)
    for cell in CELLS:
        check("ports %s" % cell, check_cell, folder, cell)
    check("parasitics", check_parasitics, folder)

    for name, status, lines in results:
        print("%s %s: %s" % (status, name, lines[0] if lines else ""))
        for line in lines[1:]:
            print("    " + line)
    failed = sum(1 for _, status, _ in results if status == "FAIL")
    print("check_handoff: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
