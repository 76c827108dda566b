#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Each SRAM input pin gets a gate area, so that the router protects nets into
# the macro; the kit's LEF states none and check_antennas would see nothing.
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"

# The kit's Liberty limits address and mask pins to 0.04 ns, which no cell can
# drive. The copies hold every data and control input to the plan's SRAM input
# slew limit instead, so that repair sizes and buffers the drivers to it.
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
INPUT = re.compile(r"^(\s*)direction\s*:\s*input\s*;\s*\n", re.M)
GROUP = re.compile(r"^\s*(?:bus|pin)\s*\(\s*([A-Za-z_][A-Za-z_0-9]*)")
INPUT_SLEW_LIMIT = 0.25


def limit_inputs(text):
    limited = []
    pieces = []
    last = 0
    for match in INPUT.finditer(text):
        group = None
        for line in reversed(text[:match.start()].splitlines()):
            found = GROUP.match(line)
            if found:
                group = found.group(1)
                break
        pieces.append(text[last:match.end()])
        last = match.end()
        if group is None or group.startswith("clk"):
            continue
        pieces.append(f"{match.group(1)}max_transition : {INPUT_SLEW_LIMIT} ;\n")
        limited.append(group)
    pieces.append(text[last:])
    return "".join(pieces), limited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    for path in map(Path, args.lef):
        text = path.read_text()
        text, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2" + GATE_AREA, text)
        if count == 0:
            sys.exit(f"macro_views: no input pin in {path}")
        (out / path.name).write_text(text)
        print(f"macro_views: {path.name}, gate area on {count} input pins")

    for path in map(Path, args.lib):
        text, count = PIN_LIMIT.subn("", path.read_text())
        if count == 0:
            sys.exit(f"macro_views: no 0.04 ns pin limit in {path}")
        text, limited = limit_inputs(text)
        if not {"addr0", "addr1", "din0", "csb0", "csb1", "web0", "wmask0"} <= set(limited):
            sys.exit(f"macro_views: inputs of {path} not all limited: {sorted(set(limited))}")
        (out / path.name).write_text(text)
        print(f"macro_views: {path.name}, {count} pin limits removed, "
              f"{INPUT_SLEW_LIMIT} ns on {' '.join(sorted(set(limited)))}")


if __name__ == "__main__":
    main()
