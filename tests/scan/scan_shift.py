#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
LAYOUT = ROOT / "build/layout/results/sky130hd/cfr/base"
KIT_PREFIX = "sky130_fd_sc_hd__"
BUFFERS = {"buf", "bufbuf", "clkbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
           "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
           "clkdlybuf4s50"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv"}
CLOCK_GATES = {"sdlclkp", "dlclkp"}
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]


class CheckError(Exception):
    pass


def base_of(cell):
    if not cell.startswith(KIT_PREFIX):
        return cell
    return re.sub(r"_\d+$", "", cell[len(KIT_PREFIX):])


def is_scan_flop(cell):
    base = base_of(cell)
    return base.startswith("sdf") or base.startswith("sedf")


def is_latch(cell):
    return base_of(cell).startswith("dlx")


def is_flop(cell):
    base = base_of(cell)
    return is_scan_flop(cell) or base.startswith("df") or base.startswith("edf")


def normal_name(name):
    return name.replace("\\", "").strip()


# CHAIN LIST
def read_chains(path):
    data = json.loads(Path(path).read_text())
    chains = data.get("chains") if isinstance(data, dict) else data
    if not isinstance(chains, list) or not chains:
        raise CheckError(f"{path}: no list of chains")
    result = []
    for number, chain in enumerate(chains):
        if not isinstance(chain, dict):
            raise CheckError(f"{path}: chain {number} is not an object")
        for key in ("scan_in", "scan_out"):
            if not isinstance(chain.get(key), str):
                raise CheckError(f"{path}: chain {number} has no {key} port")
        elements = []
        listed = None
        for key in ("elements", "instances", "cells", "order"):
            if key in chain:
                listed = chain[key]
                break
        if listed is None and "segments" in chain:
            listed = []
            for segment in chain["segments"]:
                members = segment.get("elements") or segment.get("instances") or segment.get("cells")
                if members is None:
                    raise CheckError(f"{path}: chain {number} has a segment without instances")
                for member in members:
                    entry = dict(member) if isinstance(member, dict) else {"instance": member}
                    entry.setdefault("domain", segment.get("domain"))
                    listed.append(entry)
        if not listed:
            raise CheckError(f"{path}: chain {number} lists no instances")
        for member in listed:
            if isinstance(member, str):
                elements.append({"instance": normal_name(member), "domain": None})
            elif isinstance(member, dict):
                name = member.get("instance") or member.get("name")
                if not isinstance(name, str):
                    raise CheckError(f"{path}: chain {number} has an element without a name: {member}")
                elements.append({"instance": normal_name(name), "domain": member.get("domain")})
            else:
                raise CheckError(f"{path}: chain {number} has an unreadable element {member!r}")
        result.append({"name": chain.get("name", f"chain{number}"), "scan_in": chain["scan_in"],
                       "scan_out": chain["scan_out"], "elements": elements, "length": chain.get("length")})
    return result


