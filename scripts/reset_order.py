#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
TOP = "cfr"
RESET = "rst_core_n"
CLOCK = "clk_core"
FLAG = r"^rst_core_late_n(_reg)?(\$\S*)?$"

# Gated stage flops by register and width
GATED = [
    ("u_capture.write_select", 4),
    ("u_capture.write_row", 9),
    ("u_capture.write_data", 32),
    ("u_cpg_pool.table_write_pending", 1),
    ("u_cpg_pool.table_write_address", 9),
    ("u_cpg_pool.table_write_data", 32),
]

# Port-0 pins that the flag gates, by macro role
GATED_MACROS = [
    ("capture", r"^u_capture\.g_buffer\[\d+\]\.u_sram\.u_macro$", ["csb0"], 4),
    ("table", r"^u_cpg_pool\.g_table\[\d+\]\.u_table\.u_macro$", ["csb0", "web0", "addr0"], 3),
]

# Kept from the mode's constraints for the arrival session
ARRIVAL_COMMANDS = re.compile(r"^(create_clock|set_case_analysis|set_driving_cell|set_timing_derate"
                              r"|set \w+ \[get_lib_cells)\b")


class ReportError(Exception):
    pass


def register_pattern(name):
    return "^" + re.escape(name) + r"(\[\d+\])?(_reg(\[\d+\])?)?(\$\S*)?$"


def tcl_word(text):
    if re.search(r"[{}\\\s]", text) is None and text:
        return text
    if text.count("{") != text.count("}"):
        raise ReportError(f"cannot quote {text!r} for the timing session")
    return "{" + text + "}"


