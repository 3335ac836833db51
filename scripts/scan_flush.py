#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
PROJECT_CELLS = os.path.join(ROOT, "tests", "lib")
MACRO_MODELS = os.path.join(ROOT, "macros", "models")
BENCH = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")

PARTITIONS = ("zsic_basis", "zsic_lane")
PATTERN = 48

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
CELL = re.compile(r"^(.+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")


class Failure(Exception):
    pass


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("netlist %s is missing" % path)
        name = None
        with open(path) as netlist:
            for line in netlist:
                head = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", line)
                if head:
                    name = head.group(1)
                    if name in modules:
                        raise Failure("module %s is defined twice (%s)" % (name, path))
                    modules[name] = {"path": path, "ports": [], "instances": {}}
                    continue
                if name is None:
                    continue
                if re.match(r"^\s*endmodule", line):
                    name = None
                    continue
                port = PORT.match(line)
                if port:
                    direction, msb, lsb, port_name = port.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    modules[name]["ports"].append((direction, port_name, width))
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in KEYWORDS:
                    counts = modules[name]["instances"]
                    counts[instance.group(1)] = counts.get(instance.group(1), 0) + 1
    return modules


def design_counts(modules, name, counts=None, factor=1):
    # masters under the level, with each partition counted once per instance
    counts = {} if counts is None else counts
    for master, number in modules[name]["instances"].items():
        if master in modules:
            design_counts(modules, master, counts, factor * number)
        else:
            counts[master] = counts.get(master, 0) + factor * number
    return counts


def split_models(path):
    blocks = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(module|primitive)\s+([A-Za-z_][A-Za-z0-9_]*)\b.*?^\s*end\1\b", text,
                             re.MULTILINE | re.DOTALL):
        blocks[match.group(2)] = match.group(0)
    return blocks


def cell_library():
    # project models first, then the ORFS flop rewrite, then the kit's own models
    tiers = [{}, {}, {}]
    for path in sorted(glob.glob(os.path.join(PROJECT_CELLS, "*.sv"))):
        for name, text in split_models(path).items():
            tiers[0][name] = (text, path)
    for name in ("dff.v", "empty.v"):
        for cell, text in split_models(os.path.join(CELL_MODELS, name)).items():
            tiers[1][cell] = (text, os.path.join(CELL_MODELS, name))
    primitives = {}
    for path in sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))):
        for name, text in split_models(path).items():
            if text.lstrip().startswith("primitive"):
                primitives[name] = text
            else:
                tiers[2].setdefault(name, (text, path))
    if not tiers[2]:
        raise Failure("no cell models under %s" % CELL_MODELS)
    return tiers, primitives


def model_for(master, tiers):
    # the threshold flavours share one function, and so do the drive strengths of a scan flop
    candidates = [master]
    cell = CELL.match(master)
    if cell:
        candidates.append(cell.group(1) + "_ASAP7_75t_R")
        if SCAN_FLOP.match(cell.group(1)):
            candidates.append(re.sub(r"x[0-9]+$", "x1", cell.group(1)) + "_ASAP7_75t_R")
    for tier in tiers:
        for candidate in candidates:
            if candidate in tier:
                return candidate, tier[candidate]
    return None, None


def write_cells(masters, library, primitives, path):
    texts = []
    used_primitives = set()
    sources = {}
    for master in sorted(masters):
        source, (text, file) = model_for(master, library)
        if "altos_dff" in text:
            # A table flop changes in the same step as the clock buffers behind it, so its order
            # against them is left to the simulator.
            raise Failure("cell %s has only a table model (%s), which can race in a zero-delay shift"
                          % (master, os.path.basename(file)))
        used_primitives.update(name for name in primitives if re.search(r"\b%s\b" % name, text))
        texts.append(re.sub(r"\b%s\b" % re.escape(source), master, text, count=1))
        sources[os.path.relpath(file, ROOT) if file.startswith(ROOT) else os.path.basename(file)] = True
    with open(path, "w") as cells:
        cells.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(used_primitives):
            cells.write(primitives[name] + "\n\n")
        for text in texts:
            cells.write(text + "\n\n")
    return sorted(sources)


