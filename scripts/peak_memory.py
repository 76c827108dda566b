#!/usr/bin/env python3
"""Records the peak resident memory of a process and all its descendants, and its run time."""
import argparse
import os
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")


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


def tree_rss(root):
    table = children_table()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        try:
            total += int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
        stack.extend(table.get(pid, []))
    return total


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
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    args = parser.parse_args()

    if not running(args.pid):
        sys.exit(f"peak_memory: no process {args.pid}")
    start = time.time()
    peak = 0
    while running(args.pid):
        peak = max(peak, tree_rss(args.pid))
        time.sleep(args.interval)
    minutes = (time.time() - start) / 60
    line = f"{args.name}\t{peak / 2**30:.1f}\t{minutes:.1f}\n"
    with open(args.out, "a") as out:
        out.write(line)
    print(f"peak_memory: {args.name} peak {peak / 2**30:.1f} GiB over {minutes:.1f} min")


if __name__ == "__main__":
    main()
