#!/usr/bin/env bash
# Testbench runs with the rule checker bound into the RTL, where every run
# must pass, or into copies with one patch each, which must fail on a rule.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${RULES_DIR:-$root/build/rules}
threads=${THREADS:-3}
run_timeout=${RULES_RUN_TIMEOUT:-120}
cd "$root" || exit 1

# bench description
design() {
  python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
mapfile -t rtl_files < <(design '"\n".join(d["files"])')
mapfile -t bench_files < <(design '"\n".join(d["bench"]["files"])')
mapfile -t runs < <(design '"\n".join(d["bench"]["plusargs"])')
bench_top=$(design 'd["bench"]["top"]')
timescale=$(design 'd["bench"]["timescale"]')
period=$(design 'd["clocks"][0]["period_ns"]')
if [[ ${#rtl_files[@]} -eq 0 || ${#bench_files[@]} -eq 0 || ${#runs[@]} -eq 0 || -z $bench_top || -z $period ]]; then
  echo "FAIL design.json gives no RTL, bench files, runs or clock period"
  exit 1
fi
models=(sim/asap7_cells.sv sim/fakeram_256x64.sv)
checker=$here/plu_rules.sv

# Builds the bench on the RTL in folder $1 into folder $2. The build is kept
# while no source is newer and the command is unchanged.
build() {
  local rtl=$1 out=$2 files=() file
  for file in "${rtl_files[@]}"; do files+=("$rtl/${file#rtl/}"); done
  local command=(verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale"
                 -j "$threads" --top-module "$bench_top" --Mdir "$out/obj" -o bench
                 "${files[@]}" "${models[@]}" "${bench_files[@]}" "$checker")
  mkdir -p "$out"
  printf '%s\n' "${command[@]}" > "$out/command.new"
  if [[ -x $out/obj/bench ]] && cmp -s "$out/command.new" "$out/command" &&
     [[ -z $(find "${files[@]}" "${models[@]}" "${bench_files[@]}" "$checker" -newer "$out/obj/bench") ]]; then
    return 0
  fi
  rm -f "$out/obj/bench"
  if ! timeout 1200 "${command[@]}" > "$out/build.log" 2>&1 || [[ ! -x $out/obj/bench ]]; then
    echo "FAIL build of $rtl, see $out/build.log"
    return 1
  fi
  mv "$out/command.new" "$out/command"
}

# Runs every bench run on the build in folder $1 and prints one line per run:
# PASS, or FAIL with the first rule message or the reason.
run_all() {
  local out=$1 run name log status last message
  for run in "${runs[@]}"; do
    name=$(echo "${run//+/}" | tr ' ' ',')
    log=$out/$(echo "$name" | tr '=,' '-_').log
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$out/obj/bench" $run +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    message=$(sed -n 's/.*Assertion failed in [^ ]*: \(rules: .*\)/\1/p' "$log" | head -1)
    if [[ -n $message ]]; then
      echo "FAIL $name: $message"
    elif [[ $status -eq 124 ]]; then
      echo "FAIL $name: time-out after $run_timeout s"
    elif grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      echo "FAIL $name: $(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' "$log")"
    elif [[ $status -ne 0 ]]; then
      echo "FAIL $name: exit status $status"
    elif [[ $last != "BENCH PASS" ]]; then
      echo "FAIL $name: last line is not BENCH PASS"
    else
      echo "PASS $name"
    fi
  done
}

check() {
  local out=$work/rtl results
  build rtl "$out" || { echo "0 passed, 1 failed"; return 1; }
  results=$(run_all "$out")
  echo "$results"
  echo "$(grep -c '^PASS' <<< "$results") passed, $(grep -c '^FAIL' <<< "$results") failed"
  ! grep -q '^FAIL' <<< "$results"
}

# A copy is refreshed only where the patch changes it, so that an unchanged
# mutant keeps its build.
selftest() {
  local patch name copy results caught status=0 count=0
  for patch in "$here"/*.patch; do
    [[ -f $patch ]] || continue
    count=$((count + 1))
    name=$(basename "$patch" .patch)
    copy=$work/$name
    rm -rf "$copy/next"
    mkdir -p "$copy/next"
    cp -rp rtl "$copy/next/"
    if ! patch -p1 -s -d "$copy/next" < "$patch"; then
      echo "bad  $name: the patch does not apply"
      status=1
      continue
    fi
    if ! diff -rq "$copy/next/rtl" "$copy/rtl" > /dev/null 2>&1; then
      rm -rf "$copy/rtl"
      mv "$copy/next/rtl" "$copy/rtl"
    fi
    rm -rf "$copy/next"
    if ! build "$copy/rtl" "$copy"; then
      echo "bad  $name: not built"
      status=1
      continue
    fi
    results=$(run_all "$copy")
    echo "$results" > "$copy/results.txt"
    caught=$(grep -m1 '^FAIL .*: rules: ' <<< "$results")
    if [[ -n $caught ]]; then
      echo "ok   $name: ${caught#FAIL }"
    elif grep -q '^FAIL' <<< "$results"; then
      echo "bad  $name: runs fail, but on no rule: $(grep -m1 '^FAIL' <<< "$results")"
      status=1
    else
      echo "bad  $name: every run passed"
      status=1
    fi
  done
  if [[ $count -eq 0 ]]; then
    echo "bad  no mutation patches in $here"
    status=1
  fi
  return $status
}

case ${1:-} in
  check) check ;;
  selftest) selftest ;;
  *) echo "usage: $0 check|selftest"; exit 2 ;;
esac
