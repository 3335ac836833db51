#!/usr/bin/env python3
"""Flat timing of the top with both partitions, or clock insertion from the PLL pin."""

import argparse
import datetime
import os
import re
import subprocess
import sys
import time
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
CHECKS = ["setup", "hold", "recovery", "removal", "clock gating setup", "clock gating hold",
          "max slew", "max capacitance", "max fanout", "unconstrained endpoints"]
CHECK_ROW = re.compile(r"(?P<check>" + "|".join(CHECKS) + r")\s{2,}(?P<unit>ps|fF|loads|-)\s{2,}"
                       r"(?P<worst>-?\d+\.\d|none|-)\s{2,}(?P<tns>-?\d+\.\d|-)\s{2,}(?P<count>\d+)\s{2,}(?P<where>\S.*)")
VIOLATOR_HEADING = re.compile(r"(?P<check>" + "|".join(CHECKS) + r"), (?P<count>\d+) endpoints, slack in (ps|fF|loads)")
SECTION = re.compile(r"(Input|Output) side, (setup|hold) \((\d+) (port|pin)s?\)")
PATH_LINE = re.compile(r"(Startpoint|Endpoint|Path Group|Path Type): \S.*|\s+\(.+\)|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description"
                       r"|-+|\s*-?\d+(\.\d+)?\s+\S.*|\s+\S+ \(\w+\)")
SLACK_LINE = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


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


def read_summary(path):
    lines = path.read_text().splitlines()
    rows = {}
    part = "title"
    for number, line in enumerate(lines, 1):
        where = f"{path.name} line {number}"
        if part == "title":
            if not line.startswith("Flat timing of zsic"):
                raise ValueError(f"{where}: no title")
            part = "clocks"
        elif not line.strip():
            continue
        elif part == "clocks" and re.fullmatch(r"Clock\s+Period ns\s+Sources", line):
            continue
        elif part == "clocks" and re.fullmatch(r"\S+\s+\d+\.\d{3}  \S.*", line):
            continue
        elif re.fullmatch(r"Check\s+Unit\s+Worst\s+TNS\s+Violating\s+Worst endpoint", line):
            part = "checks"
        elif part == "checks" and (match := CHECK_ROW.fullmatch(line)):
            if match["check"] in rows:
                raise ValueError(f"{where}: {match['check']} given twice")
            rows[match["check"]] = match.groupdict()
        else:
            raise ValueError(f"{where}: unparsed line: {line}")
    missing = [check for check in CHECKS if check not in rows]
    if missing:
        raise ValueError(f"{path.name}: no row for {', '.join(missing)}")
    return rows


def read_violators(path, rows):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("Violating endpoints of zsic"):
        raise ValueError(f"{path.name}: no title")
    found = {}
    check = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if match := VIOLATOR_HEADING.fullmatch(line):
            check = match["check"]
            found[check] = [int(match["count"]), 0]
        elif check and re.fullmatch(r"\s*-\d+\.\d  \S+", line):
            found[check][1] += 1
        else:
            raise ValueError(f"{path.name} line {number}: unparsed line: {line}")
    for name, row in rows.items():
        expected = int(row["count"]) if name != "unconstrained endpoints" else 0
        listed = found.pop(name, [0, 0])
        if listed != [expected, expected]:
            raise ValueError(f"{path.name}: {name} lists {listed[1]} endpoints under a heading of {listed[0]}, "
                             f"the summary counts {expected}")
    if found:
        raise ValueError(f"{path.name}: checks not in the summary: {', '.join(found)}")