# KIT VIEWS
def kit_files(flow_home, pdk_root, corner):
    platform = Path(flow_home) / "platforms/sky130hd"
    sram = Path(pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    lefs = [platform / "lef/sky130_fd_sc_hd.tlef", platform / "lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [sram / f"lef/{macro}.lef" for macro in MACROS]
    libs = [Path(pdk_root) / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"]
    libs += [sram / f"lib/{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    return lefs, libs


def corner_parasitics(pattern, corners):
    # Each corner is timed on its own extraction (max, nominal or min RC), so a pattern without
    # {corner}, or two corners that resolve to the same content, are refused.
    if len(corners) > 1 and "{corner}" not in pattern:
        raise ReportError(f"--spef {pattern} has no {{corner}} field, so every corner would read one extraction")
    files = {}
    digests = {}
    for corner in corners:
        path = Path(os.path.abspath(pattern.format(corner=corner)))
        if not path.is_file():
            raise ReportError(f"{corner}: {path} does not exist")
        with open(path, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        if digest in digests:
            raise ReportError(f"{corner} and {digests[digest]} would read the same extraction ({path})")
        digests[digest] = corner
        files[corner] = path
    return files


# ARRIVAL CONSTRAINTS
def arrival_constraints(sdc, work):
    # The mode's own constraints bound the reset pin with a maximum delay and take it out of hold
    # timing, so the fall cannot be timed under them. This copy keeps the clocks, the mode's case
    # analysis, the drivers and the derates, and launches the fall at the clk_core edge. It has no
    # clock uncertainty, because both sides of the margin are taken at the same edge.
    if not sdc.is_file():
        raise ReportError(f"{sdc} does not exist")
    commands = []
    pending = ""
    for line in sdc.read_text().splitlines():
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        command, pending = pending.strip(), ""
        if ARRIVAL_COMMANDS.match(command):
            commands.append(command)
    required = {
        f"a clock {CLOCK}": rf"^create_clock .*-name {CLOCK}\b",
        "test_mode held at 0": r"^set_case_analysis 0 \[get_ports test_mode\]",
        "scan_en held at 0": r"^set_case_analysis 0 \[get_ports scan_en\]",
    }
    for what, pattern in required.items():
        if not any(re.search(pattern, command) for command in commands):
            raise ReportError(f"{sdc} has no {what}")
    text = [f"# Reset fall timing, written by scripts/reset_order.py from {sdc}", ""] + commands
    text += ["", f"set_input_delay 0.0 -clock {CLOCK} [get_ports {RESET}]", ""]
    path = work / "arrival.sdc"
    path.write_text("\n".join(text))
    return path


# TIMING SESSION
def run_session(args, corner, spef, arrival_sdc, work, inject=None):
    lefs, libs = kit_files(os.environ["FLOW_HOME"], os.environ["PDK_ROOT"], corner)
    design = Path(args.def_file or args.netlist)
    inputs = [design, arrival_sdc, args.sdc_file, *libs]
    if args.def_file:
        inputs += [spef, *lefs]
    for path in inputs:
        if not path.is_file():
            raise ReportError(f"{corner}: {path} does not exist")
    tag = corner + (".injected" if inject else "")
    out = work / f"{tag}.order"
    paths = work / f"{tag}.paths"
    log = work / f"{tag}.log"
    for path in (out, paths):
        path.unlink(missing_ok=True)
    groups = " ".join(f"{tcl_word(name)} {tcl_word(register_pattern(name))}" for name, _ in GATED)
    macros = " ".join(f"{role} {tcl_word(pattern)} {tcl_word(' '.join(pins))}"
                      for role, pattern, pins, _ in GATED_MACROS)
    env = dict(os.environ)
    env.update({
        "ORDER_LEFS": " ".join(str(path) for path in lefs) if args.def_file else "",
        "ORDER_LIBS": " ".join(str(path) for path in libs),
        "ORDER_DEF": str(design.resolve()) if args.def_file else "",
        "ORDER_NETLIST": "" if args.def_file else str(design.resolve()),
        "ORDER_TOP": TOP,
        "ORDER_SPEF": str(spef) if spef else "",
        "ORDER_ARRIVAL_SDC": str(arrival_sdc.resolve()),
        "ORDER_SDC": str(args.sdc_file.resolve()),
        "ORDER_RESET": RESET,
        "ORDER_FLAG": FLAG,
        "ORDER_GROUPS": groups,
        "ORDER_MACROS": macros,
        "ORDER_OUT": str(out),
        "ORDER_PATHS": str(paths),
        "ORDER_INJECT": str(Path(inject).resolve()) if inject else "",
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/reset_order.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ReportError(f"{corner}: timing session timed out after {args.timeout} s, see {log}")
    if result.returncode != 0:
        raise ReportError(f"{corner}: timing session exit {result.returncode}, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("[ERROR")]
    if errors:
        raise ReportError(f"{corner}: {errors[0]}")
    # A SPEF line that the timer cannot place leaves its net without parasitics.
    unplaced = [line for line in lines if line.startswith("[WARNING") and ".spef" in line.lower()]
    if unplaced:
        raise ReportError(f"{corner}: {len(unplaced)} parasitic warnings, first: {unplaced[0]}")

    data = parse_order(out, corner)
    if data["spef"] != (str(spef) if spef else "none"):
        raise ReportError(f"{corner}: the session read parasitics {data['spef']}, not {spef}")
    data["paths"] = paths
    return data


def timing(word):
    return None if word == "none" else float(word)


def bare_nets(corner, word, where):
    if int(word) != 0:
        raise ReportError(f"{corner}: {word} nets without parasitics on {where}")


def parse_order(path, corner):
    if not path.is_file():
        raise ReportError(f"{corner}: no order file written")
    data = {"spef": None, "injected": None, "flag": None, "gated": {}, "disturbed": [], "cleared": [],
            "macros": {}, "gates": []}
    count = None
    lines = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "SPEF" and len(words) == 2:
                data["spef"] = words[1]
            elif words[0] == "INJECTED" and len(words) >= 2:
                data["injected"] = " ".join(words[1:])
            elif words[0] == "NOFLAG" and len(words) == 1:
                raise ReportError(f"{corner}: no register matches the late reset flag {FLAG}")
            elif words[0] == "FLAGTWICE" and len(words) == 3:
                raise ReportError(f"{corner}: two registers match the late reset flag ({words[1]}, {words[2]})")
            elif words[0] == "FLAG" and len(words) == 5 and words[4] == "nopath":
                raise ReportError(f"{corner}: no path from the {RESET} fall to the flag {words[1]}")
            elif words[0] == "FLAG" and len(words) == 9:
                data["flag"] = {"name": words[1], "cell": words[2], "clock": timing(words[3]), "pin": words[4],
                                "arrival": float(words[5]), "setup": float(words[6]), "slack": float(words[7])}
                bare_nets(corner, words[8], f"the flag's path to {words[4]}")
                lines += 1
            elif words[0] == "GATED" and len(words) == 5:
                data["gated"][words[2]] = {"group": words[1], "cell": words[3], "clock": timing(words[4])}
                lines += 1
            elif words[0] == "CLEARED" and len(words) == 3:
                data["cleared"].append((words[1], words[2]))
                lines += 1
            elif words[0] == "DISTURBED" and len(words) == 10:
                bare_nets(corner, words[9], f"the path to {words[2]}")
                data["disturbed"].append({"flop": words[1], "pin": words[2], "arrival": float(words[3]),
                                          "hold": float(words[4]), "cleared": words[5], "through": int(words[6]),
                                          "shared": float(words[7]) + float(words[8])})
                lines += 1
            elif words[0] == "MACRO" and len(words) == 4:
                data["macros"][words[2]] = {"role": words[1], "cell": words[3]}
                lines += 1
            elif words[0] == "GATE" and len(words) == 5 and words[4] == "nopath":
                data["gates"].append({"macro": words[1], "pin": words[2], "logic": words[3], "slack": None})
                lines += 1
            elif words[0] == "GATE" and len(words) == 8:
                bare_nets(corner, words[7], f"the flag's path to {words[1]}/{words[2]}")
                data["gates"].append({"macro": words[1], "pin": words[2], "logic": words[3], "slack": float(words[4]),
                                      "setup": float(words[5]), "arrival": float(words[6])})
                lines += 1
            elif words[0] == "END" and len(words) == 2:
                count = int(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
    if count is None:
        raise ReportError(f"{path}: no END line, the session stopped early")
    if count != lines:
        raise ReportError(f"{path}: {count} lines announced, {lines} read")
    if data["flag"] is None:
        raise ReportError(f"{path}: no flag line")
    if data["flag"]["clock"] is None:
        raise ReportError(f"{corner}: the flag {data['flag']['name']} has no {CLOCK} arrival")
    for name, flop in data["gated"].items():
        if flop["clock"] is None:
            raise ReportError(f"{corner}: gated flop {name} has no {CLOCK} arrival")
    return data


# JUDGEMENT
def judge(corner, data):
    findings = []
    notes = []
    flag = data["flag"]

    # Gated groups and macros
    for name, width in GATED:
        count = sum(1 for flop in data["gated"].values() if flop["group"] == name)
        if count == 0:
            raise ReportError(f"{corner}: no flop of {name} found")
        if count != width:
            notes.append(f"{corner}: {name} has {count} flops, {width} bits in the RTL")
    for role, _, pins, expected in GATED_MACROS:
        found = [macro for macro, entry in data["macros"].items() if entry["role"] == role]
        if len(found) != expected:
            raise ReportError(f"{corner}: {len(found)} {role} macros found, {expected} expected")
        for macro in found:
            seen = {re.sub(r"\[.*", "", gate["pin"]) for gate in data["gates"] if gate["macro"] == macro}
            if seen != set(pins):
                raise ReportError(f"{corner}: {macro} shows port-0 pins {sorted(seen)}, not {pins}")

    # Ordering margin
    if not data["disturbed"]:
        raise ReportError(f"{corner}: no path from the {RESET} fall to any gated stage flop")
    flag_term = flag["arrival"] - flag["clock"] + flag["setup"]
    terms = []
    for entry in data["disturbed"]:
        if entry["flop"] not in data["gated"]:
            raise ReportError(f"{corner}: path to {entry['pin']} of a flop that was not listed")
        clock = data["gated"][entry["flop"]]["clock"]
        terms.append((entry["arrival"] - clock - entry["hold"], entry, clock))
    terms.sort(key=lambda term: term[0])
    worst_term, worst, worst_clock = terms[0]
    margin = worst_term - flag_term
    closest = [(term - flag_term, entry) for term, entry, _ in terms]
    short = len({entry["flop"] for term, entry in closest if term < 0})
    credited = min(term + entry["shared"] for term, entry, _ in terms) - flag_term
    for flop, pin in data["cleared"]:
        findings.append(f"{corner}: gated flop {flop} is cleared through {pin}")
    if margin < 0:
        findings.append(f"{corner}: ordering margin {margin:.3f} ns, {worst['pin']} changes through "
                        f"{worst['cleared']} before the flag {flag['name']} has taken the fall "
                        f"({short} gated flops short)")

    # Flag to port-0 pins
    judged = [gate for gate in data["gates"] if gate["slack"] is not None]
    for gate in data["gates"]:
        if gate["slack"] is None:
            findings.append(f"{corner}: no path from the flag to {gate['macro']}/{gate['pin']}"
                            f"{' (held at ' + gate['logic'] + ')' if gate['logic'] != 'X' else ''}")
    worst_gate = min(judged, key=lambda gate: gate["slack"], default=None)
    if worst_gate is None:
        raise ReportError(f"{corner}: no path from the flag to any port-0 pin")
    for gate in judged:
        if gate["slack"] < 0:
            findings.append(f"{corner}: flag to {gate['macro']}/{gate['pin']} setup slack {gate['slack']:.3f} ns")

    disturbed_flops = {entry["flop"] for entry in data["disturbed"]}
    return {
        "margin": margin, "credited": credited, "flag_term": flag_term, "worst": worst, "worst_clock": worst_clock,
        "worst_gate": worst_gate, "disturbed": len(disturbed_flops), "gated": len(data["gated"]), "closest": closest,
        "findings": findings, "notes": notes,
    }


def report(args, results, spefs):
    design = args.def_file or args.netlist
    lines = [f"Late reset flag ordering in mode func, {RESET} fall launched at a {CLOCK} edge. Margin is the "
             f"earliest change at a gated stage flop less its latest clock and hold, less the flag's latest "
             f"arrival, earliest clock and setup. Credited is the margin with the late less early timing of "
             f"the reset and clock tree cells that the two paths share given back, shown but not judged. "
             f"Times in ns.", ""]

    # Flag and margin by corner
    lines.append(f"{'corner':13} {'flag D':>7} {'flag clk':>8} {'setup':>6} {'gated D':>7} {'gated clk':>9} "
                 f"{'hold':>6} {'margin':>7} {'credited':>8} {'flops':>7}  earliest disturbed pin, through cleared flop")
    for corner, (data, verdict) in results.items():
        flag = data["flag"]
        worst = verdict["worst"]
        lines.append(f"{corner:13} {flag['arrival']:7.3f} {flag['clock']:8.3f} {flag['setup']:6.3f} "
                     f"{worst['arrival']:7.3f} {verdict['worst_clock']:9.3f} {worst['hold']:6.3f} "
                     f"{verdict['margin']:7.3f} {verdict['credited']:8.3f} {verdict['disturbed']:3}/{verdict['gated']:<3}  "
                     f"{worst['pin']}, {worst['cleared']}")
    lines.append("")

    # Flag to port-0 pins
    lines.append(f"{'corner':13} {'pins':>5} {'worst slack':>11} {'setup':>6}  worst pin")
    for corner, (data, verdict) in results.items():
        gate = verdict["worst_gate"]
        lines.append(f"{corner:13} {len(data['gates']):5} {gate['slack']:11.3f} {gate['setup']:6.3f}  "
                     f"{gate['macro']}/{gate['pin']}")
    lines.append("")

    # Closest gated pins
    for corner, (data, verdict) in results.items():
        lines.append(f"closest {args.top} gated pins at {corner}:")
        lines.append(f"  {'margin':>7} {'arrival':>7} {'hold':>6}  pin, through cleared flop")
        for margin, entry in verdict["closest"][:args.top]:
            lines.append(f"  {margin:7.3f} {entry['arrival']:7.3f} {entry['hold']:6.3f}  {entry['pin']}, {entry['cleared']}")
        lines.append("")

    for corner, (data, verdict) in results.items():
        lines.append(f"flag {data['flag']['name']} ({data['flag']['cell']}) at {corner}, paths in {data['paths']}")
    lines.append(f"design {design}")
    lines.append(f"constraints {args.sdc_file}")
    for corner in results:
        lines.append(f"parasitics {corner}: {spefs.get(corner) or 'none, netlist only'}")
    return lines


def self_test(args, work, arrival_sdc):
    # The first corner is run as built and with the flag's D net made slow. The check passes only
    # when the slow flag fails the margin, the rest of the check being unchanged.
    corner = args.corners.split(",")[0]
    try:
        spef = corner_parasitics(args.spef, [corner])[corner] if args.def_file else None
        built = run_session(args, corner, spef, arrival_sdc, work)
        injected = run_session(args, corner, spef, arrival_sdc, work, args.self_test)
        if injected["injected"] is None:
            raise ReportError("the injection named no net")
        built_verdict = judge(corner, built)
        injected_verdict = judge(corner, injected)
    except ReportError as error:
        print(f"  cannot judge: {error}")
        print("RESET ORDER SELF-TEST FAIL: the slow flag was not judged")
        return 2
    shift = injected["flag"]["arrival"] - built["flag"]["arrival"]
    print(f"{corner} {injected['injected']}: flag D {built['flag']['arrival']:.3f} ns as built, "
          f"{injected['flag']['arrival']:.3f} ns injected; margin {built_verdict['margin']:.3f} ns as built, "
          f"{injected_verdict['margin']:.3f} ns injected")
    others = [finding for finding in injected_verdict["findings"] if "ordering margin" not in finding]
    caught = any("ordering margin" in finding for finding in injected_verdict["findings"])
    if caught and shift > 1.0 and others == [finding for finding in built_verdict["findings"]
                                             if "ordering margin" not in finding]:
        print("RESET ORDER SELF-TEST PASS: the slow flag fails the ordering margin")
        return 0
    print("RESET ORDER SELF-TEST FAIL: the slow flag was not caught on its own")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Order of the late reset flag against the gated stage flops.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--def", dest="def_file", help="routed layout, timed with --spef")
    design.add_argument("--netlist", help="synthesized netlist without parasitics, for development only")
    parser.add_argument("--spef", default=str(ROOT / "build/parasitics/cfr_{corner}.spef"),
                        help="one extraction per corner, named by {corner}")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/cfr_{mode}.sdc"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--sta", required=True, help="timer that runs scripts/reset_order.tcl")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--top", type=int, default=5, help="closest gated pins listed per corner")
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset_order"))
    parser.add_argument("--self-test", nargs="?", const=str(ROOT / "tests/cases/reset_order_late_flag.tcl"),
                        metavar="TCL", help="slow the flag's D net and expect a failure")
    args = parser.parse_args()
    args.sdc_file = Path(args.sdc.format(mode="func"))

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            print(f"RESET ORDER FAIL: {variable} is not set, not judged")
            return 2
    if shutil.which(args.sta) is None:
        print(f"RESET ORDER FAIL: {args.sta} is not installed, not judged")
        return 2

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    try:
        arrival_sdc = arrival_constraints(args.sdc_file, work)
        if args.self_test:
            return self_test(args, work, arrival_sdc)
        spefs = corner_parasitics(args.spef, corners) if args.def_file else {corner: None for corner in corners}
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
            futures = {corner: pool.submit(run_session, args, corner, spefs[corner], arrival_sdc, work)
                       for corner in corners}
            sessions = {corner: future.result() for corner, future in futures.items()}
        results = {corner: (data, judge(corner, data)) for corner, data in sessions.items()}
    except (ReportError, OSError) as error:
        print(f"  cannot judge: {error}")
        print("RESET ORDER FAIL: not judged")
        return 2

    lines = report(args, results, spefs)
    findings = [finding for _, verdict in results.values() for finding in verdict["findings"]]
    notes = [note for _, verdict in results.values() for note in verdict["notes"]]
    lines += [f"  note: {note}" for note in notes]
    lines += [f"  {finding}" for finding in findings[:40]]
    if len(findings) > 40:
        lines.append(f"  {len(findings) - 40} more findings")
    if args.netlist:
        lines.append("  netlist without parasitics: a development run, not a judgement of a layout")
    (work / "reset_order.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if findings:
        print(f"RESET ORDER FAIL: {len(findings)} findings")
        return 1
    print("RESET ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
