#!/usr/bin/env bash
# Smoke test of the top level. Arguments ending in .sv replace the RTL file of the same name,
# and the others (for example +symbols=6 or +corrupt) go to the simulation.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/smoke}

replacements=()
plusargs=()
for argument in "$@"; do
  case $argument in
    *.sv) replacements+=("$(realpath "$argument")") ;;
    *) plusargs+=("$argument") ;;
  esac
done

sources=("$root/rtl/zsic_pkg.sv")
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  [ "$name" = zsic_pkg.sv ] && continue
  [ -e "$root/macros/models/$name" ] && continue
  for replacement in "${replacements[@]+"${replacements[@]}"}"; do
    [ "$(basename "$replacement")" = "$name" ] && continue 2
  done
  sources+=("$file")
done
sources+=("${replacements[@]+"${replacements[@]}"}")
sources+=("$root/tb/zsic_tb_pkg.sv" "$root"/macros/models/*.sv)

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module zsic_smoke_tb -Mdir "$build" -o zsic_smoke -y "$root/tests/lib" +libext+.sv \
  "${sources[@]}" "$root/tests/top/zsic_smoke_tb.sv" > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  exit 1
}

"$build/zsic_smoke" "${plusargs[@]+"${plusargs[@]}"}" | tee "$build/smoke.log"
! grep -q "^ERROR" "$build/smoke.log"
grep -q "^smoke: [0-9]* passed, 0 failed$" "$build/smoke.log"
