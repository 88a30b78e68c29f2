#!/usr/bin/env bash
# Self-test of flow/run_jobs.py on fake targets (tests/run_jobs/fake.mk):
# the thread and memory budgets hold, each target gets its job's thread count, a stop ends every process, a job waits for the jobs it names, a failed target
# fails the run while every other target still runs, each target's peak memory is recorded, starts keep their stagger, and bad job lists stop it.
set -u
cd "$(dirname "$0")/../.."
out=${RUN_JOBS_DIR:-build/run_jobs_selftest}
rm -rf "$out"; mkdir -p "$out"
export LEDGER=$PWD/$out/ledger MAKEFLAGS= MAKE="make -f tests/run_jobs/fake.mk"
py=${PYTHON_EXE:-python3}
status=0
ok()  { echo "ok   $1"; }
bad() { echo "bad  $1"; status=1; }

# 1: four jobs on 10 threads; b waits for a; c and d fit beside a only one at a time
$py flow/run_jobs.py --cores 10 --logs $out/pass --tally pass --poll 0.2 \
  --job a 6 - w6_a1,w6_a2 --job b 4 a w4_b --job c 4 - w4_c --job d.x 4 - w4_d > $out/pass.txt 2>&1
code=$?
[ $code -eq 0 ] && grep -q '^pass: 5 passed, 0 failed$' $out/pass.txt && ok "all pass: exit 0, 5 passed" \
  || bad "all pass: exit $code, $(tail -1 $out/pass.txt)"
top=$(cat $LEDGER.max)
[ "$top" -le 10 ] && ok "threads held at once: $top of 10" || bad "threads held at once: $top of 10"
a_end=$(grep -n '^end 6_a2$' $LEDGER.order | cut -d: -f1); b_start=$(grep -n '^start 4_b$' $LEDGER.order | cut -d: -f1)
[ -n "$a_end" ] && [ -n "$b_start" ] && [ "$b_start" -gt "$a_end" ] && ok "b started after a ended" \
  || bad "b started before a ended"
[ -s $out/pass/d.log ] && [ -s $out/pass/a.log ] && ok "one log per level (a.log, d.log)" || bad "level logs missing"

# 2: a failed target fails the run, and the job's next target and the other jobs still run
rm -f $LEDGER $LEDGER.max $LEDGER.order
$py flow/run_jobs.py --cores 8 --logs $out/fail --tally fail --poll 0.2 \
  --job a 4 - fail_a,w4_a --job b 4 a w4_b > $out/fail.txt 2>&1
code=$?
[ $code -ne 0 ] && grep -q '^fail: 2 passed, 1 failed$' $out/fail.txt && grep -q '^FAILED: fail_a' $out/fail.txt \
  && ok "a failed target: exit $code, 2 passed, 1 failed" || bad "a failed target: exit $code, $(tail -1 $out/fail.txt)"
grep -q '^start 4_a$' $LEDGER.order && grep -q '^start 4_b$' $LEDGER.order && ok "the rest ran after the failure" \
  || bad "targets after the failure did not run"

# 3: each target gets its job's thread count
rm -f $LEDGER.order
$py flow/run_jobs.py --cores 8 --logs $out/threads --poll 0.2 --set-threads THREADS \
  --job a 3 - show_a --job b 5 - show_b > $out/threads.txt 2>&1
grep -q '^threads a 3$' $LEDGER.order && grep -q '^threads b 5$' $LEDGER.order && ok "targets get THREADS of their job (3, 5)" \
  || bad "targets did not get their job's THREADS: $(grep threads $LEDGER.order | tr '\n' ' ')"

# 4: jobs whose memory does not fit together run one after the other
rm -f $LEDGER $LEDGER.max $LEDGER.order
$py flow/run_jobs.py --cores 8 --logs $out/memory --poll 0.2 --memory-limit 10 --job-memory a 6 --job-memory b 6 \
  --job a 2 - w2_a --job b 2 - w2_b > $out/memory.txt 2>&1
