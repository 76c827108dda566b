#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_floorplan import read_def
from spare_list import read_used_spares

ROOT = Path(__file__).resolve().parents[1]
MODES = ["func", "scan_shift", "scan_capture"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
CHANNEL_Y = (1905.0, 1988.0)


class ReportError(Exception):
    pass


# WIRES
# Length of a routed net by layer, in total and inside the channel box. A path's points are in DEF
# units, and a star repeats the previous coordinate.
def wire_lengths(design, box):
    units = design["units"]
    lengths = {}
    for net, layer, points in design["wires"]:
        total, inside = lengths.setdefault(net, {}).setdefault(layer, [0.0, 0.0])
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px) / units
            ny = y if py == "*" else int(py) / units
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
                inside += clipped(x, y, nx, ny, box)
            x, y = nx, ny
        lengths[net][layer] = [total, inside]
    return lengths


def clipped(x0, y0, x1, y1, box):
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    raise ReportError(f"diagonal wire from ({x0}, {y0}) to ({x1}, {y1})")


def routes(design):
    found = {}
    for net, layer, points in design["wires"]:
        found.setdefault(net, []).append((layer, tuple(points)))
    return {net: sorted(pieces) for net, pieces in found.items()}


# TIMING SESSIONS
def kit_files():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd"
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    lefs = [platform / "lef/sky130_fd_sc_hd.tlef", platform / "lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [kit / f"sky130_sram_macros/lef/{macro}.lef" for macro in MACROS]
    macro_libs = [kit / f"sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    return lefs, macro_libs


def corner_parasitics(pattern, corners):
    # Each corner reads its own extraction, so two corners with one file are refused.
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


def run_session(args, label, def_file, spef, mode, corner, spares, mux_pin, lefs, macro_libs, work):
    cell_lib = Path(os.environ["PDK_ROOT"]) / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
    sdc = Path(args.sdc.format(mode=mode))
    for path in [cell_lib, sdc, Path(def_file), spef, *lefs, *macro_libs]:
        if not path.is_file():
            raise ReportError(f"{label} {mode} {corner}: {path} does not exist")
    tag = f"{label}.{mode}.{corner}"
    out = work / f"{tag}.txt"
    log = work / f"{tag}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "TRIAL_LEFS": " ".join(str(path) for path in lefs),
        "TRIAL_LIBS": " ".join(str(path) for path in [cell_lib, *macro_libs]),
        "TRIAL_DEF": str(Path(def_file).resolve()),
        "TRIAL_SDC": str(sdc.resolve()),
        "TRIAL_SPEF": str(spef),
        "TRIAL_RC": str(Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/setRC.tcl"),
        "TRIAL_OUT": str(out),
        "TRIAL_BIT": args.bit,
        "TRIAL_SPARES": " ".join(spares),
        "TRIAL_MUX_PIN": mux_pin or "",
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts/metal_trial_report.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ReportError(f"{label} {mode} {corner}: timing session timed out, see {log}")
    if result.returncode != 0:
        raise ReportError(f"{label} {mode} {corner}: timing session exit {result.returncode}, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("[ERROR")]
    if errors:
        raise ReportError(f"{label} {mode} {corner}: {errors[0]}")
    unplaced = [line for line in lines if line.startswith("[WARNING") and ".spef" in line.lower()]
    if unplaced:
        raise ReportError(f"{label} {mode} {corner}: {len(unplaced)} parasitic warnings, first: {unplaced[0]}")
    return parse_session(out, f"{label} {mode} {corner}", str(spef))


def parse_session(path, label, expected_spef):
    if not path.is_file():
        raise ReportError(f"{label}: no result written")
    result = {"spares": [], "paths": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "SPEF" and len(words) == 2:
                result["spef"] = words[1]
            elif words[0] in ("REGISTER", "MUX") and len(words) == 4:
                result[words[0].lower()] = (words[1], float(words[2]), float(words[3]))
            elif words[0] == "SPARE" and len(words) == 4:
                result["spares"].append((words[1], float(words[2]), float(words[3])))
            elif words[0] == "PATH" and len(words) == 5:
                slack = None if words[2] == "none" else float(words[2])
                result["paths"][words[1]] = (slack, words[3], words[4])
            elif words[0] == "END" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
    if not ended:
        raise ReportError(f"{label}: no END line, the session stopped early")
    if result.get("spef") != expected_spef:
        raise ReportError(f"{label}: the session read parasitics {result.get('spef')}, not {expected_spef}")
    for key in ("register", "mux"):
        if key not in result:
            raise ReportError(f"{label}: no {key} line")
    for delay in ("max", "min"):
        if result["paths"].get(delay, (None,))[0] is None:
            raise ReportError(f"{label}: no {'setup' if delay == 'max' else 'hold'} path through the pins")
    return result


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Spares, wires and slack of a metal trial that routes a bit "
                                     "through spare gates.")
    parser.add_argument("--trial", required=True, help="the trial's list of used spares")
    parser.add_argument("--def", dest="def_file", required=True, help="the trial's routed DEF")
    parser.add_argument("--spef", required=True, help="the trial's extraction per corner, named by {corner}")
    parser.add_argument("--start-def", required=True, help="the routed DEF that the trial started from")
    parser.add_argument("--start-spef", help="the start's extraction per corner, to time the path before the trial")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/cfr_{mode}.sdc"))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--channel", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help=f"channel box in um (default: the die's width, y {CHANNEL_Y[0]:g} to {CHANNEL_Y[1]:g})")
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "openroad"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default=str(ROOT / "build/checks_r16_metal/metal_trial"))
    args = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            print(f"METAL TRIAL REPORT FAIL: {variable} is not set")
            return 1
    if shutil.which(args.sta) is None:
        print(f"METAL TRIAL REPORT FAIL: {args.sta} is not installed")
        return 1
    try:
        trial = read_used_spares(args.trial)
    except (OSError, ValueError) as error:
        print(f"METAL TRIAL REPORT FAIL: {error}")
        return 1
    args.bit = trial["bit"]
    inverters = [name for _, name, net in trial["spares"] if net is None]
    if args.bit is None or not inverters:
        print(f"METAL TRIAL REPORT FAIL: {args.trial} names no bit or no spare in the path")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    findings = []

    # WIRES OF THE TOUCHED NETS
    # Every net whose routing differs from the start's is a touched net.
    for path in (args.def_file, args.start_def):
        if not Path(path).is_file():
            print(f"METAL TRIAL REPORT FAIL: {path} does not exist")
            return 1
    design = read_def(args.def_file)
    start = read_def(args.start_def)
    die = design["die"]
    box = args.channel or [die[0], CHANNEL_Y[0], die[2], CHANNEL_Y[1]]
    trial_routes = routes(design)
    start_routes = routes(start)
    touched = sorted(net for net in set(trial_routes) | set(start_routes)
                     if trial_routes.get(net) != start_routes.get(net))
    trial_lengths = wire_lengths(design, box)
    start_lengths = wire_lengths(start, box)
    layers = sorted({layer for net in touched for lengths in (trial_lengths, start_lengths)
                     for layer in lengths.get(net, {})})
    lines.append(f"touched nets: {len(touched)} of {len(trial_routes)} routed nets differ from the start")
    lines.append(f"channel box: ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um")
    lines.append(f"{'net':48} {'layer':5} {'start um':>9} {'trial um':>9} {'added um':>9} "
                 f"{'start in ch':>11} {'trial in ch':>11} {'added in ch':>11}")
    totals = {}
    for net in touched:
        for layer in layers:
            before = start_lengths.get(net, {}).get(layer, [0.0, 0.0])
            after = trial_lengths.get(net, {}).get(layer, [0.0, 0.0])
            if before == [0.0, 0.0] and after == [0.0, 0.0]:
                continue
            lines.append(f"{net:48} {layer:5} {before[0]:9.2f} {after[0]:9.2f} {after[0] - before[0]:+9.2f} "
                         f"{before[1]:11.2f} {after[1]:11.2f} {after[1] - before[1]:+11.2f}")
            total = totals.setdefault(layer, [0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate((before[0], after[0], before[1], after[1])):
                total[index] += value
    for layer in layers + ["all"]:
        values = totals.get(layer) if layer != "all" else [sum(t[i] for t in totals.values()) for i in range(4)]
        if values is None:
            continue
        lines.append(f"{'total':48} {layer:5} {values[0]:9.2f} {values[1]:9.2f} {values[1] - values[0]:+9.2f} "
                     f"{values[2]:11.2f} {values[3]:11.2f} {values[3] - values[2]:+11.2f}")

    # SLACK THROUGH THE SPARES
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    lefs, macro_libs = kit_files()
    results = {}
    try:
        spefs = corner_parasitics(args.spef, corners)
        start_spefs = corner_parasitics(args.start_spef, corners) if args.start_spef else {}
    except ReportError as error:
        findings.append(f"cannot judge: {error}")
        spefs = start_spefs = None
    if spefs is not None:
        sessions = [(mode, corner) for mode in modes for corner in corners]
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            futures = {session: pool.submit(run_session, args, "trial", args.def_file, spefs[session[1]], *session,
                                            inverters, None, lefs, macro_libs, work) for session in sessions}
            for session, future in futures.items():
                try:
                    results[("trial", *session)] = future.result()
                except ReportError as error:
                    findings.append(f"cannot judge: {error}")
            mux_pins = {result["mux"][0] for result in results.values()}
            if start_spefs and len(mux_pins) == 1:
                mux_pin = mux_pins.pop()
                futures = {session: pool.submit(run_session, args, "start", args.start_def,
                                                start_spefs[session[1]], *session, [], mux_pin, lefs,
                                                macro_libs, work) for session in sessions}
                for session, future in futures.items():
                    try:
                        results[("start", *session)] = future.result()
                    except ReportError as error:
                        findings.append(f"cannot judge: {error}")
            elif start_spefs:
                findings.append(f"cannot judge: the trial sessions found {len(mux_pins)} multiplexer pins")

    trial_results = [result for key, result in results.items() if key[0] == "trial"]
    if trial_results:
        first = trial_results[0]
        if any((r["register"], r["mux"], r["spares"]) != (first["register"], first["mux"], first["spares"])
               for r in trial_results):
            findings.append("cannot judge: the sessions disagree on the path's pins")
        register = first["register"]
        mux = first["mux"]
        lines.insert(0, f"bit {args.bit}: read register pin {register[0]} at ({register[1]:.2f}, {register[2]:.2f}) um, "
                     f"multiplexer pin {mux[0]} at ({mux[1]:.2f}, {mux[2]:.2f}) um, "
                     f"{manhattan(register[1:], mux[1:]):.1f} um apart")
        spare_lines = [f"{'spare':20} {'x um':>9} {'y um':>9} {'to register':>11} {'to mux pin':>10}  "
                       "(Manhattan distance from the cell's centre to the pin)"]
        for name, x, y in first["spares"]:
            spare_lines.append(f"{name:20} {x:9.2f} {y:9.2f} {manhattan((x, y), register[1:]):11.1f} "
                               f"{manhattan((x, y), mux[1:]):10.1f}")
        lines[1:1] = spare_lines

    lines.append("")
    lines.append(f"{'layout':6} {'mode':13} {'corner':13} {'setup ns':>9} {'hold ns':>8}  path")
    for label in ("start", "trial"):
        for mode in modes:
            for corner in corners:
                result = results.get((label, mode, corner))
                if result is None:
                    continue
                setup = result["paths"]["max"]
                hold = result["paths"]["min"]
                lines.append(f"{label:6} {mode:13} {corner:13} {setup[0]:9.3f} {hold[0]:8.3f}  {setup[1]} -> {setup[2]}")
                if setup[0] < 0 or hold[0] < 0:
                    findings.append(f"{label} {mode} {corner}: slack {setup[0]:.3f} ns setup, {hold[0]:.3f} ns hold")
    lines.append(f"Slack of the worst path through {' -> '.join(['the register pin', *inverters, 'the multiplexer pin'])}"
                 f" on the trial, and through the register pin and the multiplexer pin on the start; full paths in "
                 f"{work}/*.rpt.")
    lines.append(f"design {args.def_file}, start {args.start_def}")
    for corner in corners:
        lines.append(f"parasitics {corner}: {spefs[corner] if spefs else '-'}"
                     + (f", start {start_spefs[corner]}" if start_spefs else ""))
    lines += [f"  {finding}" for finding in findings]
    (work / "metal_trial_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if findings:
        print(f"METAL TRIAL REPORT FAIL: {len(findings)} findings")
        return 1
    print("METAL TRIAL REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