# STRUCTURE
class Structure:
    def __init__(self, netlist, scan_outputs):
        self.netlist = netlist
        self.scan_outputs = set(scan_outputs)

    def scan_sinks(self, net, parity, seen):
        sinks = []
        for node, pin in self.netlist.loads.get(net, []):
            if node == "port":
                if pin in self.scan_outputs:
                    sinks.append(("port", pin, parity))
                continue
            cell, pins = self.netlist.cells[node]
            base = base_of(cell)
            if is_scan_flop(cell) and pin == "SCD":
                sinks.append((node, pin, parity))
            elif is_latch(cell) and pin == "D":
                sinks.append((node, pin, parity))
            elif base in BUFFERS and pin == "A" and node not in seen and "X" in pins:
                seen.add(node)
                sinks.extend(self.scan_sinks(pins["X"], parity, seen))
            elif base in INVERTERS and pin == "A" and node not in seen and "Y" in pins:
                seen.add(node)
                sinks.extend(self.scan_sinks(pins["Y"], parity ^ 1, seen))
        return sinks

    def source_port(self, net, through_gates):
        parity = 0
        path = []
        for _ in range(200):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, parity, path + ["undriven"]
            node, pin = driver
            if node == "port":
                return pin, parity, path
            cell, pins = self.netlist.cells[node]
            base = base_of(cell)
            path.append(node)
            if base in BUFFERS or base in INVERTERS:
                net = pins.get("A")
                parity ^= base in INVERTERS
            elif through_gates and base in CLOCK_GATES:
                net = pins.get("CLK")
            else:
                return None, parity, path + [cell]
            if net is None:
                return None, parity, path + ["unconnected input"]
        return None, parity, path + ["loop"]

    def clock_domain(self, instance):
        cell, pins = self.netlist.cells[instance]
        for pin, inverted in (("CLK", 0), ("GATE", 0), ("CLK_N", 1), ("GATE_N", 1)):
            if pin in pins:
                port, parity, path = self.source_port(pins[pin], True)
                if port is None:
                    return None, f"{pin} not traced to a port ({' > '.join(path[-3:])})"
                return port, "fall" if parity ^ inverted else "rise"
        return None, "no clock pin"

    def trace(self, scan_in):
        net = self.netlist.find(scan_in)
        parity = 0
        elements = []
        visited = set()
        while True:
            sinks = self.scan_sinks(net, parity, set())
            if len(sinks) != 1:
                where = elements[-1] if elements else scan_in
                names = ", ".join(f"{node}/{pin}" if node != "port" else pin for node, pin, _ in sinks)
                raise CheckError(f"{scan_in}: after {where} the chain reaches {len(sinks)} scan inputs"
                                 + (f" ({names})" if names else ""))
            node, pin, parity = sinks[0]
            if node == "port":
                return elements, pin, parity
            if node in visited:
                raise CheckError(f"{scan_in}: the chain loops at {node}")
            visited.add(node)
            elements.append(node)
            cell, pins = self.netlist.cells[node]
            if "Q" in pins and self.scan_sinks(pins["Q"], parity, set()):
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                parity ^= 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise CheckError(f"{scan_in}: {node} ({cell}) has no output on the chain")


def structural_checks(netlist, chains, tolerance, findings):
    structure = Structure(netlist, [chain["scan_out"] for chain in chains])
    summary = []
    chained = set()
    for number, chain in enumerate(chains):
        listed = [element["instance"] for element in chain["elements"]]
        try:
            traced, out_port, parity = structure.trace(chain["scan_in"])
        except CheckError as error:
            findings.append(f"{chain['name']}: {error}")
            summary.append({"chain": chain, "length": sum(1 for name in listed if name in netlist.cells
                                                           and not is_latch(netlist.cells[name][0])),
                            "parity": None, "traced": False})
            continue
        chained.update(traced)
        if out_port != chain["scan_out"]:
            findings.append(f"{chain['name']}: ends at {out_port}, the chain list says {chain['scan_out']}")
        if traced != listed:
            first = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            findings.append(f"{chain['name']}: netlist order differs from the chain list at position {first} "
                            f"(netlist {traced[first] if first < len(traced) else 'end'}, "
                            f"list {listed[first] if first < len(listed) else 'end'})")

        # DOMAINS AND LOCKUP LATCHES
        flops = 0
        previous_flop = None
        latch_since = None
        for position, name in enumerate(traced):
            cell, pins = netlist.cells[name]
            domain, edge = structure.clock_domain(name)
            if domain is None:
                findings.append(f"{chain['name']}: {name}: {edge}")
                continue
            listed_domain = chain["elements"][position]["domain"] if position < len(chain["elements"]) else None
            if listed_domain and listed_domain != domain and traced == listed:
                findings.append(f"{chain['name']}: {name} is clocked by {domain}, the chain list says {listed_domain}")
            if is_latch(cell):
                latch_since = (name, domain, edge)
                continue
            if not is_scan_flop(cell):
                findings.append(f"{chain['name']}: {name} ({cell}) is not a scan flop")
            if "SCE" in pins:
                port, sce_parity, _ = structure.source_port(pins["SCE"], False)
                if port != "scan_en" or sce_parity:
                    findings.append(f"{chain['name']}: {name} scan enable comes from {port or 'logic'}")
            flops += 1
            # A lockup latch must be open in the half cycle after the launching flop's edge, on the
            # launching flop's own clock: transparent low after a rising-edge flop, high after a falling one.
            if previous_flop and previous_flop[1] != domain:
                if latch_since is None:
                    findings.append(f"{chain['name']}: no lockup latch between {previous_flop[0]} ({previous_flop[1]}) "
                                    f"and {name} ({domain})")
                elif latch_since[1] != previous_flop[1] or latch_since[2] == previous_flop[2]:
                    findings.append(f"{chain['name']}: lockup latch {latch_since[0]} is open while {latch_since[1]} "
                                    f"is {'low' if latch_since[2] == 'fall' else 'high'}, the launching flop "
                                    f"{previous_flop[0]} takes the {previous_flop[2]} of {previous_flop[1]}")
            previous_flop = (name, domain, edge)
            latch_since = None
        if chain["length"] is not None and chain["length"] != flops:
            findings.append(f"{chain['name']}: {flops} flops in the netlist, the chain list says {chain['length']}")
        summary.append({"chain": chain, "length": flops, "parity": parity, "traced": True})

    # BALANCE
    lengths = [item["length"] for item in summary]
    if lengths and min(lengths) < (1 - tolerance) * max(lengths):
        findings.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {tolerance:.0%}")

    # FLOPS OFF THE CHAINS
    # Spare flops stay off the chains; the floorplan check confirms that their inputs are tied.
    loose = [name for name, (cell, _) in netlist.cells.items()
             if is_scan_flop(cell) and name not in chained and not name.lstrip("\\").startswith("spare_")]
    plain = [name for name, (cell, _) in netlist.cells.items() if is_flop(cell) and not is_scan_flop(cell)]
    if loose:
        findings.append(f"{len(loose)} scan flops are on no chain (first {loose[0]})")
    return summary, len(plain)


