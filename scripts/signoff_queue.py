#!/usr/bin/env python3
"""Runs the jobs of make signoff side by side within a memory budget set from their recorded peaks."""
import argparse
import heapq
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from peak_memory import MeasureError, running, tree_memory, tree_rss  # noqa: E402

GIB = 2**30


class Job:
    def __init__(self, name, peak, minutes, threads, after, command):
        self.name = name
        self.peak = peak
        self.minutes = minutes
        self.threads = threads
        self.after = after
        self.command = command
        self.reach = 0.0                    # minutes from this job's start to the end of its longest chain


def read_jobs(path):
    jobs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) < 6:
            sys.exit(f"signoff_queue: {path}:{number}: expected name, GiB, minutes, threads, after and command")
        name, peak, minutes, threads, after, command = fields
        try:
            job = Job(name, float(peak), float(minutes), int(threads),
                      [] if after == "-" else after.split(","), command)
        except ValueError:
            sys.exit(f"signoff_queue: {path}:{number}: unreadable figure in '{line}'")
        if name in jobs:
            sys.exit(f"signoff_queue: {path}:{number}: job {name} given twice")
        jobs[name] = job
    for job in jobs.values():
        for before in job.after:
            if before not in jobs:
                sys.exit(f"signoff_queue: job {job.name} waits for unknown job {before}")
    return jobs


def set_reach(jobs):
    # Longest chain first, so the jobs that hold up the end start early.
    followers = {name: [] for name in jobs}
    for job in jobs.values():
        for before in job.after:
            followers[before].append(job.name)
    done = {}

    def reach(name, trail):
        if name in trail:
            sys.exit(f"signoff_queue: jobs wait for each other: {' -> '.join(trail + [name])}")
        if name not in done:
            done[name] = jobs[name].minutes + max((reach(f, trail + [name]) for f in followers[name]), default=0.0)
        return done[name]

    for name in jobs:
        jobs[name].reach = reach(name, [])


def memory_total():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemTotal:"):
            return int(line.split()[1]) * 1024 / GIB
    sys.exit("signoff_queue: no MemTotal in /proc/meminfo")


def memory_available():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) * 1024 / GIB
    return float("nan")


def ready(job, state):
    return state[job.name] == "waiting" and all(state[before] == "passed" for before in job.after)


def held(job, running_jobs, budget, threads):
    """What keeps a ready job from starting beside the running ones, or None."""
    if not running_jobs:
        return None
    peaks = sum(other.peak for other in running_jobs)
    if peaks + job.peak > budget:
        return f"memory, {peaks:.1f} GiB recorded for {', '.join(other.name for other in running_jobs)}"
    used = sum(other.threads for other in running_jobs)
    if used + job.threads > threads:
        return f"threads, {used} in use by {', '.join(other.name for other in running_jobs)}"
    return None


def startable(job, state, running_jobs, budget, threads):
    return ready(job, state) and held(job, running_jobs, budget, threads) is None


def order(jobs):
    return sorted(jobs.values(), key=lambda job: -job.reach)


def estimate(jobs, budget, threads):
    """Minutes of the whole and the plan, from each job's recorded time, if every job passes."""
    state = {name: "waiting" for name in jobs}
    running_jobs = []
    ends = []
    plan = []
    last_held = {}
    now = 0.0
    while True:
        for job in order(jobs):
            if not ready(job, state):
                continue
            reason = held(job, running_jobs, budget, threads)
            if reason:
                kind = reason.split(",")[0]
                if last_held.get(job.name) != kind:
                    plan.append(f"{now:5.0f} min  held  {job.name:<22} {job.peak:4.1f} GiB, by {reason}")
                    last_held[job.name] = kind
                continue
            state[job.name] = "running"
            running_jobs.append(job)
            heapq.heappush(ends, (now + job.minutes, job.name))
            plan.append(f"{now:5.0f} min  start {job.name:<22} {job.peak:4.1f} GiB, "
                        f"{sum(other.peak for other in running_jobs):4.1f} GiB recorded for "
                        f"{', '.join(other.name for other in running_jobs)}")
        if not ends:
            break
        now, name = heapq.heappop(ends)
        state[name] = "passed"
        running_jobs = [job for job in running_jobs if job.name != name]
    return now, plan