def case_analysis(level, idle=()):
    # The shift mode's case analysis and clock port, from its constraints. A clock named as idle
    # (the top's PLL reference) is held still, and must be one that the constraints create.
    path = os.path.join(ROOT, "constraints", level, "shift.sdc")
    if not os.path.isfile(path):
        raise Failure("shift constraints %s are missing" % path)
    values = {}
    clock = None
    held = set()
    for line in open(path):
        words = line.split()
        if not words or words[0] not in ("set_case_analysis", "create_clock"):
            continue
        case = re.match(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([A-Za-z0-9_]+)\}?\]\s*$", line.strip())
        create = re.match(r"^create_clock\s.*\[get_ports\s+\{?([A-Za-z0-9_]+)\}?\]\s*$", line.strip())
        if case:
            values[case.group(2)] = int(case.group(1))
        elif create and create.group(1) in idle:
            held.add(create.group(1))
        elif create and clock is None:
            clock = create.group(1)
        elif create:
            raise Failure("%s has a second clock port, %s" % (path, create.group(1)))
        elif words[0] == "set_case_analysis" or "get_ports" in line:
            raise Failure("line not understood in %s: %s" % (path, line.strip()))
    if clock is None:
        raise Failure("no clock port in %s" % path)
    if held != set(idle):
        raise Failure("%s creates no clock on %s" % (path, ", ".join(sorted(set(idle) - held))))
    return clock, values


def write_harness(level, ports, clock, values, path):
    names = {name: (direction, width) for direction, name, width in ports}
    for needed in [clock, "scan_in", "scan_out", "scan_en"] + sorted(values):
        if needed not in names:
            raise Failure("%s has no port %s" % (level, needed))
    chains = names["scan_in"][1]
    if names["scan_out"][1] != chains:
        raise Failure("%s has %d scan inputs and %d scan outputs" % (level, chains, names["scan_out"][1]))
    if values.get("scan_en") != 1:
        raise Failure("shift constraints of %s do not hold scan_en high" % level)

    # resets stay released, and other inputs are held low
    connections = []
    for direction, name, width in ports:
        if name == clock:
            value = "clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in values:
            value = "%d'b%d" % (width, values[name])
        elif name.endswith("rst_n"):
            value = "{%d{1'b1}}" % width
        else:
            value = "%d'b0" % width
        connections.append("    .%s(%s)" % (name, value))
    with open(path, "w") as harness:
        harness.write("`timescale 1ns / 1ps\n\n")
        harness.write("module scan_flush_dut (\n  input  logic clock,\n  input  logic [%d:0] scan_in,\n"
                      "  output logic [%d:0] scan_out\n);\n\n" % (chains - 1, chains - 1))
        harness.write("  %s u_level (\n%s\n  );\n\nendmodule\n" % (level, ",\n".join(connections)))
    return chains


def write_pattern(chains, path):
    # every chain gets its own sequence, led by a one that marks its arrival
    generator = random.Random(7)
    rows = [[1] * chains] + [[generator.randint(0, 1) for _ in range(chains)] for _ in range(PATTERN - 1)]
    with open(path, "w") as pattern:
        for row in rows:
            pattern.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return rows


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d s, see %s" % (os.path.basename(command[0]), timeout, log))
        except FileNotFoundError:
            raise Failure("%s is not installed" % command[0])
    if result.returncode != 0:
        lines = [line.rstrip() for line in open(log)][-20:]
        raise Failure("%s failed (exit %d), see %s\n%s" % (os.path.basename(command[0]), result.returncode,
                                                           log, "\n".join(lines)))
    return [line.rstrip() for line in open(log)]


def parse_trace(path, chains):
    samples = {}
    start = None
    end = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sample" and len(fields) == 3 and len(fields[2]) == chains:
            samples[int(fields[1])] = fields[2][::-1].lower()
        elif fields[0] == "start" and len(fields) == 2:
            start = int(fields[1])
        elif fields[0] == "end" and len(fields) == 3 and fields[2] in ("flush", "done"):
            end = int(fields[1])
        elif "$finish called at" not in line:
            raise Failure("unexpected line in %s: %s" % (path, line.strip()))
    if end is None:
        raise Failure("the simulation ended without its last line, see %s" % path)
    return samples, start, end


