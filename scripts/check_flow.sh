#!/bin/bash
# Holds a flow run to the CI rules: check_flow.sh LEVEL STAGE SDC...
# Reads the flow's own logs for errors and for SDC names that match nothing,
# then runs scripts/check_flow.tcl on the stage's database. Exits 1 on any
# failure, and also when a log or a check's output is missing.
set -uo pipefail

level=$1
stage=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
logs=$root/build/flow/$level/logs/asap7/$level/base
out=$root/build/flow/$level/checks
mkdir -p "$out"
failures=0
fail() { echo "FAIL $*"; failures=$((failures + 1)); }

# FLOW LOGS
for log in 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp; do
  file=$logs/$log.log
  if [ ! -f "$file" ]; then
    fail "no log $log.log"
    continue
  fi
  errors=$(grep -E '^\[ERROR|^Error' "$file" | head -3)
  [ -z "$errors" ] || fail "$log: $errors"
  unmatched=$(grep -E "STA-0(337|366|367|368|369|370)|not found\.|matches nothing|no (ports|pins|cells|nets|clocks) matched" "$file" | grep -v STA-1111 | sort -u | head -5)
  [ -z "$unmatched" ] || fail "$log: SDC names that match nothing: $unmatched"
done

# CHECK SESSION
session=$out/check_$stage.log
LRE_CHECK_STAGE=$stage LRE_CHECK_SDCS="$*" \
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/flow/$level" LRE_ROOT="$root" NUM_CORES="${NUM_CORES:-6}" \
  run RUN_SCRIPT="$root/scripts/check_flow.tcl" RUN_LOG_NAME_STEM=check_$stage > "$session" 2>&1
status=$?
grep '^CHECK' "$session"
[ $status -eq 0 ] || fail "check session ended with status $status (see $session)"
checks=$(grep -c '^CHECK' "$session")
[ "$checks" -ge 4 ] || fail "check session printed $checks of at least 4 results"
grep -q '^CHECK FAIL' "$session" && fail "check session found failures"
unmatched=$(grep -E "STA-0(337|366|367|368|369|370)|not found\.|no (ports|pins|cells|nets|clocks) matched" "$session" | sort -u | head -5)
[ -z "$unmatched" ] || fail "SDC names that match nothing: $unmatched"

if [ $failures -gt 0 ]; then
  echo "FLOW CHECK FAIL ($failures)"
  exit 1
fi
echo "FLOW CHECK PASS"
