#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

CHAIN_BALANCE = 0.05


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--candidates")
    parser.add_argument("--insertions")
    parser.add_argument("--renamed")
    parser.add_argument("--out")
    args = parser.parse_args()

    report = json.loads(Path(args.chains).read_text())

    # A register replaced by one of another type keeps its place in its chain under the new name.
    if args.renamed:
        names = dict(line.split("\t") for line in Path(args.renamed).read_text().splitlines() if line.strip())
        found = set()
        for chain in report["chains"]:
            for element in chain["elements"]:
                if element["instance"] in names:
                    found.add(element["instance"])
                    element["instance"] = names[element["instance"]]
        for name in sorted(set(names) - found):
            sys.exit(f"eco_chains: replaced register {name} is on no chain")

    # The flops that a new clk_core flop may enter in front of, for the scan stage.
    if args.candidates:
        lines = []
        for chain in report["chains"]:
            lines.append(f"chain {chain['index']} {chain['length']}")
            for element in chain["elements"]:
                if element["kind"] == "flop" and element["domain"] == "clk_core" and element["edge"] == "rise":
                    lines.append(f"flop {element['instance']} {chain['index']}")
        Path(args.candidates).write_text("\n".join(lines) + "\n")
        return
    where = {}
    for chain in report["chains"]:
        for element in chain["elements"]:
            where[element["instance"]] = chain

    # Each new flop goes in front of its target, in the target's segment and domain.
    for line in Path(args.insertions).read_text().splitlines():
        if not line.strip():
            continue
        name, target = line.split("\t")
        chain = where.get(target)
        if chain is None:
            sys.exit(f"eco_chains: {target} is on no chain")
        elements = chain["elements"]
        position = next(index for index, element in enumerate(elements) if element["instance"] == target)
        entry = {"instance": name, "kind": "flop", "domain": elements[position]["domain"],
                 "edge": elements[position]["edge"]}
        elements.insert(position, entry)
        where[name] = chain
        flops_before = sum(1 for element in elements[:position] if element["kind"] == "flop")
        count = 0
        for segment in chain["segments"]:
            count += segment["length"]
            if flops_before < count or segment is chain["segments"][-1]:
                if segment["domain"] != entry["domain"] or segment["edge"] != entry["edge"]:
                    sys.exit(f"eco_chains: {name} would join a {segment['domain']} segment")
                segment["length"] += 1
                break
        chain["length"] += 1

    Path(args.out).write_text(json.dumps(report, indent=1) + "\n")
    lengths = [chain["length"] for chain in report["chains"]]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"eco_chains: chains of {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
    if spread > CHAIN_BALANCE:
        sys.exit(f"eco_chains: the chains are more than {100 * CHAIN_BALANCE:.0f}% apart")


if __name__ == "__main__":
    main()
