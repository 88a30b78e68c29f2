#!/usr/bin/env bash
set -u -o pipefail

die() { echo "a1-mutant13: $*"; exit 1; }

[ $# -eq 4 ] || die "usage: prove.sh PATCH A1_RTL_DIR OUT_DIR pass|fail"
patch_file=$1
a1_rtl=$2
out=$3
expect=$4
here=$(cd "$(dirname "$0")" && pwd)
tasks="pdr kind"
limit=${A1_MUTANT13_TIMEOUT:-600}

case $expect in pass|fail) ;; *) die "expected result must be pass or fail, not '$expect'" ;; esac
command -v sby >/dev/null || die "sby not found"
test -f "$patch_file" || die "missing patch $patch_file"
test -f "$a1_rtl/plu_write_force.sv" || die "missing $a1_rtl/plu_write_force.sv (make a1-rtl)"

# patched copy
rm -rf "$out"
mkdir -p "$out/copy" "$out/run"
cp -r "$a1_rtl" "$out/copy/rtl"
patch -p1 --forward --batch -d "$out/copy" < "$patch_file" > "$out/patch.log" 2>&1 \
  || { cat "$out/patch.log"; die "$patch_file does not apply to $a1_rtl"; }
! cmp -s "$a1_rtl/plu_write_force.sv" "$out/copy/rtl/plu_write_force.sv" \
  || die "$patch_file leaves plu_write_force.sv as it is"

# miter sources
cp "$a1_rtl/plu_write_force.sv" "$out/run/plu_write_force.sv"
sed 's/^module plu_write_force (/module plu_write_force_mutant (/' "$out/copy/rtl/plu_write_force.sv" \
  > "$out/run/plu_write_force_mutant.sv"
test "$(grep -c '^module plu_write_force_mutant (' "$out/run/plu_write_force_mutant.sv")" = 1 \
  || die "no module plu_write_force in the patched copy"
cp "$here/miter.sv" "$here/miter.sby" "$out/run/"

# one run per engine
status=0
for task in $tasks; do
  start=$(date +%s.%N)
  (cd "$out/run" && timeout "$limit" sby -f -j 2 miter.sby "$task") > "$out/$task.log" 2>&1
  rc=$?
  seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.2f", e - s }')
  result=$(cut -d' ' -f1 "$out/run/miter_$task/status" 2>/dev/null)
  result=${result:-NONE}
  case $task in pdr) engine="abc pdr" ;; kind) engine="smtbmc yices, k-induction" ;; esac
  detail=""
  if [ "$result" = PASS ] && [ "$task" = kind ]; then
    depth=$(sed -n 's/^kind: depth \([0-9]*\)$/\1/p' "$out/run/miter.sby")
    last=$(grep -o 'Trying induction in step [0-9]*' "$out/$task.log" | tail -1 | grep -o '[0-9]*$')
    [ -n "$depth" ] && [ -n "$last" ] && detail="induction length $((depth - last))"
  fi
  if [ "$result" = FAIL ]; then
    step=$(grep -o 'failed assertion .* step [0-9]*' "$out/$task.log" | head -1 | grep -o '[0-9]*$')
    detail="counterexample at step ${step:-?}, $(grep -o 'failed assertion [^ ]* at [^ ]*' "$out/$task.log" | head -1 | sed 's/.* at //')"
  fi
  printf '%-5s %-26s %-8s rc=%-3s %6s s  %s\n' "$task" "$engine" "$result" "$rc" "$seconds" "$detail"
  if [ "$expect" = pass ]; then
    [ "$rc" = 0 ] && [ "$result" = PASS ] || status=1
  else
    [ "$rc" = 2 ] && [ "$result" = FAIL ] && [ -n "${step:-}" ] \
      && ls "$out/run/miter_$task"/engine_0/trace.vcd > /dev/null 2>&1 || status=1
  fi
  unset step
done

# verdict
if [ $status -ne 0 ]; then
  for task in $tasks; do grep -E 'ERROR|Error|error:|DONE' "$out/$task.log" | tail -5; done
  if [ "$expect" = pass ]; then die "not proved: every engine must report PASS"
  else die "no counterexample from every engine: the proof must fail on this mutation"; fi
fi
if [ "$expect" = pass ]; then
  echo "a1-mutant13: proved equal to the A1 RTL from reset, for all inputs ($(basename "$patch_file"))"
else
  echo "a1-mutant13: counterexample found, as expected ($(basename "$patch_file"))"
fi
