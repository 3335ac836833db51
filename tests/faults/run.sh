#!/usr/bin/env bash
# Plants every fault and expects each to be caught. FAULT_SOURCE_LEVEL (for example
# FAULT_SOURCE_zsic_lane) names the database to damage, by default build/LEVEL/place.odb.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
caught=0
missed=0
for fault in "$here"/*.py; do
  name=$(basename "$fault" .py)
  # helpers; faults planted through plant_layout.py take build/LEVEL/final.odb once it exists,
  # and FAULT_GDS_zsic names the top's layout for the supply faults
  case "$name" in plant | plant_*) continue ;; esac
  if (cd "$here" && openroad -python -no_splash -exit "$fault" 2>&1 | grep -v ORD-0039); then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
for fault in "$here"/flow_*.sh; do
  if "$fault"; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
for fault in "$here"/scan_chain_*.sh; do
  if "$fault"; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
if "$here/fourstate_valid_unreset.sh"; then
  caught=$((caught + 1))
else
  missed=$((missed + 1))
fi
for fault in "$here"/flat_*.sh "$here"/insertion_*.sh; do
  if "$fault"; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
echo "faults: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
