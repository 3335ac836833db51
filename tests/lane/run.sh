#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# the bench runs at both usable sizes, each from a copy of the package
for size in ${CMACS:-4 5}; do
  out=build/lane/sim_c$size
  mkdir -p "$out"
  sed "s/localparam int CMACS = [0-9]*;/localparam int CMACS = $size;/" rtl/zsic_pkg.sv > "$out/zsic_pkg.sv"

  # the committed vectors must match their generator
  python3 tests/lane/gen_lane.py "$out" > /dev/null
  for name in lane_tones.hex lane_ops.hex; do
    cmp -s "$out/$name" "tests/cases/$name" || { echo "tests/cases/$name is stale, rerun tests/lane/gen_lane.py"; exit 1; }
  done

  verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module zsic_lane_tb --Mdir "$out/obj" -o zsic_lane_tb \
    "$out/zsic_pkg.sv" rtl/zsic_lane.sv rtl/zsic_lane_coef.sv rtl/zsic_lane_estimate.sv \
    rtl/zsic_lane_fifo.sv rtl/zsic_lane_partial.sv rtl/zsic_lane_saturate.sv rtl/zsic_lane_xcorr.sv \
    rtl/zsic_sram_128x64.sv rtl/zsic_clock_gate.sv tests/lib/ICGx1_ASAP7_75t_R.sv \
    macros/models/fakeram7_128x64.sv tests/lane/zsic_lane_tb.sv > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

  echo "CMACS $size"
  "$out/obj/zsic_lane_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "$@"
done
