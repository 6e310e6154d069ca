#!/bin/bash
# Holds a flow run to the CI rules: check_flow.sh LEVEL STAGE GRID_STAGE SDC...
# Reads the flow's own logs for errors and for SDC names that match nothing,
# then runs scripts/check_flow.tcl on the stage's database. Exits 1 on any
# failure, and also when a log or a check's output is missing.
set -uo pipefail

level=$1
stage=$2
grid_stage=$3
shift 3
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

# CHECK SESSIONS
run_check() {
  local part=$1 database=$2 session=$out/check_$1_$2.log
  LRE_CHECK_PART=$part LRE_CHECK_STAGE=$database LRE_CHECK_SDCS="$sdcs" \
    make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$root/build/flow/$level" LRE_ROOT="$root" NUM_CORES="${NUM_CORES:-6}" \
    run RUN_SCRIPT="$root/scripts/check_flow.tcl" RUN_LOG_NAME_STEM=check_${part}_$database > "$session" 2>&1
  local status=$?
  grep '^CHECK' "$session"
  [ $status -eq 0 ] || fail "$part check ended with status $status (see $session)"
  local checks
  checks=$(grep -c '^CHECK' "$session")
  [ "$checks" -ge "$3" ] || fail "$part check printed $checks of $3 results"
  grep -q '^CHECK FAIL' "$session" && fail "$part check found failures"
  local unmatched
  unmatched=$(grep -E "STA-0(337|366|367|368|369|370)|not found\.|no (ports|pins|cells|nets|clocks) matched" "$session" | sort -u | head -5)
  [ -z "$unmatched" ] || fail "SDC names that match nothing: $unmatched"
}
sdcs="$*"
run_check constraints "$stage" $(( $# + 1 ))
LRE_CHECK_FLOORPLANNING=1 run_check grid "$grid_stage" 2

if [ $failures -gt 0 ]; then
  echo "FLOW CHECK FAIL ($failures)"
  exit 1
fi
echo "FLOW CHECK PASS"