def refused(job, state):
    return any(state[before] in ("failed", "skipped") for before in job.after)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", required=True)
    parser.add_argument("--logs", required=True, help="folder for each job's log")
    parser.add_argument("--peaks", required=True, help="file that gets each job's measured peak and time")
    parser.add_argument("--free", type=float, default=0.2, help="fraction of the memory that the recorded peaks leave free")
    parser.add_argument("--threads", type=int, default=16)
    parser.add_argument("--estimate", action="store_true", help="print the plan and the estimate, run nothing")
    parser.add_argument("--interval", type=float, default=5.0)
    args = parser.parse_args()

    jobs = read_jobs(args.jobs)
    set_reach(jobs)
    total = memory_total()
    budget = total * (1.0 - args.free)
    biggest = max(jobs.values(), key=lambda job: job.peak)
    if biggest.peak > budget:
        sys.exit(f"signoff_queue: job {biggest.name} alone needs {biggest.peak} GiB of a {budget:.1f} GiB budget")
    print(f"signoff_queue: {len(jobs)} jobs, memory {total:.1f} GiB, budget {budget:.1f} GiB "
          f"({args.free:.0%} left free), {args.threads} threads")
    minutes, plan = estimate(jobs, budget, args.threads)
    for line in plan:
        print(f"signoff_queue: plan {line}")
    print(f"signoff_queue: estimate {minutes:.0f} min from the recorded times")
    if args.estimate:
        return 0

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    Path(args.peaks).parent.mkdir(parents=True, exist_ok=True)
    if not Path(args.peaks).exists():
        Path(args.peaks).write_text("# job\tPSS peak GiB\tminutes\tRSS-sum peak GiB\n")
    state = {name: "waiting" for name in jobs}
    active = {}                             # name -> [process, job, start, PSS peak, RSS-sum peak]
    unmeasured = {}                         # name -> why its peak could not be measured
    start_all = time.time()
    lowest_free = memory_available()
    most_declared = 0.0
    while True:
        for job in order(jobs):
            if state[job.name] == "waiting" and refused(job, state):
                state[job.name] = "skipped"
                print(f"signoff_queue: {job.name} skipped, a job before it failed", flush=True)
        for job in order(jobs):
            if startable(job, state, [entry[1] for entry in active.values()], budget, args.threads):
                log = open(logs / f"{job.name}.log", "w")
                process = subprocess.Popen(["bash", "-c", job.command], stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
                log.close()
                state[job.name] = "running"
                active[job.name] = [process, job, time.time(), 0, 0]
                declared = sum(entry[1].peak for entry in active.values())
                most_declared = max(most_declared, declared)
                print(f"signoff_queue: {time.strftime('%H:%M:%S')} start {job.name} "
                      f"(recorded {job.peak} GiB; {declared:.1f} GiB recorded for the {len(active)} running)",
                      flush=True)
        if not active:
            break
        time.sleep(args.interval)
        lowest_free = min(lowest_free, memory_available())
        for name, entry in list(active.items()):
            process, job, start, peak_pss, peak_rss = entry
            if running(process.pid):
                # A job whose peak cannot be measured runs on, and the queue fails at the end.
                try:
                    pss, rss = tree_memory(process.pid)
                    entry[3] = max(peak_pss, pss)
                    entry[4] = max(peak_rss, rss)
                except MeasureError as error:
                    entry[4] = max(peak_rss, tree_rss(process.pid))
                    if name not in unmeasured:
                        unmeasured[name] = str(error)
                        print(f"signoff_queue: {time.strftime('%H:%M:%S')} {name}: peak not measured: {error}",
                              flush=True)
                continue
            result = process.wait()
            minutes = (time.time() - start) / 60
            state[name] = "passed" if result == 0 else "failed"
            pss = "unmeasured" if name in unmeasured else f"{peak_pss / GIB:.1f}"
            with open(args.peaks, "a") as out:
                out.write(f"{name}\t{pss}\t{minutes:.1f}\t{peak_rss / GIB:.1f}\n")
            print(f"signoff_queue: {time.strftime('%H:%M:%S')} {state[name]} {name} (exit {result}, "
                  f"PSS peak {pss if name in unmeasured else pss + ' GiB'}, RSS sum {peak_rss / GIB:.1f} GiB, "
                  f"{minutes:.1f} min)", flush=True)
            del active[name]

    minutes = (time.time() - start_all) / 60
    failed = [name for name in jobs if state[name] != "passed"]
    print(f"signoff_queue: {minutes:.0f} min; most recorded peak memory side by side {most_declared:.1f} GiB; "
          f"least available memory seen {lowest_free:.1f} GiB of {total:.1f}")
    for name in jobs:
        lines = [line for line in (logs / f"{name}.log").read_text(errors="replace").splitlines() if line.strip()] \
            if (logs / f"{name}.log").exists() else []
        print(f"{state[name]:<8} {name:<22} {lines[-1] if lines else ''}")
    for name in failed:
        print(f"signoff_queue: {state[name]}: {name} (log {logs / (name + '.log')})")
    for name, error in unmeasured.items():
        print(f"signoff_queue: peak not measured: {name}: {error}")
    return 1 if failed or unmeasured else 0


if __name__ == "__main__":
    sys.exit(main())