top=$(cat $LEDGER.max)
[ "$top" -eq 2 ] && ok "memory held apart two jobs of 6 GB in 10 GB" || bad "two jobs of 6 GB ran together in 10 GB"

# 5: a stopped run ends every process of its targets, also those under timeout
# a duration of this shell's own, so that no other sleep on the machine is taken for it
rm -f $LEDGER.order
export HANG_SECONDS=30.$$
$py flow/run_jobs.py --cores 8 --logs $out/stop --poll 0.2 --job a 2 - hang_a > $out/stop.txt 2>&1 &
runner=$!
for wait in $(seq 50); do grep -q '^hang a$' $LEDGER.order 2>/dev/null && break; sleep 0.2; done
sleep 0.5; kill -TERM $runner; wait $runner 2>/dev/null; sleep 0.5
if pgrep -fx "sleep $HANG_SECONDS" > /dev/null; then bad "a sleep under timeout outlived the stopped run"; pkill -f "timeout 60 sleep $HANG_SECONDS"
else ok "a stopped run ended the target under timeout"; fi
unset HANG_SECONDS

# 6: a target's peak resident memory, summed over its process tree, goes to times.csv
$py flow/run_jobs.py --cores 8 --logs $out/peak --poll 0.2 --memory-every 0.5 --job a 2 - mem_a > $out/peak.txt 2>&1
held=$(awk -F, '$3 == "mem_a" {print $8}' $out/peak/times.csv)
if [ -n "$held" ] && awk -v gb="$held" 'BEGIN {exit !(gb >= 0.25 && gb < 1)}'; then ok "peak memory of a 300 MB target: $held GB"
else bad "peak memory of a 300 MB target: '${held}' GB, not 0.25 to 1"; fi
grep -q 'GB resident at once' $out/peak.txt && ok "the summary gives the peak held at once" || bad "no peak in the summary"
rows=$(awk -F, '$3 == "mem_a" && $4 >= 0.25' $out/peak/memory.csv | wc -l)
[ "$rows" -ge 2 ] && ok "memory.csv holds $rows rows of mem_a at 0.25 GB or more" || bad "memory.csv holds $rows rows of mem_a, not 2 or more"

# 7: with a stagger of 1.5 s, a job of 1 s ends before the next one starts, though both fit at once
rm -f $LEDGER $LEDGER.max $LEDGER.order
$py flow/run_jobs.py --cores 8 --logs $out/stagger --poll 0.2 --stagger 1.5 --job a 2 - w2_a --job b 2 - w2_b > $out/stagger.txt 2>&1
a_end=$(grep -n '^end 2_a$' $LEDGER.order | cut -d: -f1); b_start=$(grep -n '^start 2_b$' $LEDGER.order | cut -d: -f1)
[ -n "$a_end" ] && [ -n "$b_start" ] && [ "$b_start" -gt "$a_end" ] && ok "b started 1.5 s after a, once a had ended" \
  || bad "b started within the stagger: $(tr '\n' ' ' < $LEDGER.order)"

# 8: job lists that can never run stop at once
for case in "unknown:--job a 2 z w2_a" "loop:--job a 2 b w2_a --job b 2 a w2_b" "too-wide:--job a 9 - w9_a" \
            "no-target:--job a 2 - ," "threads:--job a two - w2_a" \
            "memory:--memory-limit 4 --job-memory a 5 --job a 2 - w2_a"; do
  name=${case%%:*}
  if $py flow/run_jobs.py --cores 8 --logs $out/$name --poll 0.2 ${case#*:} > $out/$name.txt 2>&1; then
    bad "bad job list ($name) ran"; else ok "bad job list ($name) stopped: $(tail -1 $out/$name.txt)"; fi
done
echo "run-jobs-selftest: $([ $status -eq 0 ] && echo passed || echo FAILED)"
exit $status
