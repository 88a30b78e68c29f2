#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
views=$(cd "${HANDOFF_VIEWS:-$root/build/handoff/a0}" && pwd)
work=${HANDOFF_WORK:-$root/build/handoff-scratch/selftest}
layout=${HANDOFF_LAYOUT:-$root/build/pnr}
spares=${HANDOFF_SPARES:-$root/build/scan/spares.csv}
core=${HANDOFF_CORE:-943 380 470 330}
die=${HANDOFF_DIE:-202.986 169.83}
reserve=${HANDOFF_RESERVE:-60}
other_die=${HANDOFF_OTHER_DIE:-202.986 142.83}
revision_views=$(cd "${HANDOFF_REVISION_VIEWS:-$root/build/handoff/plu_compact_a1}" && pwd)
revision_layout=${HANDOFF_REVISION_LAYOUT:-$root/build/plu_compact/a1/pnr}
revision_spares=${HANDOFF_REVISION_SPARES:-$revision_layout/a1_spares.csv}
revision_reserve=${HANDOFF_REVISION_RESERVE:-0}
revision_base_gds=${HANDOFF_REVISION_BASE_GDS:-$root/build/plu_compact/pnr/6_final.gds}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}

for folder in "$views" "$revision_views"; do
  if [[ ! -s $folder/check.log ]]; then
    echo "no checked views at $folder"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# copy_from VIEWS NAME [FILES]: the views as links, but for the files named
