"""Run make targets in jobs side by side within a thread budget.

A job is a chain of make targets that run one after another at a fixed thread
count. A job starts once the jobs that it names have ended (passed or failed)
and its threads fit beside the jobs that are running; the sum of the running
jobs' threads never exceeds --cores. Every target of every job runs, and the
tally at the end counts each target as passed or failed, so a failed target
fails the whole run. Jobs of one level (the part of a job's name before the
first dot) write one log, LOGS/LEVEL.log: a running target writes to
LOGS/running/JOB.TARGET.log, which joins the level's log whole once the target
ends, so that two jobs of a level never mix their lines. Each target's start,
end, result and peak memory go to LOGS/times.csv. The peak is the largest sum of
resident memory over the target's process tree, sampled at every look (--poll),
so a peak shorter than the poll can be missed; LOGS/memory.csv keeps each running
target's resident memory every --memory-every seconds.

    run_jobs.py --cores 15 --logs build/signoff-logs --tally signoff \\
        --job plu 6 - signoff-build,signoff-run \\
        --job plu_a1 6 plu a1-build,a1-signoff-run
"""
import argparse
import csv
import os
import shlex
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
parser.add_argument("--cores", type=int, required=True, help="threads that may run at once")
parser.add_argument("--logs", required=True, help="folder for one log per level and times.csv")
parser.add_argument("--tally", default="jobs", help="name on the tally line")
parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
parser.add_argument("--job", nargs=4, action="append", required=True,
                    metavar=("NAME", "THREADS", "AFTER", "TARGETS"),
                    help="AFTER: jobs joined by '+', or '-'; TARGETS: make targets joined by ','")
parser.add_argument("--memory-limit", type=float,
                    help="GB that the running jobs may hold at once (default: the machine's memory less 3 GB)")
parser.add_argument("--default-memory", type=float, default=4.0, help="GB that a job holds unless --job-memory says")
parser.add_argument("--job-memory", nargs=2, action="append", default=[], metavar=("NAME", "GB"),
                    help="GB that a job holds while it runs (repeatable)")
parser.add_argument("--set-threads", metavar="VAR", action="append", default=[],
                    help="give each target VAR=N on make's command line, N being its job's thread count (repeatable)")
parser.add_argument("--poll", type=float, default=2.0, help="seconds between looks at the running jobs")
parser.add_argument("--memory-every", type=float, default=30.0, help="seconds between rows of LOGS/memory.csv")
parser.add_argument("--stagger", type=float, default=0.0,
                    help="seconds that a job waits after the last job started, so that runs alike do not peak together")
args = parser.parse_args()


def fail(message):
    sys.exit(f"run_jobs: {message}")


if args.cores < 1:
    fail(f"--cores must be at least 1, not {args.cores}")
jobs = {}
order = []
for name, threads, after, targets in args.job:
    if name in jobs:
        fail(f"job {name} is given twice")
    if not threads.isdigit() or int(threads) < 1:
        fail(f"job {name}: thread count '{threads}' is not a positive integer")
    if int(threads) > args.cores:
        fail(f"job {name}: {threads} threads can never fit in {args.cores}")
    steps = [target for target in targets.split(",") if target]
    if not steps:
        fail(f"job {name} has no target")
    jobs[name] = {"threads": int(threads), "after": [] if after == "-" else after.split("+"),
                  "steps": steps, "level": name.split(".")[0]}
    order.append(name)
if args.memory_limit is None:
    with open("/proc/meminfo") as stream:
        total = next(int(line.split()[1]) for line in stream if line.startswith("MemTotal:"))
    args.memory_limit = total / 1024 ** 2 - 3
for job in jobs.values():
    job["memory"] = args.default_memory
for name, gigabytes in args.job_memory:
    if name not in jobs:
        fail(f"--job-memory names {name}, which is not a job")
    jobs[name]["memory"] = float(gigabytes)
