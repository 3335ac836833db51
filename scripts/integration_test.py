#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "macros" / "zsic_pll"))
from compare_views import Failure, children, liberty_ports, read_liberty  # noqa: E402

CELL = "zsic"
INSTANCE = "u_zsic"
EDGES = ("west", "north", "south", "east")

# Warnings that this parent is known to raise, each for a reason that says nothing
# about the delivered views. Every other warning or error fails the test.
EXPECTED_WARNINGS = {
    "CTS-0041": "ref_clk reaches the block's pin only, so it gets no tree",
}


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", path.read_text())
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (CELL, CELL), text, re.M | re.S)
    if not macro:
        raise Failure("%s has no macro %s" % (path, CELL))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", match.group(2))
        use = re.search(r"\bUSE\s+(\w+)\s*;", match.group(2))
        pins[match.group(1)] = ((direction.group(1) if direction else "none").lower(),
                                use.group(1) if use else "SIGNAL")
    if not pins:
        raise Failure("%s: macro %s has no pins" % (path, CELL))
    return pins


def lef_ports(pins):
    ports = {}
    bits = {}
    for name, (direction, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        else:
            ports[name] = (direction, 1)
    for name, members in bits.items():
        numbers = sorted(number for number, _ in members)
        directions = sorted({direction for _, direction in members})
        if numbers != list(range(len(numbers))) or len(directions) != 1:
            ports[name] = ("bits %s, %s" % (",".join(map(str, numbers)), "/".join(directions)), len(numbers))
        else:
            ports[name] = (directions[0], len(numbers))
    return ports


def netlist_ports(path):
    # the module header is at the top, so only its declarations are read
    declarations = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*module\s+%s\b" % CELL, line):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    declarations[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
                elif re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
                    break
    if not declarations:
        raise Failure("%s declares no ports of module %s" % (path, CELL))
    return declarations


def parent_connections(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    widths = {}
    for match in re.finditer(r"\b(?:input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text):
        msb, lsb, name = match.groups()
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    instance = re.search(r"\b%s\s+%s\s*\((.*?)\)\s*;" % (CELL, INSTANCE), text, re.S)
    if not instance:
        raise Failure("%s has no instance %s of %s" % (path, INSTANCE, CELL))
    connections = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", instance.group(1)):
        port, expression = match.groups()
        if not expression:
            width = None
        elif re.fullmatch(r"\w+\s*\[\d+\]", expression):
            width = 1
        elif expression in widths:
            width = widths[expression]
        else:
            raise Failure("%s: connection .%s(%s) not understood" % (path, port, expression))
        connections[port] = width
    return connections


def check_interface(handoff, liberty_path):
    problems = []
    lef_path = handoff / "lef" / ("%s.lef" % CELL)
    netlist_path = handoff / "netlist" / ("%s.v" % CELL)
    for path in (lef_path, liberty_path, netlist_path):
        if not path.is_file():
            problems.append("view %s is missing" % path)
    if problems:
        return problems, {}

    lef_pins = read_lef(lef_path)
    supplies = {name for name, (_, use) in lef_pins.items() if use in ("POWER", "GROUND")}
    library = read_liberty(liberty_path)
    cells = [cell for cell in children(library, "cell") if cell["arguments"][0] == CELL]
    if len(cells) != 1:
        return ["%s holds %d cells named %s" % (liberty_path, len(cells), CELL)], {}
    views = {
        "LEF": lef_ports(lef_pins),
        "Liberty": {name: (direction, 1 if msb is None else abs(msb - lsb) + 1)
                    for name, (direction, msb, lsb) in liberty_ports(library, cells[0]).items()
                    if name not in supplies},
        "netlist": netlist_ports(netlist_path),
    }
    connections = parent_connections(CASES / "integration_parent.v")

    for name, width in sorted(connections.items()):
        seen = {}
        for view, ports in views.items():
            if name not in ports:
                problems.append("pin %s, named by the parent netlist, is missing from the %s view" % (name, view))
            else:
                seen[view] = ports[name]
        if len({direction for direction, _ in seen.values()}) > 1:
            problems.append("pin %s has directions %s" % (name, ", ".join(
                "%s in the %s view" % (direction, view) for view, (direction, _) in seen.items())))
        widths = {view: bits for view, (_, bits) in seen.items()}
        if width is not None:
            widths["parent netlist"] = width
        if len(set(widths.values())) > 1:
            problems.append("pin %s is %s bits wide" % (name, ", ".join(
                "%d in the %s" % (bits, view) for view, bits in widths.items())))
    for view, ports in views.items():
        for name in sorted(set(ports) - set(connections)):
            problems.append("pin %s of the %s view is not named by the parent netlist" % (name, view))
    return problems, views


def run_openroad(handoff, liberty_path, output, threads):
    environment = dict(os.environ,
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                       HANDOFF=str(handoff), TOP_LIBERTY=str(liberty_path), OUTPUT_DIR=str(output))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(CASES / "integration_parent.tcl")]
    log_path = output / "integration.log"
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    print("openroad: exit %d after %.0f s, log %s" % (result.returncode, time.time() - start, log_path))
    return result.returncode, log_path.read_text().splitlines()


def read_results(code, lines):
    problems = []
    if code != 0:
        problems.append("openroad exited with %d" % code)
    supplies = {}
    routed = {}
    edges = {}
    drivers = {}
    timing = {}
    violations = None
    for line in lines:
        if re.match(r"\s*(\[ERROR|Error:|Signal \d+ received)", line):
            problems.append("tool error: %s" % line.strip())
        warning = re.match(r"\[WARNING (\w+-\d+)\]", line)
        if warning and warning.group(1) not in EXPECTED_WARNINGS:
            problems.append("unexpected warning: %s" % line.strip())
        if line.startswith("Warning:"):
            problems.append("unexpected warning: %s" % line.strip())

        match = re.match(r"supply (\w+) special (\d) block pins \{(.*)\} terms (\d+)$", line)
        if match:
            supplies[match.group(1)] = (match.group(2) == "1", match.group(3).split(), int(match.group(4)))
        elif line.startswith("supply "):
            problems.append("unparsed line: %s" % line)
        match = re.match(r"net (\S+) (routed|unrouted)$", line)
        if match:
            routed[match.group(1)] = match.group(2) == "routed"
        match = re.match(r"register (\S+) (\S+) edge (\w+)$", line)
        if match:
            edges[match.group(2)] = match.group(3)
        elif line.startswith("register "):
            problems.append("unparsed line: %s" % line)
        match = re.match(r"drivers (\S+) (\d+)$", line)
        if match:
            drivers[match.group(1)] = int(match.group(2))
        match = re.match(r"timing (\S+) setup (\S+) hold (\S+)$", line)
        if match:
            timing[match.group(1)] = match.group(2, 3)
        elif line.startswith("timing "):
            problems.append("unparsed line: %s" % line)
        match = re.search(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)", line)
        if match:
            violations = int(match.group(1))

    # supplies, with the analog pair apart from the core grid
    wanted = {"VDD": ["VDD"], "VSS": ["VSS"], "VDDA": ["VDDA"], "VSSA": ["VSSA"]}
    for net, pins in wanted.items():
        if net not in supplies:
            problems.append("supply %s was not reported" % net)
            continue
        special, block_pins, terms = supplies[net]
        if not special or block_pins != pins:
            problems.append("supply %s reaches the block's pins %s, wanted %s" % (net, block_pins, pins))
        if net in ("VDDA", "VSSA") and terms != 1:
            problems.append("supply %s has %d instance terms, wanted the block's pin only" % (net, terms))

    if violations is None:
        problems.append("the detailed router reported no violation count")
    elif violations:
        problems.append("detailed routing ended with %d violations" % violations)
    if not routed:
        problems.append("no routed nets were reported")
    problems += ["net %s is not routed" % net for net, done in sorted(routed.items()) if not done]

    missing = [edge for edge in EDGES if edge not in edges.values()]
    if missing:
        problems.append("no register reaches the %s edge" % ", ".join(missing))
    for pin in sorted(edges):
        if drivers.get(pin) != 1:
            problems.append("net at pin %s has %s drivers, wanted 1" % (pin, drivers.get(pin, "no count of")))
        if pin not in timing:
            problems.append("pin %s was not timed" % pin)
        elif "none" in timing[pin]:
            problems.append("pin %s has no timed path (setup %s, hold %s)" % (pin, *timing[pin]))
    return problems, edges, timing


def main():
    parser = argparse.ArgumentParser(description="Place the delivered block in a small parent, route to it and time its ports.")
    parser.add_argument("handoff", type=Path, help="folder written by make handoff")
    parser.add_argument("--liberty", default="lib/zsic_slow.lib", help="the block's SS Liberty, inside the folder")
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "integration")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--views-only", action="store_true", help="check the pins of the views and stop")
    arguments = parser.parse_args()

    handoff = arguments.handoff.resolve()
    liberty_path = handoff / arguments.liberty
    try:
        problems, views = check_interface(handoff, liberty_path)
    except Failure as failure:
        problems, views = [str(failure)], {}
    if not problems:
        print("pass views: %d ports agree in the LEF, Liberty and netlist views and the parent netlist"
              % len(views["LEF"]))
    else:
        print("FAIL views:")
        for problem in problems:
            print("    %s" % problem)
        print("integration: FAIL")
        return 1
    if arguments.views_only:
        print("integration: views only, PASS")
        return 0

    arguments.output.mkdir(parents=True, exist_ok=True)
    code, lines = run_openroad(handoff, liberty_path, arguments.output.resolve(), arguments.threads)
    problems, edges, timing = read_results(code, lines)

    print("%-14s %-6s %10s %10s" % ("pin", "edge", "setup ps", "hold ps"))
    for edge in EDGES:
        for pin in sorted(name for name, side in edges.items() if side == edge):
            setup, hold = timing.get(pin, ("-", "-"))
            print("%-14s %-6s %10s %10s" % (pin, edge, setup, hold))
    setups = [float(setup) for setup, _ in timing.values() if setup != "none"]
    holds = [float(hold) for _, hold in timing.values() if hold != "none"]
    if setups and holds:
        print("worst setup slack %.1f ps, worst hold slack %.1f ps (SS, extracted parasitics)"
              % (min(setups), min(holds)))
    if problems:
        print("FAIL integration:")
        for problem in problems:
            print("    %s" % problem)
        print("integration: FAIL")
        return 1
    print("integration: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
