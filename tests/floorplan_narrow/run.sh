#!/usr/bin/env bash
# Runs the floorplan stage on an outline too narrow for the macro field and
# expects it to stop with the channel width message.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/pnr/narrow_outline}
utilization=${NARROW_UTILIZATION:-0.60}

rm -rf "$work"
mkdir -p "$work"
make -C "$root" --no-print-directory floorplan PNR_DIR="$work" CORE_UTILIZATION="$utilization" \
  > "$work/make.log" 2>&1
status=$?
message=$(grep -h "is below the .* um floor" "$work/1_floorplan.log" 2>/dev/null)

if [[ $status -ne 0 && -n $message && ! -f $work/1_floorplan.odb ]]; then
  echo "ok   narrow outline at $utilization utilization: $message"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "bad  narrow outline at $utilization utilization: make exit $status, message '${message}'"
tail -5 "$work/make.log"
echo "0 passed, 1 failed"
exit 1
