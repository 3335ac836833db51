#!/usr/bin/env bash
# Arguments ending in .sv replace the RTL file of the same name, for a patched copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOURSTATE_DIR:-$root/build/checks/fourstate}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

replacements=()
for argument in "$@"; do
  replacements+=("$(realpath "$argument")")
done

sources=("$root/rtl/zsic_pkg.sv" "$root/tb/zsic_tb_pkg.sv" "$root/scripts/fourstate_tb.sv")
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  case $name in
    zsic_pkg.sv) continue ;;
    # the PLL is simulated from its model
    zsic_pll.sv) continue ;;
  esac
  for replacement in "${replacements[@]+"${replacements[@]}"}"; do
    [ "$(basename "$replacement")" = "$name" ] && continue 2
  done
  sources+=("$file")
done
sources+=("${replacements[@]+"${replacements[@]}"}")
sources+=("$root"/macros/models/*.sv)
sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

mkdir -p "$build"
if ! iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" "${sources[@]}" > "$build/iverilog.log" 2>&1; then
  grep -v -e "sorry: constant selects" -e "sorry: ifnone with an edge-sensitive path" "$build/iverilog.log" | head -40
  echo "fourstate: FAIL, Icarus could not build the design"
  exit 1
fi

status=0
timeout 900 vvp -n "$build/fourstate.vvp" > "$build/fourstate.log" 2>&1 || status=$?
grep "^fourstate" "$build/fourstate.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^fourstate: PASS$" "$build/fourstate.log"; then
  tail -5 "$build/fourstate.log"
  echo "fourstate: FAIL (exit $status)"
  exit 1
fi