def judge(chain, samples, start, last, rows):
    bits = {cycle: value[chain] for cycle, value in samples.items()}
    unknown = [cycle for cycle in range(start, last + 1) if bits[cycle] not in "01"]
    if unknown:
        return None, None, "unknown after the flush from cycle %d" % unknown[0]
    parity = int(bits[start])
    arrival = next((cycle for cycle in range(start, last + 1) if int(bits[cycle]) != parity), None)
    if arrival is None:
        return None, parity, "the pattern never arrived in %d cycles" % (last - start)
    length = arrival - start
    known = next(cycle for cycle in sorted(bits) if bits[cycle] in "01")
    if known != length:
        return length, parity, "known from cycle %d but %d stages long" % (known, length)
    if last < start + length + PATTERN:
        return length, parity, "the run ended before the whole pattern arrived"
    for cycle in range(start, last + 1):
        index = cycle - start - length
        sent = rows[index][chain] if 0 <= index < PATTERN else 0
        if int(bits[cycle]) != sent ^ parity:
            return length, parity, "cycle %d shows %s, expected %d" % (cycle, bits[cycle], sent ^ parity)
    return length, parity, None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of one level.")
    parser.add_argument("level", choices=PARTITIONS + ("zsic",))
    parser.add_argument("netlists", nargs="*",
                        help="gate netlists, the level's first and at the top both partitions' after it "
                             "(default build/LEVEL/final.v)")
    parser.add_argument("--out", help="work folder (default build/scanflush/LEVEL)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--idle-clock", action="append", default=[],
                        help="a clock port of the shift constraints that the shift leaves still")
    arguments = parser.parse_args()
    level = arguments.level
    netlists = arguments.netlists or [os.path.join(ROOT, "build", name, "final.v")
                                      for name in ([level] + list(PARTITIONS if level == "zsic" else []))]
    folder = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "scanflush", level))
    os.makedirs(folder, exist_ok=True)

    modules = read_netlists(netlists)
    if level not in modules:
        raise Failure("no module %s in %s" % (level, " ".join(netlists)))
    if level == "zsic":
        for part in PARTITIONS:
            if part not in modules:
                raise Failure("the partition netlist of %s is missing" % part)

    # models for every master below the level
    counts = design_counts(modules, level)
    macros = {}
    for path in sorted(glob.glob(os.path.join(MACRO_MODELS, "*.sv"))):
        for name in split_models(path):
            macros[name] = path
    library, primitives = cell_library()
    cells = [master for master in counts if master not in macros]
    missing = [master for master in cells if model_for(master, library)[0] is None]
    if missing:
        raise Failure("no model for %s" % ", ".join(sorted(missing)))
    cell_file = os.path.join(folder, "cells.v")
    cell_sources = write_cells(cells, library, primitives, cell_file)
    scan_flops = sum(number for master, number in counts.items() if SCAN_FLOP.match(master))

    clock, values = case_analysis(level, arguments.idle_clock)
    harness = os.path.join(folder, "harness.sv")
    chains = write_harness(level, modules[level]["ports"], clock, values, harness)
    pattern_file = os.path.join(folder, "pattern.txt")
    rows = write_pattern(chains, pattern_file)

    sources = [cell_file]
    macro_files = sorted({macros[master] for master in counts if master in macros})
    if any("zsic_tb_pkg::" in open(path).read() for path in macro_files):
        sources.append(os.path.join(ROOT, "tb", "zsic_tb_pkg.sv"))
    sources += macro_files + sorted(set(netlists)) + [harness, BENCH]

    # compile and shift
    began = time.time()
    program = os.path.join(folder, "scan_flush.vvp")
    # Icarus pads or drops bits on a port of the wrong width with only a warning, so any
    # message from the compiler stops the check.
    messages = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-P", "scan_flush_tb.CHAINS=%d" % chains,
         "-P", "scan_flush_tb.PATTERN=%d" % PATTERN, "-o", program] + sources,
        os.path.join(folder, "iverilog.log"), arguments.timeout)
    if messages:
        raise Failure("iverilog reported %d lines, see %s\n%s" % (len(messages), os.path.join(folder, "iverilog.log"),
                                                                  "\n".join(messages[:10])))
    compiled = time.time()
    trace = os.path.join(folder, "trace.log")
    # no chain can be longer than the scan flops of the level
    cap = scan_flops + 16
    run(["vvp", "-n", program, "+pattern=" + pattern_file, "+cap=%d" % cap], trace, arguments.timeout)
    finished = time.time()

    samples, start, last = parse_trace(trace, chains)
    print("scan_flush: %s, %d cell masters modelled from %s" % (level, len(cells), ", ".join(cell_sources)))
    print("scan_flush: %s, compile %.0f s, %d shift cycles in %.0f s" % (level, compiled - began, last,
                                                                          finished - compiled))
    failures = 0
    if start is None:
        print("scan_flush: %s FAIL, outputs still unknown after %d cycles of zeros: chains %s"
              % (level, last, " ".join(str(chain) for chain in range(chains)
                                     if samples[last - 1][chain] not in "01")))
        return 1
    total = 0
    for chain in range(chains):
        length, parity, problem = judge(chain, samples, start, last - 1, rows)
        total += length or 0
        print("%-10s chain %2d  length %5s  parity %-4s  %s%s"
              % (level, chain, "-" if length is None else length,
                 "-" if parity is None else ("odd" if parity else "even"),
                 "FAIL" if problem else "PASS", ", " + problem if problem else ""))
        failures += problem is not None

    # every scan flop of the level must sit on exactly one of its chains
    if total != scan_flops:
        print("scan_flush: %s FAIL, %d stages on the chains against %d scan flops in the netlists"
              % (level, total, scan_flops))
        failures += 1
    print("scan_flush: %s %s, %d chains, %d stages, %d scan flops" % (level, "FAIL" if failures else "PASS",
                                                                        chains, total, scan_flops))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("scan_flush: FAIL, %s" % failure)
        sys.exit(1)