for name, job in jobs.items():
    if job["memory"] > args.memory_limit:
        fail(f"job {name}: {job['memory']:g} GB can never fit in {args.memory_limit:.1f} GB")
    for other in job["after"]:
        if other not in jobs:
            fail(f"job {name} waits for {other}, which is not a job")
# a job that waits for itself through others would never start
state = {}


def visit(name, path):
    if state.get(name) == "done":
        return
    if state.get(name) == "open":
        fail("jobs wait for each other in a loop: " + " -> ".join(path + [name]))
    state[name] = "open"
    for other in jobs[name]["after"]:
        visit(other, path + [name])
    state[name] = "done"


for name in order:
    visit(name, [])

os.makedirs(os.path.join(args.logs, "running"), exist_ok=True)
for level in {job["level"] for job in jobs.values()}:
    open(os.path.join(args.logs, level + ".log"), "w").close()
times = open(os.path.join(args.logs, "times.csv"), "w", newline="")
table = csv.writer(times, lineterminator="\n")
table.writerow(["job", "threads", "target", "start_utc", "end_utc", "seconds", "result", "peak_gb"])
memory_file = open(os.path.join(args.logs, "memory.csv"), "w", newline="")
memory_table = csv.writer(memory_file, lineterminator="\n")
memory_table.writerow(["utc", "job", "target", "resident_gb"])
last_memory_row = 0.0
last_start = None

began = time.time()
running = {}   # name -> {"process", "step", "start", "log"}
ended = {}     # name -> (start, end)
first_start = {}
results = []   # (job, target, passed)
peak = 0
peak_memory = 0.0  # GB, the largest sum over all running targets at one look
PAGE = os.sysconf("SC_PAGE_SIZE")


def stamp(moment):
    return time.strftime("%H:%M:%S", time.gmtime(moment))


