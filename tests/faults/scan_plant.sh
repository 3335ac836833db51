# Sourced by the scan_chain_*.sh faults. Each damages a copy of the lane's database, writes its
# netlist, and expects the scan flush to pass on the clean netlist and to fail on the damaged one
# with the named message.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
level=zsic_lane
source_db=${FAULT_SOURCE_SCAN:-$root/build/$level/place.odb}

# chain_flop walks back from scan_out[1] through buffers and scan flops and returns the flop that
# lies the given number of flops before the port.
walk='
proc chain_flop {depth} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[1\]"] getNet]
  set flops 0
  while {$flops < $depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan chain 1 has no driver after $flops flops"
    }
    set flop [$driver getInst]
    if {[string match SDFH* [[$flop getMaster] getName]]} {
      set net [[$flop findITerm SI] getNet]
      incr flops
    } else {
      set net [[$flop findITerm A] getNet]
    }
  }
  puts "fault: [$flop getName] is $flops flops before scan_out\[1\]"
  return $flop
}
set block [ord::get_db_block]
'

# plant NAME MESSAGE DAMAGE
plant() {
  local name=$1 message=$2 damage=$3
  local folder=$root/build/checks/faults/$name
  if [ ! -f "$source_db" ]; then
    echo "fault $name: no database $source_db to damage"
    return 1
  fi
  rm -rf "$folder"
  mkdir -p "$folder"

  printf 'read_db %s\nwrite_verilog %s\n%s\n%s\nwrite_verilog %s\n' "$source_db" \
    "$folder/clean.v" "$walk" "$damage" "$folder/damaged.v" > "$folder/damage.tcl"
  if ! openroad -no_init -no_splash -exit "$folder/damage.tcl" > "$folder/damage.log" 2>&1; then
    echo "fault $name: the damage did not apply"
    tail -5 "$folder/damage.log"
    return 1
  fi
  grep "^fault:" "$folder/damage.log"

  python3 "$root/scripts/scan_flush.py" $level "$folder/clean.v" --out "$folder/clean" > "$folder/clean.log" 2>&1
  local clean=$?
  python3 "$root/scripts/scan_flush.py" $level "$folder/damaged.v" --out "$folder/damaged" > "$folder/check.log" 2>&1
  local status=$?
  grep -E "^(zsic_lane|scan_flush: zsic_lane (PASS|FAIL))" "$folder/check.log"
  if [ $clean -ne 0 ]; then
    echo "fault $name: the clean netlist failed too"
    tail -3 "$folder/clean.log"
    return 1
  fi
  if [ $status -eq 0 ] || ! grep -q "$message" "$folder/check.log"; then
    echo "fault $name: NOT CAUGHT"
    return 1
  fi
  echo "fault $name: caught"
}
