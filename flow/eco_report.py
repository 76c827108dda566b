#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

MODES = ["func", "scan_shift", "scan_capture"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def read_slack(folder):
    figures = {}
    for mode in MODES:
        path = Path(folder) / f"slack_{mode}.txt"
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 8 and words[2] == "setup":
                figures[(mode, words[1], "setup")] = float(words[3])
                figures[(mode, words[1], "tns")] = float(words[5])
                figures[(mode, words[1], "hold")] = float(words[7])
            elif len(words) == 5 and words[1] == "clock":
                figures[(mode, words[2], words[3])] = float(words[4])
            elif len(words) == 4 and words[1] == "eco_registers" and words[3]:
                figures[(mode, "eco_registers", words[2])] = float(words[3])
    return figures


def cell(figures, key):
    return f"{figures[key]:+.3f}" if key in figures else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts = {}
    for line in Path(args.counts).read_text().splitlines():
        key, value = line.rsplit("\t", 1)
        counts[key] = int(value)
    cones = [line for line in Path(args.cones).read_text().splitlines()
             if not line.startswith(("restructured", "new ", "changed", "listed,"))]
    rerouted = sum(1 for line in Path(args.rerouted).read_text().splitlines() if line.strip())
    before = read_slack(args.before)
    after = read_slack(args.after)

    lines = [f"{args.title} ({args.run})", "", "CONE PATCH"]
    lines += [f"  {line}" for line in cones]
    lines += ["", "CELLS AGAINST THE START",
              f"  added: {counts.get('added', 0)}"]
    for key in sorted(key for key in counts if key.startswith("added ")):
        lines.append(f"    {key[6:]}: {counts[key]}")
    lines += [f"  removed: {counts.get('removed', 0)}",
              f"  start cells resized: {counts.get('resized', 0)}",
              f"  start cells moved: {counts.get('moved', 0)}",
              f"  new fillers: {counts.get('fillers', 0)}, start fillers left out under new cells: "
              f"{counts.get('start fillers left out', 0)}",
              f"  new cells in the soft blockages of the macro channels: {counts.get('new cells in soft blockages', 0)}",
              f"  nets routed again: {rerouted}",
              f"  {Path(args.chains).read_text().strip()}",
              "",
              "TIMING",
              "  Before: the release database with its own extraction. After: the ECO database with its own",
              "  extraction. Worst setup slack, total negative setup slack and worst hold slack in ns.",
              "",
              f"  {'mode':<13}{'corner':<14}{'setup before':>14}{'after':>9}{'tns before':>12}{'after':>9}"
              f"{'hold before':>13}{'after':>9}"]
    for mode in MODES:
        for corner in CORNERS:
            lines.append(f"  {mode:<13}{corner:<14}"
                         f"{cell(before, (mode, corner, 'setup')):>14}{cell(after, (mode, corner, 'setup')):>9}"
                         f"{cell(before, (mode, corner, 'tns')):>12}{cell(after, (mode, corner, 'tns')):>9}"
                         f"{cell(before, (mode, corner, 'hold')):>13}{cell(after, (mode, corner, 'hold')):>9}")
    lines += ["", "  Worst setup slack by clock at ss_100C_1v60 and worst hold slack by clock at ff_n40C_1v95:"]
    for mode in MODES:
        groups = sorted({key[1] for key in after if key[0] == mode and key[2] in ("setup_ss", "hold_ff")
                         and key[1] != "eco_registers"})
        for group in groups:
            lines.append(f"  {mode:<13}{group:<14}setup {cell(before, (mode, group, 'setup_ss'))} -> "
                         f"{cell(after, (mode, group, 'setup_ss'))}   hold {cell(before, (mode, group, 'hold_ff'))} -> "
                         f"{cell(after, (mode, group, 'hold_ff'))}")
    lines += ["", "  Paths into the new and changed registers after the ECO:"]
    for mode in MODES:
        lines.append(f"  {mode:<13}setup at ss {cell(after, (mode, 'eco_registers', 'setup_ss'))}, "
                     f"hold at ff {cell(after, (mode, 'eco_registers', 'hold_ff'))}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