# SIMULATION
def write_bench(netlist, chains, summary, work, cycles, seed, clocks, holds):
    rng = random.Random(seed)
    inputs = netlist.port_bits("input")
    outputs = netlist.port_bits("output")
    chain_in = {chain["scan_in"]: number for number, chain in enumerate(chains)}
    for chain in chains:
        if chain["scan_in"] not in inputs:
            raise CheckError(f"{chain['scan_in']} is not an input of {netlist.top.name}")
        if chain["scan_out"] not in outputs:
            raise CheckError(f"{chain['scan_out']} is not an output of {netlist.top.name}")
    patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in chains]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clk = 1'b0;",
             f"  logic [{len(chains) - 1}:0] pattern [0:{cycles - 1}];",
             f"  logic [{len(chains) - 1}:0] shift_in = '0;",
             f"  wire [{len(chains) - 1}:0] shift_out;", "  integer fd;"]
    connections = []
    for name in netlist.top.port_order:
        direction = netlist.top.directions[name]
        bits = netlist.top.bits(name)
        values = []
        for bit in bits:
            if direction == "input":
                if bit in chain_in:
                    values.append(f"shift_in[{chain_in[bit]}]")
                elif bit in clocks:
                    values.append("clk")
                elif bit in holds:
                    values.append(f"1'b{holds[bit]}")
                else:
                    values.append("1'b0")
            else:
                outs = [number for number, chain in enumerate(chains) if chain["scan_out"] == bit]
                if outs:
                    values.append(f"shift_out[{outs[0]}]")
                else:
                    wire = "unused_" + re.sub(r"\W", "_", bit)
                    lines.append(f"  wire {wire};")
                    values.append(wire)
        expression = values[0] if len(values) == 1 else "{" + ", ".join(values) + "}"
        connections.append(f"    .{name}({expression})")
    lines.append(f"  {netlist.top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    fd = $fopen("observed.txt", "w");',
        "    #100;",
        f"    for (int t = 0; t < {cycles}; t++) begin",
        "      shift_in = pattern[t];",
        "      #20 clk = 1'b1;",
        "      #10 $fwrite(fd, \"%b\\n\", shift_out);",
        "      #10 clk = 1'b0;",
        "    end",
        "    $fclose(fd);",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    with open(work / "pattern.txt", "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(patterns[c][t]) for c in reversed(range(len(chains)))) + "\n")
    return patterns


def simulate(netlist_path, work, threads, seed, timeout):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    cells = kit / "sky130_fd_sc_hd/verilog"
    models = []
    for macro in MACROS:
        source = kit / "sky130_sram_macros/verilog" / f"{macro}.v"
        copy = work / f"{macro}.v"
        copy.write_text(source.read_text().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
        models.append(str(copy))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "--Mdir", "obj", "-CFLAGS", "-O1",
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), *models,
               str(Path(netlist_path).resolve()), "scan_shift_tb.sv"]
    start = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"simulator build failed (exit {result.returncode}), see {work / 'build.log'}")
    built = time.time() - start
    with open(work / "run.log", "w") as log:
        result = subprocess.run(["obj/Vscan_shift_tb", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or "SHIFT DONE" not in (work / "run.log").read_text():
        raise CheckError(f"simulation did not finish (exit {result.returncode}), see {work / 'run.log'}")
    return built, time.time() - start - built


def compare(chains, summary, patterns, work, margin):
    observed = (work / "observed.txt").read_text().split()
    width = len(chains)
    rows = []
    findings = []
    for number, (chain, item) in enumerate(zip(chains, summary)):
        column = width - 1 - number
        seen = []
        for line in observed:
            if len(line) != width or any(ch not in "01xz" for ch in line):
                raise CheckError(f"observed.txt: unreadable line {line!r}")
            seen.append(line[column])
        pattern = patterns[number]
        expected_length = item["length"]

        def mismatches(delay, invert):
            count = 0
            compared = 0
            for t in range(len(pattern)):
                k = t + delay - 1
                if k >= len(seen):
                    break
                compared += 1
                if seen[k] != str(pattern[t] ^ invert):
                    count += 1
            return count, compared

        parities = [item["parity"]] if item["parity"] is not None else [0, 1]
        count, compared = mismatches(expected_length, parities[-1])
        if len(parities) > 1 and count:
            count, compared = min(mismatches(expected_length, 0), mismatches(expected_length, 1))
        verdict = "ok" if count == 0 and compared >= margin else "FAIL"
        if verdict == "FAIL":
            best = None
            for delay in range(1, len(seen) - margin):
                for invert in parities:
                    wrong, checked = mismatches(delay, invert)
                    if best is None or wrong < best[0]:
                        best = (wrong, delay, invert, checked)
            if best and best[0] == 0:
                findings.append(f"{chain['name']}: pattern returns after {best[1]} shifts, not {expected_length}")
            else:
                findings.append(f"{chain['name']}: {count} of {compared} bits wrong at length {expected_length}"
                                + (f", best fit {best[1]} shifts with {best[0]} wrong" if best else ""))
        rows.append((chain["name"], chain["scan_in"], chain["scan_out"], expected_length, compared, count, verdict))
    return rows, findings


# SELF TEST
def read_case(case_path):
    case = {"expect": []}
    for line in Path(case_path).read_text().splitlines():
        if "=" in line and not line.startswith("#"):
            key, value = (part.strip() for part in line.split("=", 1))
            if key == "expect":
                case["expect"].append(value)
            else:
                case[key] = value
    for key in ("chain", "break"):
        if key not in case:
            raise CheckError(f"{case_path}: no {key}")
    return case


def make_bad_netlist(netlist, chains, case, case_path, work):
    if case["chain"] == "any":
        with_latch = [chain for chain in chains
                      if any(element["instance"] in netlist.cells and is_latch(netlist.cells[element["instance"]][0])
                             for element in chain["elements"])]
        if not with_latch:
            raise CheckError("no chain has a lockup latch")
        chain = with_latch[0]
    else:
        chain = chains[int(case["chain"])]
    names = [element["instance"] for element in chain["elements"]]
    if case["break"] == "skip":
        position = len(names) // 2
        target, source = names[position], names[position - 2]
        while is_latch(netlist.cells[target][0]) or is_latch(netlist.cells[source][0]):
            position += 1
            target, source = names[position], names[position - 2]
    elif case["break"] == "lockup":
        latches = [i for i, name in enumerate(names) if is_latch(netlist.cells[name][0])]
        if not latches:
            raise CheckError(f"{chain['name']} has no lockup latch to bypass")
        position = latches[0] + 1
        target, source = names[position], names[position - 2]
    else:
        raise CheckError(f"{case_path}: unknown break {case['break']}")
    instance = netlist.raw.get(target)
    donor = netlist.raw.get(source)
    if instance is None or donor is None or "SCD" not in instance.text or "Q" not in donor.text:
        raise CheckError(f"cannot rewire {target} in the netlist text")
    text = netlist.text
    q_start, q_end = donor.text["Q"]
    edits = [(instance.text["SCD"], text[q_start:q_end])]
    if case["break"] == "lockup":
        latch = netlist.raw[names[position - 1]]
        edits.append((latch.text["D"], "1'b0"))
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path = work / "broken.v"
    path.write_text(text)
    return path, f"{target}/SCD now driven from {source}/Q ({case['break']})"


def run(args, netlist_path, chains_path, work, findings):
    lefs = [Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
            Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef"]
    lefs += [Path(os.environ["PDK_ROOT"]) / f"sky130A/libs.ref/sky130_sram_macros/lef/{macro}.lef" for macro in MACROS]
    netlist = Netlist(netlist_path, args.top, lefs)
    chains = read_chains(chains_path)
    summary, plain = structural_checks(netlist, chains, args.tolerance, findings)
    longest = max(item["length"] for item in summary)
    cycles = longest + args.margin
    print(f"netlist {netlist_path}: {len(netlist.cells)} cells, {len(chains)} chains, "
          f"longest {longest}, {plain} flops without scan")
    patterns = write_bench(netlist, chains, summary, work, cycles + longest, args.seed,
                           set(args.clock), dict(item.split("=") for item in args.hold))
    # A net named like an instance is illegal Verilog that the simulator refuses. Such nets are renamed
    # in a copy, and the clash is reported without failing the shift check.
    text, clashes = netlist.renamed_clashes()
    if clashes:
        print(f"note: {clashes} nets share their name with an instance; renamed in the simulated copy")
        netlist_path = work / "renamed.v"
        netlist_path.write_text(text)
    built, ran = simulate(netlist_path, work, args.threads, args.seed, args.timeout)
    print(f"build {built:.0f} s, shift {ran:.0f} s, {cycles + longest} clocks")
    rows, sim_findings = compare(chains, summary, patterns, work, args.margin)
    findings.extend(sim_findings)
    print(f"{'chain':8} {'scan in':12} {'scan out':12} {'length':>6} {'bits':>6} {'wrong':>6}  verdict")
    for row in rows:
        print(f"{row[0]:8} {row[1]:12} {row[2]:12} {row[3]:6} {row[4]:6} {row[5]:6}  {row[6]}")
    return netlist, chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist through every chain.")
    parser.add_argument("--netlist", default=str(LAYOUT / "6_final.v"))
    parser.add_argument("--chains", default=str(ROOT / "build/layout/chains.json"))
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--clock", action="append", default=["clk_core", "clk_dac", "clk_reg"])
    parser.add_argument("--hold", action="append",
                        default=["test_mode=1", "scan_en=1", "rst_core_n=1", "rst_dac_n=1", "rst_reg_n=1"])
    parser.add_argument("--self-test", metavar="CASE", nargs="?", const=str(ROOT / "tests/cases/scan_skip_flop.txt"),
                        help="break the netlist as CASE says and expect a failure")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("SCAN FAIL: PDK_ROOT is not set")
        return 1
    if shutil.which("verilator") is None:
        print("SCAN FAIL: verilator is not installed")
        return 1
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            print(f"SCAN FAIL: {path} does not exist")
            return 1

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    findings = []
    case = {"expect": []}
    try:
        if args.self_test:
            lefs = [Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
                    Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef"]
            lefs += [Path(os.environ["PDK_ROOT"]) / f"sky130A/libs.ref/sky130_sram_macros/lef/{m}.lef" for m in MACROS]
            good = Netlist(args.netlist, args.top, lefs)
            case = read_case(args.self_test)
            bad_path, change = make_bad_netlist(good, read_chains(args.chains), case, args.self_test, work)
            print(f"self-test {args.self_test}: {change}")
            run(args, bad_path, args.chains, work, findings)
        else:
            run(args, args.netlist, args.chains, work, findings)
    except (CheckError, NetlistError, OSError, ValueError, json.JSONDecodeError,
            subprocess.TimeoutExpired) as error:
        findings.append(f"cannot judge: {error}")
    except KeyError as error:
        findings.append(f"cannot judge: missing key or pin {error}")

    for finding in findings:
        print(f"  {finding}")
    if args.self_test:
        judged = findings and not any(f.startswith("cannot judge") for f in findings)
        missed = [text for text in (case["expect"] if judged else []) if not any(text in f for f in findings)]
        if judged and not missed:
            print("SCAN SELF-TEST PASS: the broken netlist fails")
            return 0
        for text in missed:
            print(f"  expected a finding with '{text}'")
        print("SCAN SELF-TEST FAIL: the broken netlist was not caught")
        return 1
    if findings:
        print(f"SCAN FAIL: {len(findings)} findings")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