def read_paths(path, inputs, outputs):
    # worst slack of each of the four sections, None where a section has no path
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(("Worst paths of ", "Worst paths through ")):
        raise ValueError(f"{path.name}: no title")
    sections = []
    block = None
    for number, line in enumerate(lines[1:], 2):
        where = f"{path.name} line {number}"
        if match := SECTION.fullmatch(line):
            if block is not None:
                raise ValueError(f"{where}: the path above has no slack")
            sections.append({"side": match[1], "check": match[2], "count": int(match[3]), "noun": match[4] + "s",
                             "slacks": [], "empty": False})
            continue
        if not sections:
            if line.strip():
                raise ValueError(f"{where}: unparsed line before the first section: {line}")
            continue
        section = sections[-1]
        if block is None:
            if not line.strip():
                continue
            if line in ("No paths found.", f"No {section['noun']} on this side."):
                section["empty"] = True
            elif line.startswith("Startpoint: "):
                block = set()
            else:
                raise ValueError(f"{where}: unparsed line: {line}")
            continue
        if match := SLACK_LINE.fullmatch(line):
            if block != {"Endpoint", "Path Group", f"Path Type: {'max' if section['check'] == 'setup' else 'min'}"}:
                raise ValueError(f"{where}: path without endpoint, group or {section['check']} path type")
            section["slacks"].append(float(match[1]))
            block = None
        elif line.startswith("Startpoint: "):
            raise ValueError(f"{where}: the path above has no slack")
        elif line.startswith(("Endpoint: ", "Path Group: ")):
            block.add(line.split(":")[0])
        elif line.startswith("Path Type: "):
            block.add(line)
        elif line.strip() and not PATH_LINE.fullmatch(line):
            raise ValueError(f"{where}: unparsed line: {line}")
    if block is not None:
        raise ValueError(f"{path.name}: the last path has no slack")
    order = [(side, check, count) for side, count in [("Input", inputs), ("Output", outputs)] for check in ["setup", "hold"]]
    found = [(section["side"], section["check"], section["count"]) for section in sections]
    if found != order:
        raise ValueError(f"{path.name}: sections {found}, expected {order}")
    worst = []
    for section in sections:
        if section["empty"] == bool(section["slacks"]):
            raise ValueError(f"{path.name}: {section['side']} {section['check']} has both paths and none, or neither")
        worst.append(min(section["slacks"]) if section["slacks"] else None)
    return worst


def check_reports(job):
    manifest = read_rows(job["out"] / "reports.tsv")
    if not manifest:
        return [f"no report manifest in {job['out']}"], []
    problems = []
    entries = []
    listed = [row for row in manifest if len(row) == 6]
    kinds = {row[1] for row in listed}
    instances = {row[2] for row in listed if row[1] == "pins"}
    stems = {row[3] for row in listed if row[1] == "ports"}
    if not {"summary", "violators"} <= kinds:
        problems.append("the manifest lists no summary or no violators report")
    for instance, _ in PARTITIONS:
        if instance not in instances:
            problems.append(f"no pin report of {instance}")
    for stem in ["tx_", "bt_", "pb_", "rx_", "cl_", "csr_", "scan_"]:
        if stem not in stems:
            problems.append(f"no report of the ports {stem}")
    rows = None
    for row in manifest:
        try:
            if len(row) != 6:
                raise ValueError(f"unparsed manifest line: {' '.join(row)}")
            file, kind, instance, stem, inputs, outputs = row
            path = job["reports"] / file
            if not path.is_file():
                raise ValueError(f"{file}: missing")
            if kind == "summary":
                rows = read_summary(path)
                covers = f"every check, setup {rows['setup']['worst']} ps, hold {rows['hold']['worst']} ps"
                entries.append([file, covers, "", "", "", "", "", ""])
            elif kind == "violators":
                if rows is None:
                    raise ValueError(f"{file}: read before the summary")
                read_violators(path, rows)
                count = sum(int(entry["count"]) for name, entry in rows.items() if name != "unconstrained endpoints")
                entries.append([file, f"violating endpoints, {count} in all", "", "", "", "", "", ""])
            else:
                worst = read_paths(path, int(inputs), int(outputs))
                where = f"top {stem}" if kind == "ports" else f"{instance} {stem}"
                entries.append([file, where, inputs, outputs,
                                *("-" if slack is None else f"{slack:.1f}" for slack in worst)])
        except (ValueError, OSError) as error:
            problems.append(str(error))
    return problems, entries


