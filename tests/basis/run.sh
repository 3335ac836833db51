#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/basis/tb}
cases=${CASES_DIR:-$root/tests/cases}
python=${PYTHON_EXE:-python3}
mkdir -p "$build"

# the committed vectors must match their generator
"$python" "$root/tests/basis/gen_basis.py" "$build/cases"
for name in basis_tx.hex basis_bv.hex basis_sv.hex; do
  cmp "$build/cases/$name" "$root/tests/cases/$name"
done

sources=(
  "$root/rtl/zsic_pkg.sv"
  "$root/rtl/zsic_basis.sv"
  "$root/rtl/zsic_basis_terms.sv"
  "$root/rtl/zsic_basis_cmac.sv"
  "$root/rtl/zsic_basis_covariance.sv"
  "$root/rtl/zsic_basis_flush.sv"
  "$root/rtl/zsic_sram_256x64.sv"
  "$root/rtl/zsic_clock_gate.sv"
  "$root/tests/lib/ICGx1_ASAP7_75t_R.sv"
  "$root/macros/models/fakeram_256x64.sv"
  "$root/tests/basis/tb_basis.sv"
)

# two-state run with random initial state
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_basis --Mdir "$build/obj" -o tb_basis "${sources[@]}" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }
"$build/obj/tb_basis" +cases="$cases" +verilator+seed+1 +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^basis: [0-9]* passed, 0 failed$" "$build/run.log"

# four-state run, in which an unknown on a checked output fails
iverilog -g2012 -s tb_basis -o "$build/tb_basis.vvp" "${sources[@]}" > "$build/iverilog.log" 2>&1 \
  || { cat "$build/iverilog.log"; exit 1; }
vvp -n "$build/tb_basis.vvp" +cases="$cases" | grep -v "Not enough words" | tee "$build/run4.log"
grep -q "^basis: [0-9]* passed, 0 failed$" "$build/run4.log"
