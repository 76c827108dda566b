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

from spare_list import read_used_spares

ROOT = Path(__file__).resolve().parents[1]
LAYOUT = ROOT / "build/layout/results/sky130hd/cfr/base"
PARASITICS = ROOT / "build/parasitics"
MODES = ["func", "scan_shift", "scan_capture"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
MAX_SKEW_NS = 0.6
MAX_INSERTION_NS = {"clk_core": 3.5, "clk_reg": 3.5, "clk_dac": 3.0}
TIE = re.compile(r"__conb_\d+$")


class ReportError(Exception):
    pass


def kit_files(flow_home, pdk_root):
    platform = Path(flow_home) / "platforms/sky130hd"
    lefs = [platform / "lef/sky130_fd_sc_hd.tlef", platform / "lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [Path(pdk_root) / f"sky130A/libs.ref/sky130_sram_macros/lef/{macro}.lef" for macro in MACROS]
    macro_libs = [Path(pdk_root) / f"sky130A/libs.ref/sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib"
                  for macro in MACROS]
    return lefs, macro_libs


def corner_parasitics(pattern, corners):
    # Each corner is timed on its own extraction (max, nominal or min RC), so a pattern without
    # {corner}, or two corners that resolve to the same content, are refused.
    if pattern == "none":
        return {corner: None for corner in corners}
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


def run_session(args, mode, corner, spef, lefs, macro_libs, work, inject=None):
    cell_lib = Path(os.environ["PDK_ROOT"]) / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
    sdc = Path(args.sdc.format(mode=mode))
    for path in [cell_lib, sdc, Path(args.def_file), *lefs, *macro_libs] + ([spef] if spef else []):
        if not path.is_file():
            raise ReportError(f"{mode} {corner}: {path} does not exist")
    tag = f"{mode}.{corner}" + (".injected" if inject else "")
    out = work / f"{tag}.sinks"
    log = work / f"{tag}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "CLOCK_LEFS": " ".join(str(path) for path in lefs),
        "CLOCK_LIBS": " ".join(str(path) for path in [cell_lib, *macro_libs]),
        "CLOCK_DEF": str(Path(args.def_file).resolve()),
        "CLOCK_SDC": str(sdc.resolve()),
        "CLOCK_SPEF": str(spef) if spef else "",
        "CLOCK_RC": str(Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/setRC.tcl"),
        "CLOCK_OUT": str(out),
        "CLOCK_INJECT": str(Path(inject).resolve()) if inject else "",
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/clock_report.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ReportError(f"{mode} {corner}: timing session timed out, see {log}")
    if result.returncode != 0:
        raise ReportError(f"{mode} {corner}: timing session exit {result.returncode}, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("[ERROR")]
    if errors:
        raise ReportError(f"{mode} {corner}: {errors[0]}")
    # A SPEF line that the timer cannot place leaves its net without parasitics.
    unplaced = [line for line in lines if line.startswith("[WARNING") and ".spef" in line.lower()]
    if unplaced:
        raise ReportError(f"{mode} {corner}: {len(unplaced)} parasitic warnings, first: {unplaced[0]}")
    clocks, sinks, unclocked, used, spares = parse_sinks(out, mode, corner)
    expected = str(spef) if spef else "none"
    if used != expected:
        raise ReportError(f"{mode} {corner}: the session read parasitics {used}, not {expected}")
    return clocks, sinks, unclocked, spares


def parse_sinks(path, mode, corner):
    if not path.is_file():
        raise ReportError(f"{mode} {corner}: no sink file written")
    clocks = {}
    sinks = []
    unclocked = []
    count = None
    used = None
    spare_inputs = []
    spare_count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "SPEF" and len(words) == 2:
                used = words[1]
            elif words[0] == "CLOCK" and len(words) == 4:
                clocks[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "SINK" and len(words) == 8:
                arrivals = [None if value == "none" else float(value) for value in words[4:8]]
                sinks.append((words[1].split(","), words[2], words[3], arrivals))
            elif words[0] == "UNCLOCKED" and len(words) == 3:
                unclocked.append(words[1])
            elif words[0] == "SPARE" and len(words) == 4:
                spare_inputs.append((words[1], words[2], words[3]))
            elif words[0] == "SPARES" and len(words) == 3:
                spare_count = (int(words[1]), int(words[2]))
            elif words[0] == "END" and len(words) == 2:
                count = int(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
    if count is None:
        raise ReportError(f"{path}: no END line, the session stopped early")
    if count == 0 or count != len(sinks) + len(unclocked):
        raise ReportError(f"{path}: {count} sinks announced, {len(sinks) + len(unclocked)} read")
    if used is None:
        raise ReportError(f"{path}: no SPEF line, the parasitics read are unknown")
    if spare_count is None or spare_count[1] != len(spare_inputs):
        raise ReportError(f"{path}: spare inputs announced {spare_count}, {len(spare_inputs)} read")
    return clocks, sinks, unclocked, used, {"cells": spare_count[0], "inputs": spare_inputs}


def untied_spares(spares, used=None):
    # A spare input passes only when a tie cell drives its net. An input of a spare that a metal
    # change lists as used passes only when something other than a tie cell drives it.
    findings = []
    listed = set()
    for pin, driver, master in spares["inputs"]:
        cell = pin.rsplit("/", 1)[0]
        if used is not None and cell in used:
            listed.add(cell)
            if driver in ("none", "undriven"):
                findings.append(f"spare input {pin} is listed as used but is on "
                                f"{'no net' if driver == 'none' else 'an undriven net'}")
            elif TIE.search(master):
                findings.append(f"spare input {pin} is listed as used but is driven by {driver} ({master}), a tie cell")
            continue
        if driver in ("none", "undriven"):
            findings.append(f"spare input {pin} is on {'no net' if driver == 'none' else 'an undriven net'}")
        elif not TIE.search(master):
            findings.append(f"spare input {pin} is driven by {driver} ({master}), not by a tie cell")
    if used is not None:
        findings += [f"listed spare {name} has no input in the layout" for name in sorted(set(used) - listed)]
    return findings


def insertion(rise, fall, rise_edge):
    # Latency of the source's rising edge at the pin. Behind an odd number of inverters that edge
    # arrives as a fall, and the rise at the pin then belongs to the source's falling edge half a period
    # later, so the earlier of the two transitions is taken.
    values = [value - rise_edge for value in (rise, fall) if value is not None]
    values = [value for value in values if value >= 0]
    return min(values) if values else None


def summarize(mode, corner, clocks, sinks, unclocked, max_skew, max_insertion):
    rows = []
    findings = [f"{mode} {corner}: {pin} has no clock" for pin in unclocked[:10]]
    if len(unclocked) > 10:
        findings.append(f"{mode} {corner}: {len(unclocked) - 10} more sinks without a clock")
    per_clock = {}
    for names, pin, master, arrivals in sinks:
        if len(names) != 1:
            findings.append(f"{mode} {corner}: {pin} is reached by {len(names)} clocks ({','.join(names)})")
            continue
        name = names[0]
        if name not in clocks:
            raise ReportError(f"{mode} {corner}: {pin} names an unknown clock {name}")
        rise_edge = clocks[name][1]
        late = insertion(arrivals[0], arrivals[1], rise_edge)
        early = insertion(arrivals[2], arrivals[3], rise_edge)
        if late is None or early is None:
            findings.append(f"{mode} {corner}: {pin} has no arrival for {name}")
            continue
        per_clock.setdefault(name, []).append((late, pin, early))
    for name in sorted(clocks):
        if name not in per_clock:
            findings.append(f"{mode} {corner}: clock {name} reaches no sink")
            continue
        values = sorted(per_clock[name])
        earliest, latest = values[0], values[-1]
        skew = latest[0] - earliest[0]
        ocv_skew = latest[0] - min(value[2] for value in values)
        limit = max_insertion.get(name)
        verdict = "pass"
        if skew > max_skew:
            verdict = "FAIL"
            findings.append(f"{mode} {corner} {name}: skew {skew:.3f} ns over {max_skew} ns "
                            f"(earliest {earliest[1]}, latest {latest[1]})")
        if limit is None:
            verdict = "FAIL"
            findings.append(f"{mode} {corner} {name}: no insertion limit for this clock")
        elif latest[0] > limit:
            verdict = "FAIL"
            findings.append(f"{mode} {corner} {name}: insertion {latest[0]:.3f} ns over {limit} ns at {latest[1]}")
        rows.append((mode, corner, name, len(values), earliest[0], latest[0], skew, latest[0], verdict, ocv_skew))
    return rows, findings


def self_test(args, lefs, macro_libs, work, max_skew, max_insertion):
    # The first mode and corner are run as they are and with one clk_core leaf slowed. The check passes
    # only when the slowed run fails on clk_core and its skew has grown.
    mode = args.modes.split(",")[0]
    corner = args.corners.split(",")[0]
    results = {}
    try:
        spef = corner_parasitics(args.spef, [corner])[corner]
        for label, inject in (("as built", None), ("slowed", args.self_test)):
            clocks, sinks, unclocked, _ = run_session(args, mode, corner, spef, lefs, macro_libs, work, inject)
            rows, findings = summarize(mode, corner, clocks, sinks, unclocked, max_skew, max_insertion)
            core = [row for row in rows if row[2] == "clk_core"]
            if not core:
                raise ReportError(f"{label}: no clk_core row")
            results[label] = core[0]
            print(f"{label:8} clk_core skew {core[0][6]:.3f} ns, insertion {core[0][7]:.3f} ns, {core[0][8]}")
    except ReportError as error:
        print(f"  cannot judge: {error}")
        print("CLOCK SELF-TEST FAIL: the slowed leaf was not judged")
        return 1
    if results["slowed"][8] == "FAIL" and results["slowed"][6] > results["as built"][6] + 0.3:
        print("CLOCK SELF-TEST PASS: the slowed leaf fails")
        return 0
    print("CLOCK SELF-TEST FAIL: the slowed leaf was not caught")
    return 1


def spare_self_test(args, lefs, macro_libs, work, max_skew, max_insertion):
    # The first mode and corner are run as they are and with a spare group added whose inputs are
    # tied but for the ones that the injected script names. The check passes only when exactly those
    # inputs are reported and no spare flop is reported as an unclocked sink.
    mode = args.modes.split(",")[0]
    corner = args.corners.split(",")[0]
    try:
        spef = corner_parasitics(args.spef, [corner])[corner]
        results = {}
        for label, inject in (("as built", None), ("untied", args.spare_self_test)):
            clocks, sinks, unclocked, spares = run_session(args, mode, corner, spef, lefs, macro_libs, work, inject)
            _, findings = summarize(mode, corner, clocks, sinks, unclocked, max_skew, max_insertion)
            results[label] = (spares, untied_spares(spares), [f for f in findings if "spare_" in f])
            print(f"{label:8} {spares['cells']} spare cells, {len(spares['inputs'])} inputs, "
                  f"{len(results[label][1])} untied")
    except ReportError as error:
        print(f"  cannot judge: {error}")
        print("CLOCK SPARE SELF-TEST FAIL: the untied spare was not judged")
        return 1
    log = work / f"{mode}.{corner}.injected.log"
    expected = sorted(line.split()[-1] for line in log.read_text(errors="replace").splitlines()
                      if line.startswith("untied spare input "))
    reported = sorted(finding.split()[2] for finding in results["untied"][1])
    for finding in results["untied"][1] + results["untied"][2]:
        print(f"  {finding}")
    if expected and reported == expected and not results["as built"][1] and not results["untied"][2]:
        print(f"CLOCK SPARE SELF-TEST PASS: {', '.join(expected)} reported, the tied inputs and spare clocks not")
        return 0
    print(f"CLOCK SPARE SELF-TEST FAIL: expected {expected}, reported {reported}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay per mode, corner and clock.")
    parser.add_argument("--def", dest="def_file", default=str(LAYOUT / "6_final.def"))
    parser.add_argument("--spef", default=str(PARASITICS / "cfr_{corner}.spef"),
                        help="one extraction per corner, named by {corner}; none estimates the wires from the "
                             "placement")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/cfr_{mode}.sdc"))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "openroad"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default=str(ROOT / "build/checks/clock"))
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_NS)
    parser.add_argument("--max-insertion", action="append", default=[], metavar="CLOCK=NS",
                        help="tighten one clock's insertion limit")
    parser.add_argument("--self-test", nargs="?", const=str(ROOT / "tests/cases/clock_slow_leaf.tcl"),
                        metavar="TCL", help="inject a slow clock leaf and expect a failure")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="a metal change's list of used spares, whose inputs must be off the tie cells")
    parser.add_argument("--spare-self-test", nargs="?", const=str(ROOT / "tests/cases/clock_spare_untied.tcl"),
                        metavar="TCL", help="add a spare group with an untied input and expect it reported")
    args = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            print(f"CLOCK FAIL: {variable} is not set")
            return 1
    if shutil.which(args.sta) is None:
        print(f"CLOCK FAIL: {args.sta} is not installed")
        return 1

    max_insertion = dict(MAX_INSERTION_NS)
    for item in args.max_insertion:
        name, _, value = item.partition("=")
        max_insertion[name] = min(float(value), max_insertion.get(name, float("inf")))
    max_skew = min(args.max_skew, MAX_SKEW_NS)

    used = None
    if args.used_spares:
        try:
            used = {name for _, name, _ in read_used_spares(args.used_spares)["spares"]}
        except (OSError, ValueError) as error:
            print(f"  cannot judge: {error}")
            print("CLOCK FAIL: the list of used spares cannot be read")
            return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lefs, macro_libs = kit_files(os.environ["FLOW_HOME"], os.environ["PDK_ROOT"])
    if args.self_test:
        return self_test(args, lefs, macro_libs, work, max_skew, max_insertion)
    if args.spare_self_test:
        return spare_self_test(args, lefs, macro_libs, work, max_skew, max_insertion)
    corners = args.corners.split(",")
    try:
        spefs = corner_parasitics(args.spef, corners)
    except ReportError as error:
        print(f"  cannot judge: {error}")
        print("CLOCK FAIL: no parasitics for every corner")
        return 1
    sessions = [(mode, corner) for mode in args.modes.split(",") for corner in corners]
    rows = []
    findings = []
    spare_results = {}
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = {session: pool.submit(run_session, args, *session, spefs[session[1]], lefs, macro_libs, work)
                   for session in sessions}
        for (mode, corner), future in futures.items():
            try:
                clocks, sinks, unclocked, spares = future.result()
            except ReportError as error:
                findings.append(f"cannot judge: {error}")
                rows.append((mode, corner, "-", 0, None, None, None, None, "ERROR", None))
                continue
            session_rows, session_findings = summarize(mode, corner, clocks, sinks, unclocked,
                                                       max_skew, max_insertion)
            rows.extend(session_rows)
            findings.extend(session_findings)
            spare_results[(mode, corner)] = spares

    # Every session reads the same layout, so the spare inputs must agree; they are judged once.
    spare_lines = []
    if spare_results:
        first = next(iter(spare_results.values()))
        if any(spares != first for spares in spare_results.values()):
            findings.append("cannot judge: the sessions disagree on the spare cells' inputs")
        elif used is not None:
            untied = untied_spares(first, used)
            used_inputs = sum(1 for pin, _, _ in first["inputs"] if pin.rsplit("/", 1)[0] in used)
            spare_lines.append(f"spares: {first['cells']} cells, {len(first['inputs'])} inputs, "
                               f"{used_inputs} of them on the {len(used)} spares listed as used in "
                               f"{args.used_spares}, {len(untied)} findings; spare flops are no sinks")
            findings.extend(untied[:10])
            if len(untied) > 10:
                findings.append(f"{len(untied) - 10} more spare findings")
        elif first["cells"]:
            untied = untied_spares(first)
            spare_lines.append(f"spares: {first['cells']} cells, {len(first['inputs'])} inputs, "
                               f"{len(first['inputs']) - len(untied)} held by a tie cell; spare flops are no sinks")
            findings.extend(untied[:10])
            if len(untied) > 10:
                findings.append(f"{len(untied) - 10} more spare inputs not held by a tie cell")

    def spef_name(corner):
        return spefs[corner].name if spefs[corner] else "estimated"

    lines = [f"{'mode':13} {'corner':13} {'clock':9} {'sinks':>6} {'min ns':>7} {'max ns':>7} "
             f"{'skew ns':>7} {'insert ns':>9}  {'verdict':7} {'OCV skew':>8}  spef"]
    for mode, corner, clock, count, earliest, latest, skew, insert, verdict, ocv_skew in rows:
        def number(value):
            return "-" if value is None else f"{value:.3f}"
        lines.append(f"{mode:13} {corner:13} {clock:9} {count:6} {number(earliest):>7} {number(latest):>7} "
                     f"{number(skew):>7} {number(insert):>9}  {verdict:7} {number(ocv_skew):>8}  "
                     f"{spef_name(corner)}")
    lines.append("Arrivals are late (max) rise arrivals with the mode's derates. OCV skew, the latest late arrival "
                 "less the earliest early one, is shown for information and not judged.")
    lines.append(f"design {args.def_file}")
    for corner in corners:
        lines.append(f"parasitics {corner}: " + (str(spefs[corner]) if spefs[corner] else
                                                 "estimated from the placement"))
    lines.append(f"limits: skew {max_skew} ns, insertion "
                 + ", ".join(f"{name} {value} ns" for name, value in sorted(max_insertion.items())))
    lines += spare_lines
    lines += [f"  {finding}" for finding in findings]
    (work / "clock_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if findings:
        print(f"CLOCK FAIL: {len(findings)} findings")
        return 1
    print("CLOCK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
