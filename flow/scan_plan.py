#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict

CHAINS = 8
HILBERT_ORDER = 10
LOCKUP_CELLS = {"rise": "sky130_fd_sc_hd__dlxtn_1", "fall": "sky130_fd_sc_hd__dlxtp_1"}


def hilbert_index(x, y, order):
    # Position along a Hilbert curve of side 2^order, so that neighbours on
    # the curve are neighbours on the die.
    side = 1 << order
    index = 0
    step = side >> 1
    while step > 0:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step >>= 1
    return index


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            name, x, y, domain, edge, first_stage = line.split()
            flops.append({"name": name, "x": float(x), "y": float(y), "domain": domain,
                          "edge": edge, "first_stage": first_stage == "1"})
    return flops


def settle_segment_end(segment):
    # A segment never ends on the first stage of a synchronizer, since that
    # flop would then feed another domain or a scan output.
    if not segment[-1]["first_stage"]:
        return
    for index in range(len(segment) - 2, -1, -1):
        if not segment[index]["first_stage"]:
            segment.append(segment.pop(index))
            return
    sys.exit(f"scan_plan: every flop of a segment in {segment[0]['domain']} is a synchronizer's first stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    if len(flops) < CHAINS:
        sys.exit("scan_plan: fewer flops than chains")

    # DOMAIN ORDER
    # Every chain starts with its share of the smaller domains and ends in the largest one, so
    # that each change of domain is between the largest domain and another (the pairs that the
    # functional constraints bound), and every scan output is driven from the largest domain,
    # against which the scan ports are timed.
    by_domain = defaultdict(list)
    for flop in flops:
        by_domain[(flop["domain"], flop["edge"])].append(flop)
    side = (1 << HILBERT_ORDER) - 1
    for members in by_domain.values():
        members.sort(key=lambda f: hilbert_index(int(f["x"] / args.die[0] * side),
                                                 int(f["y"] / args.die[1] * side), HILBERT_ORDER))
    order = sorted(by_domain, key=lambda key: len(by_domain[key]))
    hub = by_domain[order[-1]]
    others = order[:-1]

    # CHAINS
    lengths = [len(flops) // CHAINS + (1 if index < len(flops) % CHAINS else 0) for index in range(CHAINS)]
    heads = [[] for _ in range(CHAINS)]
    for key in sorted(others, key=lambda key: -len(by_domain[key])):
        members = by_domain[key]
        while members:
            index = min(range(CHAINS), key=lambda number: sum(len(part) for part in heads[number]))
            room = lengths[index] - 1 - sum(len(part) for part in heads[index])
            if room <= 0:
                sys.exit("scan_plan: the smaller domains leave no chain room for the largest one")
            heads[index].append(members[:room])
            members = members[room:]
    chains = []
    start = 0
    for index in range(CHAINS):
        segments = [list(part) for part in heads[index]]
        share = lengths[index] - sum(len(part) for part in segments)
        segments.append(hub[start:start + share])
        start += share
        for segment in segments:
            settle_segment_end(segment)
        chains.append(segments)

    # PLAN
    plan = []
    report = {"scan_enable": "scan_en", "chains": []}
    for index, segments in enumerate(chains):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        plan.append(f"chain {scan_in} {scan_out}")
        elements = []
        for number, segment in enumerate(segments):
            for flop in segment:
                plan.append(f"flop {flop['name']}")
                elements.append({"instance": flop["name"].replace("\\", ""), "kind": "flop", "domain": flop["domain"],
                                 "edge": flop["edge"]})
            if number + 1 < len(segments):
                lockup = f"scan_lockup_{index}_{number}"
                cell = LOCKUP_CELLS[segment[-1]["edge"]]
                plan.append(f"lockup {lockup} {cell}")
                elements.append({"instance": lockup, "kind": "lockup", "cell": cell,
                                 "domain": segment[-1]["domain"], "edge": segment[-1]["edge"]})
        report["chains"].append({
            "index": index,
            "scan_in": scan_in,
            "scan_out": scan_out,
            "length": sum(len(segment) for segment in segments),
            "segments": [{"domain": s[0]["domain"], "edge": s[0]["edge"], "length": len(s)} for s in segments],
            "elements": elements,
        })

    with open(args.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    lengths = [chain["length"] for chain in report["chains"]]
    lockups = sum(len(chain["segments"]) - 1 for chain in report["chains"])
    print(f"scan_plan: {len(flops)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{lockups} lockup latches")


if __name__ == "__main__":
    main()
