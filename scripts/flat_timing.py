#!/usr/bin/env python3
"""Flat timing of the top with both partitions, or clock insertion from the PLL pin."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEVELS = ["zsic_basis", "zsic_lane", "zsic"]
PARTITIONS = [("u_basis", "zsic_basis")] + [(f"u_lane{lane}", "zsic_lane") for lane in range(4)]
MODE_CLOCKS = {"func": "core_clk", "shift": "scan_clk"}
CELL_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
               ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
MEMORIES = ["fakeram7_2048x39", "fakeram_256x64", "fakeram7_128x64"]
SESSION_SECONDS = 7200


def load_config(path):
    config = tomllib.loads(path.read_text())
    includes = config.pop("include", [])
    merged = {"mode": [], "ports": []}
    for include in [includes] if isinstance(includes, str) else includes:
        part = load_config(ROOT / include)
        merged["mode"] += part["mode"]
        merged["ports"] += part["ports"]
    merged["mode"] += config.get("mode", [])
    merged["ports"] += config.get("timing", {}).get("port", [])
    return merged


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}" if value else "{}"
    text = str(value)
    if text and re.fullmatch(r"[\w./*:+-]+", text):
        return text
    return "{" + text + "}"


def budgets(config, mode):
    entries = []
    for entry in config["ports"]:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        entries.append([names, entry.get("input_ns", []), entry.get("output_ns", [])])
    return entries


def libraries(corner, out):
    found = []
    for vt in ["L", "R", "SL"]:
        for group, release in CELL_GROUPS:
            path = PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{release}"
            if group == "SEQ":
                # The ICG's clock arc carries a when condition that OpenSTA evaluates under case
                # analysis, so with scan_en held at 1 no edge passes the gate and its registers go
                # untimed. A run-time copy without the condition keeps them clocked.
                copy = out / "liberty" / path.name
                copy.parent.mkdir(parents=True, exist_ok=True)
                text = path.read_text().replace('when : "(ENA) + (!ENA * SE)";', "")
                copy.write_text(text)
                path = copy
            found.append(path)
    found += [PLATFORM / f"lib/NLDM/{memory}.lib" for memory in MEMORIES]
    found.append(ROOT / f"macros/zsic_pll/zsic_pll_{corner.lower()}.lib")
    for path in found:
        if not path.is_file():
            sys.exit(f"flat timing: missing library {path}")
    return found


def pairs(items, option):
    found = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator:
            sys.exit(f"flat timing: {option} wants NAME=VALUE, not {item}")
        found[key] = value
    return found


def parasitics(spefs, corner):
    files = {}
    for level in LEVELS:
        pattern = spefs.get(level, f"build/signoff/{level}/parasitics/{{corner}}.spef")
        path = ROOT / pattern.format(corner=corner)
        if not path.is_file():
            present = sorted(str(spef.relative_to(ROOT)) for spef in path.parent.glob("*.spef")) if path.parent.is_dir() else []
            sys.exit(f"flat timing: missing SPEF {path} for {level} at {corner}; found {present or 'none'}")
        files[level] = path
    found = ["", files["zsic"]]
    for instance, module in PARTITIONS:
        found += [instance, files[module]]
    return found


def run_session(job):
    folder = job["out"]
    log = folder / "sta.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(folder / "session.tcl")]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return job, status


def read_rows(path):
    if not path.is_file():
        return None
    return [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--insertion", action="store_true", help="clock insertion and skew instead of slack")
    parser.add_argument("--mode", action="append", help="mode from signoff/zsic.toml (default: every one)")
    parser.add_argument("--corner", action="append", choices=["SS", "TT", "FF"],
                        help="default: SS and FF, and TT as well with --insertion")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="write the level's netlist from this database first")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                        help="{corner} in the path stands for SS, TT or FF")
    parser.add_argument("--no-spef", action="store_true", help="read no parasitics; the result is an estimate")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE[,FILE]",
                        help="constraints in place of the mode's own")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    check = "insertion" if options.insertion else "timing"
    out = (options.out or ROOT / "build/flat" / check).resolve()
    top = load_config(ROOT / "signoff/zsic.toml")
    partition_configs = {module: load_config(ROOT / f"signoff/{module}.toml") for module in ["zsic_basis", "zsic_lane"]}
    modes = {mode["name"]: mode["sdc"] for mode in top["mode"]}
    modes.update({mode: files.split(",") for mode, files in pairs(options.sdc, "--sdc").items()})
    chosen = options.mode or list(modes)
    corners = options.corner or (["SS", "TT", "FF"] if options.insertion else ["SS", "FF"])
    for mode in chosen:
        if mode not in modes or mode not in MODE_CLOCKS:
            sys.exit(f"flat timing: unknown mode {mode}")

    given = pairs(options.netlist, "--netlist")
    for level, database in pairs(options.odb, "--odb").items():
        netlist = out / "netlists" / f"{level}.v"
        netlist.parent.mkdir(parents=True, exist_ok=True)
        script = netlist.with_suffix(".tcl")
        script.write_text(f"read_db {tcl(ROOT / database)}\nwrite_verilog {tcl(netlist)}\n")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
        with open(netlist.with_suffix(".log"), "w") as log:
            if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
                sys.exit(f"flat timing: writing the netlist of {database} failed, see {log.name}")
        given[level] = str(netlist)
    netlists = []
    for level in LEVELS:
        path = ROOT / given.get(level, f"build/signoff/{level}/layout/final.v")
        if not path.is_file():
            sys.exit(f"flat timing: missing netlist {path} for {level}")
        netlists.append(path)
    spefs = pairs(options.spef, "--spef")

    jobs = []
    for mode in chosen:
        for corner in corners:
            folder = out / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            for stale in ["checks.tsv", "summary.tsv"]:
                (folder / stale).unlink(missing_ok=True)
            settings = {
                "root": ROOT, "mode": mode, "corner": corner, "clock": MODE_CLOCKS[mode], "out": folder,
                "libraries": libraries(corner, out), "netlists": netlists,
                "partitions": [name for pair in PARTITIONS for name in pair],
                "spef": [] if options.no_spef else parasitics(spefs, corner),
                "sdc": [ROOT / sdc for sdc in modes[mode]],
                "port_budgets": budgets(top, mode),
                "partition_budgets": [item for module, config in partition_configs.items()
                                      for item in (module, budgets(config, mode))],
            }
            for sdc in settings["sdc"]:
                if not sdc.is_file():
                    sys.exit(f"flat timing: missing constraints {sdc}")
            lines = [f"set flat({key}) {tcl(value)}" for key, value in settings.items()]
            lines.append(f"source {tcl(ROOT / 'scripts' / ('clock_insertion.tcl' if options.insertion else 'flat_timing.tcl'))}")
            (folder / "session.tcl").write_text("\n".join(lines) + "\n")
            jobs.append({"mode": mode, "corner": corner, "out": folder})

    if options.no_spef:
        print("flat timing: ESTIMATE, parasitics were not read (--no-spef), so nets have no wire delay")
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        finished = list(pool.map(run_session, jobs))

    failed = False
    summary = []
    report = []
    for job, status in finished:
        name = f"{job['mode']} {job['corner']}"
        rows = read_rows(job["out"] / "checks.tsv")
        figures = dict(read_rows(job["out"] / "summary.tsv") or [])
        if status != 0 or rows is None or "failures" not in figures:
            failed = True
        if status not in (0, 1) or rows is None or "failures" not in figures:
            tail = (job["out"] / "sta.log").read_text().splitlines()[-15:]
            report.append(f"{name}: session ended with {status}, no complete result\n  " + "\n  ".join(tail))
        rows = rows or []
        report.append(f"{name}: {len(rows)} checks, {figures.get('failures', '?')} failed ({job['out']})")
        report += ["  " + "  ".join(row) for row in rows if row[2] == "FAIL"]
        verdict = "PASS" if status == 0 else "FAIL"
        if check == "timing":
            failing = {section: sum(1 for row in rows if row[0] == section and row[2] == "FAIL") for section in ["port", "partition", "latency"]}
            counted = {section: sum(1 for row in rows if row[0] == section and row[2] != "n/a") for section in failing}
            summary.append([job["mode"], job["corner"], figures.get("setup_wns_ps", "?"), figures.get("setup_tns_ps", "?"),
                            figures.get("hold_wns_ps", "?"), figures.get("hold_tns_ps", "?"),
                            *(f"{failing[section]}/{counted[section]}" for section in failing),
                            figures.get("unannotated_drivers", "?"), verdict])
        else:
            summary.append([job["mode"], job["corner"], figures.get("sinks", "?"), figures.get("insertion_max_ps", "?"),
                            figures.get("insertion_min_ps", "?"), figures.get("skew_ps", "?"),
                            figures.get("clock_cells", "?"), verdict])

    if check == "timing":
        header = ["mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps",
                  "ports failing", "partition groups failing", "latency stages failing", "unannotated", "verdict"]
    else:
        header = ["mode", "corner", "sinks", "max insertion ps", "min insertion ps", "skew ps", "clock cells", "verdict"]
    text = "\n".join(report) + "\n\n" + table([header] + summary) + "\n"
    estimate = " (estimate, no parasitics)" if options.no_spef else ""
    title = "FLAT TIMING" if check == "timing" else "CLOCK INSERTION"
    text += f"{title} {'FAIL' if failed else 'PASS'}{estimate}\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
