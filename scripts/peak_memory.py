#!/usr/bin/env python3
"""Records the peak memory of a process and all its descendants, and its run time."""
import argparse
import errno
import os
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = 2**30


class MeasureError(RuntimeError):
    pass


def children_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            fields = Path(f"/proc/{entry}/stat").read_text().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        table.setdefault(int(fields[1]), []).append(int(entry))
    return table


def tree(root):
    table = children_table()
    stack = [root]
    while stack:
        pid = stack.pop()
        yield pid
        stack.extend(table.get(pid, []))


def process_rss(pid):
    try:
        return int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * PAGE
    except (OSError, IndexError, ValueError):
        return 0


def process_pss(pid):
    # A process that ended between the listing and the read counts nothing, and so does one that
    # is ending and has let go of its memory (ESRCH). One that still runs and cannot be read stops
    # the measure, since a sum without it would be too low.
    try:
        text = Path(f"/proc/{pid}/smaps_rollup").read_text()
    except OSError as error:
        if error.errno == errno.ESRCH or not running(pid):
            return 0
        raise MeasureError(f"cannot read /proc/{pid}/smaps_rollup of running process {pid}: {error.strerror}")
    for line in text.splitlines():
        if line.startswith("Pss:"):
            return int(line.split()[1]) * 1024
    if not running(pid):
        return 0
    raise MeasureError(f"no Pss line in /proc/{pid}/smaps_rollup of running process {pid}")


def tree_rss(root):
    """Resident pages of every process summed, so shared pages count once per process."""
    return sum(process_rss(pid) for pid in tree(root))


def tree_memory(root):
    """PSS sum and RSS sum of one walk of the tree, in bytes. A page shared by n processes counts
    1/n in each process's PSS."""
    pss = 0
    rss = 0
    for pid in tree(root):
        pss += process_pss(pid)
        rss += process_rss(pid)
    return pss, rss


def running(pid):
    # A finished child stays in /proc as a zombie until its parent waits for it.
    try:
        state = Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()[0]
    except (OSError, IndexError):
        return False
    return state != "Z"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pid", type=int, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="gets name, PSS peak (GiB), minutes and RSS-sum peak (GiB)")
    parser.add_argument("--interval", type=float, default=2.0)
    args = parser.parse_args()

    if not running(args.pid):
        sys.exit(f"peak_memory: no process {args.pid}")
    start = time.time()
    peak_pss = 0
    peak_rss = 0
    while running(args.pid):
        try:
            pss, rss = tree_memory(args.pid)
        except MeasureError as error:
            sys.exit(f"peak_memory: {args.name}: peak not measured: {error}")
        peak_pss = max(peak_pss, pss)
        peak_rss = max(peak_rss, rss)
        time.sleep(args.interval)
    minutes = (time.time() - start) / 60
    with open(args.out, "a") as out:
        out.write(f"{args.name}\t{peak_pss / GIB:.1f}\t{minutes:.1f}\t{peak_rss / GIB:.1f}\n")
    print(f"peak_memory: {args.name} peak {peak_pss / GIB:.1f} GiB PSS (RSS sum {peak_rss / GIB:.1f} GiB) "
          f"over {minutes:.1f} min")


if __name__ == "__main__":
    main()