def elapsed(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600} h {seconds % 3600 // 60:02d} min" if seconds >= 3600 else \
        f"{seconds // 60} min {seconds % 60:02d} s"


def in_use():
    return sum(jobs[name]["threads"] for name in running)


def memory_held():
    return sum(jobs[name]["memory"] for name in running)


def start_step(name, index):
    job = jobs[name]
    target = job["steps"][index]
    path = os.path.join(args.logs, "running", f"{name}.{target}.log")
    log = open(path, "w")
    log.write(f"== {target} (job {name}, {job['threads']} threads) from {stamp(time.time())} UTC\n")
    log.flush()
    command = shlex.split(args.make) + ["--no-print-directory", target]
    command += [f"{variable}={job['threads']}" for variable in args.set_threads]
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
    running[name] = {"process": process, "index": index, "start": time.time(), "log": log, "path": path, "peak": 0.0}


def process_children():
    children = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                with open(f"/proc/{entry}/stat") as stream:
                    parent = int(stream.read().rsplit(")", 1)[1].split()[1])
            except (OSError, IndexError, ValueError):
                continue
            children.setdefault(parent, []).append(int(entry))
    return children


def descendants(root, children=None):
    if children is None:
        children = process_children()
    found, queue = [], [root]
    while queue:
        for child in children.get(queue.pop(), []):
            found.append(child)
            queue.append(child)
    return found


def stop_all(signum, frame):
    # timeout puts its command in a process group of its own, so the whole tree is ended
    for entry in running.values():
        for pid in [entry["process"].pid] + descendants(entry["process"].pid):
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
    print(f"run_jobs: stopped by signal {signum}; the running targets were ended", flush=True)
    sys.exit(128 + signum)


def resident(pid):
    try:
        with open(f"/proc/{pid}/statm") as stream:
            return int(stream.read().split()[1]) * PAGE
    except (OSError, IndexError, ValueError):
        return 0  # the process ended between the listing and the read


def sample_memory():
    global peak_memory, last_memory_row
    children = process_children()
    total = 0.0
    now = time.time()
    write = now - last_memory_row >= args.memory_every
    for name, entry in running.items():
        root = entry["process"].pid
        held = sum(resident(pid) for pid in [root] + descendants(root, children)) / 1024 ** 3
        entry["peak"] = max(entry["peak"], held)
        total += held
        if write:
            memory_table.writerow([stamp(now), name, jobs[name]["steps"][entry["index"]], f"{held:.2f}"])
    if write:
        memory_file.flush()
        last_memory_row = now
    peak_memory = max(peak_memory, total)


signal.signal(signal.SIGTERM, stop_all)
signal.signal(signal.SIGINT, stop_all)

while len(ended) < len(jobs):
    sample_memory()
    # targets that have ended: record them, then go on with the job's next target
    for name in list(running):
        entry = running[name]
        code = entry["process"].poll()
        if code is None:
            continue
        job = jobs[name]
        target = job["steps"][entry["index"]]
        now = time.time()
        passed = code == 0
        results.append((name, target, passed))
        entry["log"].write(f"== {target} {'passed' if passed else f'FAILED (exit {code})'} "
                           f"in {elapsed(now - entry['start'])}\n")
        entry["log"].close()
        with open(entry["path"]) as part, open(os.path.join(args.logs, job["level"] + ".log"), "a") as whole:
            whole.write(part.read())
        os.remove(entry["path"])
        table.writerow([name, job["threads"], target, stamp(entry["start"]), stamp(now), int(round(now - entry["start"])),
                        "passed" if passed else "failed", f"{entry['peak']:.2f}"])
        times.flush()
        print(f"{stamp(now)} {name}: {target} {'passed' if passed else 'FAILED'} ({elapsed(now - entry['start'])}, "
              f"peak {entry['peak']:.1f} GB)", flush=True)
        if entry["index"] + 1 < len(job["steps"]):
            start_step(name, entry["index"] + 1)
        else:
            del running[name]
            ended[name] = (first_start[name], now)
            print(f"{stamp(now)} end of {name} after {elapsed(now - first_start[name])}; "
                  f"{in_use()} of {args.cores} threads in use", flush=True)
    # jobs whose waits are over, in the order given, wherever their threads fit
    for name in order:
        if name in running or name in ended:
            continue
        job = jobs[name]
        if any(other not in ended for other in job["after"]):
            continue
        if in_use() + job["threads"] > args.cores or memory_held() + job["memory"] > args.memory_limit:
            continue
        if last_start is not None and time.time() - last_start < args.stagger:
            break
        last_start = first_start[name] = time.time()
        start_step(name, 0)
        peak = max(peak, in_use())
        count = len(job["steps"])
        print(f"{stamp(first_start[name])} start of {name}: {count} target{'s' if count != 1 else ''} at "
              f"{job['threads']} threads and {job['memory']:g} GB; {in_use()} of {args.cores} threads and {memory_held():g} of {args.memory_limit:.0f} GB in use", flush=True)
    if len(ended) < len(jobs):
        time.sleep(args.poll)

times.close()
memory_file.close()
passed = sum(1 for result in results if result[2])
failed = len(results) - passed
print(f"wall time {elapsed(time.time() - began)} on {args.cores} threads and {args.memory_limit:.0f} GB, "
      f"at most {peak} threads in use at once; at most {peak_memory:.1f} GB resident at once (sampled every {args.poll:g} s)")
levels = {}
for name, (start, end) in ended.items():
    level = jobs[name]["level"]
    low, high = levels.get(level, (start, end))
    levels[level] = (min(low, start), max(high, end))
for level, (start, end) in sorted(levels.items(), key=lambda item: item[1][0]):
    print(f"  {level}: {stamp(start)} to {stamp(end)} UTC, {elapsed(end - start)}")
for name, target, ok in results:
    if not ok:
        print(f"FAILED: {target} (job {name}, log {os.path.join(args.logs, jobs[name]['level'] + '.log')})")
print(f"{args.tally}: {passed} passed, {failed} failed")
sys.exit(0 if failed == 0 else 1)
