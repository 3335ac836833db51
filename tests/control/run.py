#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
rtl = Path(os.environ.get("CONTROL_RTL", root / "rtl"))
build = root / "build" / "control"

sources = [
    rtl / "zsic_pkg.sv",
    rtl / "zsic_sync.sv",
    rtl / "zsic_clock_mux.sv",
    rtl / "zsic_resets.sv",
    rtl / "zsic_csr_port.sv",
    rtl / "zsic_csr_core.sv",
    rtl / "zsic_control.sv",
    root / "tests" / "control" / "control_tb.sv",
    root / "macros" / "models" / "zsic_pll.sv",
]

runs = [
    ["+test=registers"],
    ["+test=resets", "+verilator+seed+1"],
    ["+test=resets", "+verilator+seed+2"],
    ["+test=scan"],
]

build.mkdir(parents=True, exist_ok=True)
command = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "--x-initial", "unique", "--x-assign", "unique",
    "-y", str(root / "tests" / "lib"), "+libext+.sv",
    "--top-module", "control_tb", "--Mdir", str(build / "obj"), "-o", "control_tb",
    *map(str, sources),
]
built = subprocess.run(command, capture_output=True, text=True)
(build / "build.log").write_text(built.stdout + built.stderr)
if built.returncode:
    print(built.stdout + built.stderr)
    print("control bench: build failed")
    sys.exit(1)

failed = 0
for arguments in runs:
    name = "_".join(argument.lstrip("+").replace("=", "-") for argument in arguments)
    done = subprocess.run([str(build / "obj" / "control_tb"), "+verilator+rand+reset+2", *arguments],
                          capture_output=True, text=True, timeout=600, cwd=root)
    output = done.stdout + done.stderr
    (build / f"{name}.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = done.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    failed += not passed
    print(f"{name}: {'pass' if passed else 'FAIL'}")
    shown = [line for line in lines if line.startswith(("FIGURE", "sweep", "BENCH FAIL", "%Error"))]
    for line in shown[:12]:
        print("  " + line)

sys.exit(1 if failed else 0)