copy_from() {
  local source=$1 folder=$work/$2
  shift 2
  mkdir -p "$folder"
  for view in "$source"/plu*; do
    local name=${view##*/}
    [[ " $* " == *" $name "* ]] || ln -s "$view" "$folder/$name"
  done
}

copy() {
  copy_from "$views" "$@"
}

# check NAME [OPTIONS]: the check on the copy NAME, the options given after A0's own
check() {
  local name=$1
  shift
  timeout 3600 "$python" "$root/flow/check_handoff.py" --platform "$platform" --threads "$threads" --layout "$layout" \
    --spares "$spares" --level a0 --reserve "$reserve" --core $core --die $die --layer-list gds "$@" \
    --work "$work/$name/check" "$work/$name" > "$work/$name/check.log" 2>&1
}

compare() {
  timeout 3600 "$python" "$root/flow/handoff_arcs.py" --platform "$platform" --threads "$threads" \
    --work "$work/$1/arcs" --csv "$work/$1/arcs.csv" "$work/$1" > "$work/$1/arcs.log" 2>&1
}

passed=0
failed=0
# expect: the copy's run fails, with a line that matches the pattern
expect() {
  local name=$1 status=$2 log=$3 pattern=$4
  if [[ $status -ne 0 ]] && grep -q -- "$pattern" "$log"; then
    echo "ok   $name: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $status, no line matching '$pattern' in $log"
    failed=$((failed + 1))
  fi
}

# a LEF without lookup_valid
copy missing_pin plu.lef
awk '$0 == "  PIN lookup_valid" { skip = 1 } !skip { print } $0 == "  END lookup_valid" { skip = 0 }' \
  "$views/plu.lef" > "$work/missing_pin/plu.lef"
check missing_pin
expect missing_pin $? "$work/missing_pin/check.log" '^FAIL .*lookup_valid'

# a reference register that the netlist does not hold
copy unknown_pin plu_func.sdc
sed 's|^\(set core .*-reference_pin \[get_pins {\)[^}]*|\1u_missing/CLK|' "$views/plu_func.sdc" > "$work/unknown_pin/plu_func.sdc"
check unknown_pin
expect unknown_pin $? "$work/unknown_pin/check.log" '^FAIL .*plu_func.sdc.*u_missing/CLK'

# The helper is sourced as the block's own constraints do, and the session that
# reads the copy must fail to find it.
copy helper plu_shift.sdc
sed '1a source /opt/signoff/sdc.tcl' "$views/plu_shift.sdc" > "$work/helper/plu_shift.sdc"
check helper
expect helper $? "$work/helper/check.log" "^FAIL .*couldn't read file \"/opt/signoff/sdc.tcl\""

# the result ports left without an output delay
copy unconstrained plu_func.sdc
sed '/^set_output_delay .*\$core_outputs$/d' "$views/plu_func.sdc" > "$work/unconstrained/plu_func.sdc"
check unconstrained
expect unconstrained $? "$work/unconstrained/check.log" '^FAIL .*unconstrained endpoints'

# the table write ports with a budget of another grade
copy budget plu_func.sdc
sed 's/-max 470 \$table_inputs$/-max 415 $table_inputs/' "$views/plu_func.sdc" > "$work/budget/plu_func.sdc"
check budget
expect budget $? "$work/budget/check.log" '^FAIL .*outside the block: not table_addr\[0\] 415'

# a period that a variable of the reading session would override
copy session plu_func.sdc
sed -e 's/^create_clock -name clk -period 943 /if {![info exists clk_period]} { set clk_period 943 }\n&/' \
  -e 's/-period 943 /-period $clk_period /' "$views/plu_func.sdc" > "$work/session/plu_func.sdc"
check session
expect session $? "$work/session/check.log" '^FAIL .*stands alone: it holds info exists'

# reserve_note NAME TEXT: the functional SDC with TEXT as the comment on the reserve
reserve_note() {
  copy "$1" plu_func.sdc
  awk -v note="# $2" '/^#/ { held = held $0 "\n"; next }
    /^set lookup_ready_reserve / { held = note "\n" }
    { printf "%s", held; held = ""; print }
    END { printf "%s", held }' "$views/plu_func.sdc" > "$work/$1/plu_func.sdc"
}

# a reserve comment of another level over A0's value
reserve_note reserve_value "The A1 gate is built, so lookup_ready keeps no reserve."
check reserve_value
expect reserve_value $? "$work/reserve_value/check.log" "^FAIL .*comment on lookup_ready_reserve .*names its value of $reserve ps"

# a reserve comment without its reason
reserve_note reserve_reason "lookup_ready keeps $reserve ps in reserve."
check reserve_reason
expect reserve_reason $? "$work/reserve_reason/check.log" '^FAIL .*comment on lookup_ready_reserve .*gives its reason'

# The compact outline, and pins held to an abstract in which lookup_valid is
# 1 um further east and hsel and hwrite have changed places.
copy outline
awk '$0 == "  PIN lookup_valid" { shift = 1 } shift && $1 == "RECT" { $2 += 1; $4 += 1; $0 = "        " $0 }
  $0 == "  END lookup_valid" { shift = 0 } { print }' "$views/plu.lef" \
  | sed -e 's/^\(  \(PIN\|END\) \)hsel$/\1swap/' -e 's/^\(  \(PIN\|END\) \)hwrite$/\1hsel/' \
        -e 's/^\(  \(PIN\|END\) \)swap$/\1hwrite/' > "$work/outline/a0_moved.lef"
check outline --die $other_die --pins edges --pins-of "$work/outline/a0_moved.lef"
status=$?
expect outline_die $status "$work/outline/check.log" "^FAIL .*the die is the level's ${other_die/ / x } um"
expect outline_x $status "$work/outline/check.log" '^FAIL .*north and south pins keep their x positions.*: not lookup_valid$'
expect outline_order $status "$work/outline/check.log" '^FAIL .*162 pins of the west edge keep the order.*: pin [0-9]* is hsel, not hwrite'

# A1 on the derivative checked with A0's die, against A0's abstract, and with a
# layer list that was compared against A0's GDS in place of the derivative's.
copy_from "$revision_views" revision plu_layers.txt
awk -v gds="$layout/6_final.gds" 'NR == 1 { for (i = 1; i <= NF; i++) if ($i ~ /\.gds$/) { $i = gds; break } } { print }' \
  "$revision_views/plu_layers.txt" > "$work/revision/plu_layers.txt"
check revision --layout "$revision_layout" --spares "$revision_spares" --level plu_compact_a1 --reserve "$revision_reserve" \
  --layer-list comparison --layers-against "$revision_base_gds" --pins same --pins-of "$views/plu.lef"
status=$?
expect revision_die $status "$work/revision/check.log" "^FAIL .*the die is the level's ${die/ / x } um"
expect revision_pins $status "$work/revision/check.log" "^FAIL .*pins and obstructions are those of $views/plu.lef"
expect revision_layers $status "$work/revision/check.log" "^FAIL .*plu_layers.txt compares $revision_base_gds with"

# a typical model without the clock-to-output arcs of lookup_ready
copy no_arcs plu_TT.lib
sed '/pin("lookup_ready")/,/pin("lookup_valid")/ s/timing_type : rising_edge/timing_type : falling_edge/' \
  "$views/plu_TT.lib" > "$work/no_arcs/plu_TT.lib"
compare no_arcs
expect no_arcs $? "$work/no_arcs/arcs.log" 'arcs at lookup_ready'

# a slow model with every delay and constraint 5% larger, as a derate would leave it
copy derated plu_SS.lib
"$python" "$here/scale_liberty.py" "$views/plu_SS.lib" "$work/derated/plu_SS.lib" 1.05
compare derated
expect derated $? "$work/derated/arcs.log" 'plu_SS.lib carries a derate'

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
