#!/usr/bin/env python3
"""Pass only if eqcheck refused a planted fault and named its register among the points that differ."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="eqcheck's run log")
    parser.add_argument("--reference", required=True, help="the golden netlist that gatesyn ref wrote")
    parser.add_argument("--register", required=True, help="the RTL register that the fault reaches")
    args = parser.parse_args()

    text = open(args.log).read()
    verdicts = re.findall(r"Verdict: ([A-Z ]+) \(exit (\d)\)", text)
    if not verdicts:
        sys.exit(f"planted: no verdict in {args.log}")
    verdict, status = verdicts[-1]
    if status == "0":
        sys.exit(f"planted: FAIL, the planted fault was proved equivalent ({verdict})")
    points = re.search(r"points that differ[^:]*: (.*)", text)
    if status not in ("1", "2") or not points:
        sys.exit(f"planted: FAIL, eqcheck ended {verdict} (exit {status}) and named no point that differs")

    # The points are the golden's cell names, each with a bit and a pin.
    cells = {}
    reference = open(args.reference).read()
    for cell, output in re.findall(r"\) (_\d+_) \(\n(?:\s+\.\w+\([^\n]*\),\n)*?\s+\.Q\(\\(\S+) \)", reference):
        cells[cell] = output
    named = []
    for point in points.group(1).split(", "):
        cell = point.split("[")[0]
        named.append(cells.get(cell, cell))
    print(f"planted: eqcheck ended {verdict} (exit {status}); points that differ: "
          f"{points.group(1)} = {', '.join(named)}")
    if args.register not in named:
        sys.exit(f"planted: FAIL, {args.register} is not among the points that differ")
    print(f"planted: the fault is caught at {args.register}")


if __name__ == "__main__":
    main()
