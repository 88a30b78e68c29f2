#!/usr/bin/env bash
# Runs the placed-design check on a placed DEF and on copies with one fault
# each, and expects every fault to fail its own check.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
placed=${PLACED_DEF:-${PNR_DIR:-$root/build/pnr}/3_place.def}
work=${WORK_DIR:-$root/build/scan/floorplan_check}
checker=${CHECKER:-openroad}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

if [[ ! -f $placed ]]; then
  echo "no placed design at $placed"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$work"

run_check() {
  CHECK_DESIGN=$1 timeout 600 "$checker" -exit "$root/flow/check_floorplan.tcl" >"$2" 2>&1
}

run_check "$placed" "$work/placed.log"
echo "placed design (exit $?):"
grep -E '^(PASS|FAIL) ' "$work/placed.log"

passed=0
failed=0
for case in pin:pin_sides macro:macro_orientation chain:scan_chains spares:spares; do
  fault=${case%%:*}
  check=${case#*:}
  before=$(grep -E "^(PASS|FAIL) +$check " "$work/placed.log" | cut -c1-4)
  python3 "$here/mutate.py" "$fault" "$placed" "$work/$fault.def" || { failed=$((failed + 1)); continue; }
  run_check "$work/$fault.def" "$work/$fault.log"
  status=$?
  after=$(grep -E "^(PASS|FAIL) +$check " "$work/$fault.log" | cut -c1-4)
  if [[ $before == PASS && $after == FAIL && $status -ne 0 ]]; then
    echo "ok   $fault: $(grep -E "^FAIL +$check " "$work/$fault.log")"
    passed=$((passed + 1))
  else
    echo "bad  $fault: $check was '$before' on the placed design, '$after' with the fault, exit $status"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
