#!/usr/bin/env bash
# Runs the checks of signoff/own on the final layout and on copies with one
# fault each. A case passes when its item passed on the layout, fails with the
# fault, and the check exits with 1.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
pnr=${PNR_DIR:-$root/build/pnr}
scan=${SCAN_REPORT_DIR:-$root/build/scan}
work=${WORK_DIR:-$root/build/own/selftest}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export FINAL_DEF=${FINAL_DEF:-$pnr/6_final.def}
export FINAL_SPEF=${FINAL_SPEF:-$pnr/6_final.spef}
export PLACED_DEF=${PLACED_DEF:-$pnr/3_place.def}
export FLOORPLAN_DEF=${FLOORPLAN_DEF:-$pnr/1_floorplan.def}
export SPARE_MAP=${SPARE_MAP:-$scan/spares.csv}
export CHAIN_LISTING=${CHAIN_LISTING:-$scan/chains.txt}
export CORNER=ss

for input in "$FINAL_DEF" "$FINAL_SPEF" "$PLACED_DEF" "$FLOORPLAN_DEF" "$SPARE_MAP" "$CHAIN_LISTING"; do
  if [[ ! -r $input ]]; then
    echo "cannot read $input"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# four sessions at a time, each on one thread
check() {
  local script=$1 log=$work/$2.log
  shift 2
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do wait -n; done
  {
    env "$@" timeout 900 openroad -no_init -threads 1 -exit "$root/signoff/own/$script.tcl" > "$log" 2>&1
    echo $? > "$log.status"
  } &
}

mutate() {
  python3 "$here/mutate.py" "$@" || echo "could not write the fault $1" >&2
}

# faulty inputs
# The spare items start from a copy with every spare cell where the map puts
# it and with the map's master, which the faults then break one at a time.
mutate spares_planned "$FINAL_DEF" "$SPARE_MAP" "$work/planned.def"
mutate spares_crowded "$FINAL_DEF" "$SPARE_MAP" "$work/crowded.def"
mutate rename_spare "$work/planned.def" "$work/renamed.def"
mutate spare_on_port "$work/planned.def" "$work/on_port.def"
mutate spare_wrong_clock "$work/planned.def" "$SPARE_MAP" "$work/wrong_clock.def"
mutate drop_spare_groups "$SPARE_MAP" "$work/short_map.csv"
mutate unchain_spare "$CHAIN_LISTING" "$work/chains"
mutate all_slvt "$FINAL_DEF" "$work/all_slvt.def"
mutate lower_die "$FINAL_DEF" "$work/lower_die.def"
mutate drop_top_rows "$FLOORPLAN_DEF" "$work/short_floorplan.def"
mutate move_north_pin "$FINAL_DEF" "$work/moved_pin.def"

check clock_tree clock_tree
check clock_tree lowered_limits INSERTION_LIMIT_PS=100 SKEW_LIMIT_PS=10
check clock_tree no_tree FINAL_DEF="$PLACED_DEF" FINAL_SPEF="$work/none.spef"
check vt_share vt_share
check vt_share all_slvt FINAL_DEF="$work/all_slvt.def"
check outline outline
check outline lower_die FINAL_DEF="$work/lower_die.def"
check outline short_floorplan FLOORPLAN_DEF="$work/short_floorplan.def"
check pins pins PIN_REFERENCE_DEF="$FINAL_DEF"
check pins moved_pin PIN_REFERENCE_DEF="$FINAL_DEF" FINAL_DEF="$work/moved_pin.def"
check spares planned FINAL_DEF="$work/planned.def"
check spares renamed FINAL_DEF="$work/renamed.def"
check spares short_map FINAL_DEF="$work/planned.def" SPARE_MAP="$work/short_map.csv"
check spares crowded FINAL_DEF="$work/crowded.def"
check spares on_port FINAL_DEF="$work/on_port.def"
check spares wrong_clock FINAL_DEF="$work/wrong_clock.def"
check spares unchained FINAL_DEF="$work/planned.def" CHAIN_LISTING="$work/chains/chains.txt"
wait

verdict() {
  grep -E "^(PASS|FAIL) +$2 " "$work/$1.log" | head -1 | cut -c1-4
}

passed=0
failed=0
while read -r item base fault; do
  before=$(verdict "$base" "$item")
  after=$(verdict "$fault" "$item")
  status=$(cat "$work/$fault.log.status")
  if [[ $before == PASS && $after == FAIL && $status -ne 0 ]]; then
    echo "ok   $fault: $(grep -E "^FAIL +$item " "$work/$fault.log" | head -1)"
    passed=$((passed + 1))
  else
    echo "bad  $fault: $item was '$before' on $base, '$after' with the fault, exit $status"
    failed=$((failed + 1))
  fi
done <<'CASES'
insertion_clk_ss clock_tree lowered_limits
skew_clk_ss clock_tree lowered_limits
tree_clk_ss clock_tree no_tree
slvt_share vt_share all_slvt
aspect_die outline lower_die
outline_fixed outline lower_die
start_utilization outline short_floorplan
pins_north pins moved_pin
spare_cells planned renamed
spare_area planned short_map
spare_spread planned crowded
spare_clock planned on_port
spare_clock planned wrong_clock
spare_chain planned unchained
CASES
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
