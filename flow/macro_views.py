#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Each SRAM input pin gets a gate area, so that the router protects nets into
# the macro; the kit's LEF states none and check_antennas would see nothing.
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"

# The kit's Liberty limits address and mask pins to 0.04 ns, which no cell can
# drive; the SDC sets the limit that the layout is held to.
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)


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
        (out / path.name).write_text(text)
        print(f"macro_views: {path.name}, {count} pin limits removed")


if __name__ == "__main__":
    main()
