#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/solver/tb}
cases=${CASES_DIR:-$root/tests/cases}
python=${PYTHON_EXE:-python3}
mkdir -p "$build"

# the committed vectors must match their generator
"$python" "$root/tests/solver/gen_vectors.py" "$build/cases"
for name in solver_cov.hex solver_xcorr.hex solver_coef.hex solver_error.hex solver_load.hex; do
  cmp "$build/cases/$name" "$root/tests/cases/$name"
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_solver --Mdir "$build/obj" -o tb_solver \
  "$root/rtl/zsic_pkg.sv" \
  "$root/rtl/zsic_clock_gate.sv" \
  "$root/tests/lib/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/zsic_solver_mul.sv" \
  "$root/rtl/zsic_solver_rsqrt.sv" \
  "$root/rtl/zsic_solver.sv" \
  "$root/tests/solver/tb_solver.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/tb_solver" +cases="$cases" +verilator+seed+1 | tee "$build/run.log"
grep -q "^solver: [0-9]* passed, 0 failed$" "$build/run.log"
