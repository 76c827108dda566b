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
LAYOUT = ROOT / "build/layout/results/sky130hd/cfr/base"
PARASITICS = ROOT / "build/parasitics"
MODES = ["func", "scan_shift", "scan_capture"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
BUDGET = 0.08
CAUSES = ["cross-domain", "macro pin", "scan chain", "port", "same domain"]
TEST_PORTS = {"scan_en", "test_mode"}


class ReportError(Exception):
    pass


# HOLD BUFFERS
def def_components(path):
    components = {}
    inside = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            return components
        elif inside and words[0] == "-" and len(words) >= 3:
            components[words[1].replace("\\", "")] = words[2]
    raise ReportError(f"{path}: no COMPONENTS section")


def netlist_instances(path):
    text = Path(path).read_text(errors="replace")
    names = re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    if not names:
        raise ReportError(f"{path}: no cell instances read")
    return {name.replace("\\", ""): cell for cell, name in names}


def find_buffers(def_path, pattern, pre_repair):
    components = def_components(def_path)
    named = {name for name in components if re.fullmatch(pattern, name)}
    added = set()
    if pre_repair:
        before = def_components(pre_repair) if pre_repair.endswith(".def") else netlist_instances(pre_repair)
        added = {name for name, master in components.items()
                 if name not in before and master.startswith("sky130_fd_sc_hd__dly")}
    return sorted(named | added), len(named), len(added - named)


# TIMING SESSIONS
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


def run_session(args, mode, corner, spef, buffer_file, work):
    pdk = Path(os.environ["PDK_ROOT"])
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd"
    lefs = [platform / "lef/sky130_fd_sc_hd.tlef", platform / "lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [pdk / f"sky130A/libs.ref/sky130_sram_macros/lef/{macro}.lef" for macro in MACROS]
    libs = [pdk / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"]
    libs += [pdk / f"sky130A/libs.ref/sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    sdc = Path(args.sdc.format(mode=mode))
    for path in [sdc, Path(args.def_file), *lefs, *libs] + ([spef] if spef else []):
        if not path.is_file():
            raise ReportError(f"{mode} {corner}: {path} does not exist")
    out = work / f"{mode}.{corner}.hold"
    log = work / f"{mode}.{corner}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "HOLD_LEFS": " ".join(str(path) for path in lefs),
        "HOLD_LIBS": " ".join(str(path) for path in libs),
        "HOLD_DEF": str(Path(args.def_file).resolve()),
        "HOLD_SDC": str(sdc.resolve()),
        "HOLD_SPEF": str(spef) if spef else "",
        "HOLD_RC": str(Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/setRC.tcl"),
        "HOLD_BUFFERS": str(buffer_file),
        "HOLD_OUT": str(out),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/hold_report.tcl")]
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


def read_session(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    areas = {}
    cells = None
    paths = {}
    missing = []
    unconstrained = []
    count = None
    spef = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "SPEF" and len(words) == 2:
                spef = words[1]
            elif words[0] == "BUFFER" and len(words) == 4:
                areas[words[1]] = (words[2], float(words[3]))
            elif words[0] == "CELLS" and len(words) == 3:
                cells = (int(words[1]), float(words[2]))
            elif words[0] == "PATH" and len(words) == 13:
                paths[words[1]] = {
                    "slack": float(words[2]), "hold_delay": float(words[3]), "hold_count": int(words[4]),
                    "start": words[5], "end": words[6], "start_clock": words[7], "end_clock": words[8],
                    "start_port": words[9] == "1", "end_port": words[10] == "1", "end_macro": words[11] == "1",
                    "scan": words[12] == "1",
                }
            elif words[0] == "MISSING" and len(words) == 2:
                missing.append(words[1])
            elif words[0] == "NOPATH" and len(words) == 2:
                unconstrained.append(words[1])
            elif words[0] == "END" and len(words) == 2:
                count = int(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
    if count is None:
        raise ReportError(f"{path}: no END line, the session stopped early")
    if cells is None or cells[1] <= 0:
        raise ReportError(f"{path}: no standard-cell area")
    if count != len(paths) + len(missing) + len(unconstrained):
        raise ReportError(f"{path}: {count} buffers announced, {len(paths) + len(missing) + len(unconstrained)} read")
    return {"areas": areas, "cells": cells, "paths": paths, "missing": missing, "spef": spef}


# CLASSIFICATION
def cause_of(path, mode):
    start_name = path["start"].split("[")[0]
    if path["end_macro"]:
        return "macro pin"
    if mode != "func" and path["start_port"] and start_name in TEST_PORTS:
        return "cross-domain"
    if path["start_port"] or path["end_port"]:
        return "port"
    if path["scan"]:
        return "scan chain"
    if path["start_clock"] != path["end_clock"]:
        return "cross-domain"
    return "same domain"


def preference(mode, path):
    # Equal needs are common, because hold does not depend on the period. A scan path is then given to
    # scan shift, and any other path to the functional mode first.
    if path["scan"]:
        order = ["scan_shift", "scan_capture", "func"]
    else:
        order = ["func", "scan_capture", "scan_shift"]
    return order.index(mode) if mode in order else len(order)


def analyse(sessions, buffers):
    findings = []
    first = next(iter(sessions.values()))
    cell_count, cell_area = first["cells"]
    rows = {}
    assigned = {}
    for name in buffers:
        candidates = []
        for (mode, corner), data in sessions.items():
            path = data["paths"].get(name)
            if path is not None:
                candidates.append((path["slack"] - path["hold_delay"], mode, corner, path))
        best = None
        if candidates:
            tightest = min(candidate[0] for candidate in candidates)
            ties = [candidate for candidate in candidates if candidate[0] <= tightest + 0.001]
            best = min(ties, key=lambda candidate: (preference(candidate[1], candidate[3]), candidate[0]))
        if name not in first["areas"]:
            findings.append(f"{name}: not in the placed design")
            continue
        master, area = first["areas"][name]
        if best is None:
            key = ("-", "-", "unassigned")
            findings.append(f"{name} ({master}): no hold path through it in any mode or corner")
        else:
            key = (best[1], best[2], cause_of(best[3], best[1]))
            assigned[name] = (best, master, area)
        count, total = rows.get(key, (0, 0.0))
        rows[key] = (count + 1, total + area)
    return rows, assigned, cell_count, cell_area, findings


def write_report(rows, assigned, cell_count, cell_area, buffer_counts, findings, work, budget, source, spefs):
    total_count = sum(count for count, _ in rows.values())
    total_area = sum(area for _, area in rows.values())
    share = total_area / cell_area
    order = {cause: i for i, cause in enumerate(CAUSES + ["unassigned"])}
    lines = [f"{'mode':13} {'corner':13} {'cause':13} {'buffers':>8} {'area um2':>10} {'% of cells':>10}  spef"]
    for (mode, corner, cause), (count, area) in sorted(rows.items(), key=lambda item: (item[0][0], item[0][1],
                                                                                        order[item[0][2]])):
        spef = Path(spefs[corner]).name if spefs.get(corner) else "-"
        lines.append(f"{mode:13} {corner:13} {cause:13} {count:8} {area:10.1f} {100 * area / cell_area:10.3f}  "
                     f"{spef}")
    lines.append(f"{'total':41} {total_count:8} {total_area:10.1f} {100 * share:10.3f}")
    lines.append(f"standard cells: {cell_count}, {cell_area:.1f} um2 (fill, decap and tap excluded); "
                 f"budget {100 * budget:.0f}% = {budget * cell_area:.1f} um2")
    lines.append(f"hold buffers: {buffer_counts[0]} by name, {buffer_counts[1]} more delay cells new since the "
                 f"pre-repair design")
    lines.append(f"read: {source}")
    for corner, spef in spefs.items():
        lines.append(f"parasitics {corner}: {spef or 'not recorded'}")
    by_cause = {}
    for (_, _, cause), (count, area) in rows.items():
        previous = by_cause.get(cause, (0, 0.0))
        by_cause[cause] = (previous[0] + count, previous[1] + area)
    lines.append("by cause: " + ", ".join(f"{cause} {count} ({area:.1f} um2)"
                                           for cause, (count, area) in sorted(by_cause.items(),
                                                                              key=lambda item: order[item[0]])))
    if share > budget:
        findings.append(f"hold buffers take {100 * share:.2f}% of standard-cell area, over {100 * budget:.0f}%")
    lines += [f"  {finding}" for finding in findings[:50]]
    if len(findings) > 50:
        lines.append(f"  {len(findings) - 50} more findings")
    work.mkdir(parents=True, exist_ok=True)
    (work / "hold_report.txt").write_text("\n".join(lines) + "\n")
    with open(work / "hold_buffers.txt", "w") as handle:
        for name, (best, master, area) in sorted(assigned.items()):
            need, mode, corner, path = best
            handle.write(f"{name} {master} {area:.2f} {mode} {corner} {cause_of(path, mode)} "
                         f"need {need:.3f} slack {path['slack']:.3f} {path['start']} -> {path['end']}\n")
    print("\n".join(lines))
    return findings


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by mode, corner and cause against the area budget.")
    parser.add_argument("--def", dest="def_file", default=str(LAYOUT / "6_final.def"))
    parser.add_argument("--spef", default=str(PARASITICS / "cfr_{corner}.spef"),
                        help="one extraction per corner, named by {corner}; none estimates the wires from the "
                             "placement")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/cfr_{mode}.sdc"))
    parser.add_argument("--pre-repair", help="DEF or netlist written before hold repair (after placement)")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold repair")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "openroad"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(ROOT / "build/checks/hold"))
    parser.add_argument("--from-dir", help="read existing session files from this folder, run no timing")
    parser.add_argument("--self-test", nargs="?", const=str(ROOT / "tests/cases/hold_over_budget"),
                        metavar="DIR", help="read a small input set that is over budget and expect a failure")
    args = parser.parse_args()

    work = Path(args.work)
    findings = []
    sessions = {}
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    spefs = {}
    if args.self_test:
        args.from_dir = args.self_test
        work = work / "self_test"
    try:
        if args.from_dir:
            folder = Path(args.from_dir)
            buffers = [line.strip() for line in (folder / "buffers.txt").read_text().splitlines() if line.strip()]
            buffer_counts = (len(buffers), 0)
            for path in sorted(folder.glob("*.hold")):
                mode, corner = path.name.split(".")[:2]
                sessions[(mode, corner)] = read_session(path)
                spefs.setdefault(corner, sessions[(mode, corner)]["spef"])
            if not sessions:
                raise ReportError(f"{folder}: no session files")
        else:
            for variable in ("PDK_ROOT", "FLOW_HOME"):
                if variable not in os.environ:
                    raise ReportError(f"{variable} is not set")
            if shutil.which(args.sta) is None:
                raise ReportError(f"{args.sta} is not installed")
            if not Path(args.def_file).is_file():
                raise ReportError(f"{args.def_file} does not exist")
            corner_spefs = corner_parasitics(args.spef, corners)
            work.mkdir(parents=True, exist_ok=True)
            buffers, named, added = find_buffers(args.def_file, args.pattern, args.pre_repair)
            buffer_counts = (named, added)
            buffer_file = work / "buffers.txt"
            buffer_file.write_text("\n".join(buffers) + "\n")
            if not buffers:
                print("no hold buffers found")
            with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
                futures = [pool.submit(run_session, args, mode, corner, corner_spefs[corner], buffer_file, work)
                           for mode in modes for corner in corners]
                for future in futures:
                    future.result()
            for corner in corners:
                spefs[corner] = str(corner_spefs[corner]) if corner_spefs[corner] else "none"
            for mode in modes:
                for corner in corners:
                    data = read_session(work / f"{mode}.{corner}.hold")
                    if data["spef"] != spefs[corner]:
                        raise ReportError(f"{mode} {corner}: the session read parasitics {data['spef']}, "
                                          f"not {spefs[corner]}")
                    sessions[(mode, corner)] = data
        for (mode, corner), data in sessions.items():
            for name in data["missing"]:
                findings.append(f"{mode} {corner}: {name} not found by the timer")
        rows, assigned, cell_count, cell_area, more = analyse(sessions, buffers)
        findings += more
        source = f"session files in {args.from_dir}" if args.from_dir else args.def_file
        findings = write_report(rows, assigned, cell_count, cell_area, buffer_counts, findings, work, BUDGET,
                                source, spefs)
        if args.self_test:
            expected = {}
            for line in (Path(args.self_test) / "expected.txt").read_text().splitlines():
                words = line.split("#")[0].split()
                if words:
                    expected[(words[0], words[1], " ".join(words[2:-1]))] = int(words[-1])
            found = {key: count for key, (count, _) in rows.items()}
            if found != expected:
                findings.append(f"cannot judge: classification {sorted(found.items())} differs from "
                                f"expected {sorted(expected.items())}")
                print(f"  {findings[-1]}")
    except (ReportError, OSError, ValueError) as error:
        findings.append(f"cannot judge: {error}")
        print(f"  cannot judge: {error}")

    judged = all(not finding.startswith("cannot judge") for finding in findings)
    over = any("over 8%" in finding for finding in findings)
    if args.self_test:
        if judged and over:
            print("HOLD SELF-TEST PASS: the input over budget fails")
            return 0
        print("HOLD SELF-TEST FAIL: the input over budget was not caught")
        return 1
    if findings:
        print(f"HOLD FAIL: {len(findings)} findings")
        return 1
    print("HOLD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