def write_index(reports, jobs, inputs, estimate):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    lines = ["Flat timing reports of zsic with both partitions", ""]
    if estimate:
        lines += ["Estimate: no parasitics were read, so nets have no wire delay.", ""]
    lines.append(f"Commit   {commit.stdout.strip() if commit.returncode == 0 else 'unknown, git rev-parse HEAD failed'}")
    lines.append(f"Date     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}")
    for label, paths in inputs:
        for path in paths:
            stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
            lines.append(f"{label:<8} {path} ({stamp:%Y-%m-%d %H:%M UTC})")
            label = ""
    lines += ["", "Worst slacks are in ps, inputs and outputs count ports or partition pins, and a dash marks a side without a path."]
    header = ["Report", "Covers", "Inputs", "Outputs", "Input setup", "Input hold", "Output setup", "Output hold"]
    for job in jobs:
        lines += ["", f"{job['mode']} {job['corner']} ({job['reports'].name}/, session of {job['seconds'] / 60:.1f} min)"]
        if job["problems"]:
            lines += [f"  incomplete: {problem}" for problem in job["problems"]]
        if job["entries"]:
            lines.append(table([header] + [[f"{job['reports'].name}/{row[0]}", *row[1:]] for row in job["entries"]]))
    (reports / "index.txt").write_text("\n".join(lines) + "\n")


def run_session(job):
    folder = job["out"]
    log = folder / "sta.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(folder / "session.tcl")]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    job["seconds"] = time.monotonic() - start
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
    parser.add_argument("--reports", type=Path,
                        help="hand-off reports of every session and their index (default: OUT/reports)")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    check = "insertion" if options.insertion else "timing"
    out = (options.out or ROOT / "build/flat" / check).resolve()
    top = load_config(ROOT / "signoff/zsic.toml")
    partition_configs = {module: load_config(ROOT / f"signoff/{module}.toml") for module in ["zsic_basis", "zsic_lane"]}
    modes = {mode["name"]: mode["sdc"] for mode in top["mode"]}
    modes.update({mode: files.split(",") for mode, files in pairs(options.sdc, "--sdc").items()})
    chosen = options.mode or list(modes)
    # TT is timed for the hand-off reports only and has no say in the verdict
    corners = options.corner or ["SS", "TT", "FF"]
    verdict_corners = options.corner or (["SS", "TT", "FF"] if options.insertion else ["SS", "FF"])
    reports = (options.reports or out / "reports").resolve()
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
            for stale in ["checks.tsv", "summary.tsv", "reports.tsv"]:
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
            if check == "timing":
                settings["reports"] = reports / folder.name
                settings["reports"].mkdir(parents=True, exist_ok=True)
                for stale in settings["reports"].glob("*.txt"):
                    stale.unlink()
            for sdc in settings["sdc"]:
                if not sdc.is_file():
                    sys.exit(f"flat timing: missing constraints {sdc}")
            lines = [f"set flat({key}) {tcl(value)}" for key, value in settings.items()]
            lines.append(f"source {tcl(ROOT / 'scripts' / ('clock_insertion.tcl' if options.insertion else 'flat_timing.tcl'))}")
            (folder / "session.tcl").write_text("\n".join(lines) + "\n")
            jobs.append({"mode": mode, "corner": corner, "out": folder, "reports": settings.get("reports"),
                         "verdict": corner in verdict_corners, "spef": settings["spef"][1::2], "sdc": settings["sdc"]})

    if options.no_spef:
        print("flat timing: ESTIMATE, parasitics were not read (--no-spef), so nets have no wire delay")
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        finished = list(pool.map(run_session, jobs))

    failed = False
    summary = []
    report = []
    for job, status in finished:
        name = f"{job['mode']} {job['corner']}"
        if check == "timing":
            job["problems"], job["entries"] = check_reports(job)
            if job["problems"]:
                failed = True
            if not job["verdict"]:
                if status not in (0, 1):
                    failed = True
                    report.append(f"{name} (reports only): session ended with {status}, see {job['out'] / 'sta.log'}")
                report += [f"{name} (reports only): {problem}" for problem in job["problems"]]
                continue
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
            report += [f"  reports: {problem}" for problem in job["problems"]]
            if job["problems"]:
                verdict = "FAIL"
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
    if check == "timing":
        reports.mkdir(parents=True, exist_ok=True)
        used = sorted({path for job, _ in finished for path in job["spef"]})
        inputs = [("Netlist", netlists), ("SPEF", used),
                  ("SDC", sorted({path for job, _ in finished for path in job["sdc"]}))]
        write_index(reports, [job for job, _ in finished], inputs, options.no_spef)
    text = "\n".join(report) + "\n\n" + table([header] + summary) + "\n"
    estimate = " (estimate, no parasitics)" if options.no_spef else ""
    title = "FLAT TIMING" if check == "timing" else "CLOCK INSERTION"
    text += f"{title} {'FAIL' if failed else 'PASS'}{estimate}\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
