#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", required=True)
    args = parser.parse_args()

    # The extraction escapes dots and brackets and the database brackets only, so names are
    # compared without their escapes.
    dropped_names = {line.strip().replace("\\", "") for line in Path(args.drop).read_text().splitlines()
                     if line.strip()}
    names = {}
    kept = dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = names.get(token, token).replace("\\", "")
                if name in dropped_names:
                    skipping = True
                    dropped += 1
                    continue
                kept += 1
            else:
                match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
            target.write(line)
    print(f"eco_spef: {kept} nets kept and {dropped} changed nets left to the estimate in {args.out}")
    if kept == 0:
        sys.exit("eco_spef: no net kept")


if __name__ == "__main__":
    main()
