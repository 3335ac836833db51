# Sourced by the flow_*.sh faults. Each damages a copy of the basis unit's scan database or of its
# constraints under build/checks, runs the global placement stage on it, and expects the stage to
# stop with the named kind of problem.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
level=zsic_basis
source_db=${FAULT_SOURCE_GPLACE:-$root/build/$level/scan.odb}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# plant NAME KIND DAMAGE SDC...
plant() {
  local name=$1 kind=$2 damage=$3
  shift 3
  local folder=$root/build/checks/$name
  if [ ! -f "$source_db" ]; then
    echo "FAIL $name: $source_db is missing (make scan-$level)"
    return 1
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$source_db" "$folder/scan.odb"

  if [ -n "$damage" ]; then
    printf 'read_db %s\n%s\nwrite_db %s\n' "$folder/scan.odb" "$damage" "$folder/scan.odb" > "$folder/damage.tcl"
    if ! openroad -no_init -no_splash -exit "$folder/damage.tcl" > "$folder/damage.log" 2>&1; then
      echo "FAIL $name: the damage did not apply"
      tail -5 "$folder/damage.log"
      return 1
    fi
  fi

  (cd "$root" && env LEVEL=$level LEVEL_DIR=flow/$level BUILD_DIR="$folder" SDC_FILES="$*" NUM_CORES=4 \
    openroad -no_init -no_splash -threads 4 -exit flow/scripts/global_place.tcl) > "$folder/global_place.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^gplace: $kind:" "$folder/global_place.log"; then
    echo "pass $name: the stage exited with $status"
    grep "^gplace: " "$folder/global_place.log" | head -4
    return 0
  fi
  echo "FAIL $name: the stage exited with $status and reported no $kind problem"
  tail -5 "$folder/global_place.log"
  return 1
}
