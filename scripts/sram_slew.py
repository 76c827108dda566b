#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LAYOUT = ROOT / "build/layout/results/sky130hd/cfr/base"
PARASITICS = ROOT / "build/parasitics"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
GROUPS = ["addr0", "din0", "csb0", "web0", "wmask0", "addr1", "csb1"]
ROLES = [("u_capture.", "capture"), ("u_cpg_pool.", "pulse table"), ("u_delay.", "delay line")]


class ReportError(Exception):
    pass


def group_of(pin):
    return pin.split("[")[0]


def role_of(macro):
    for prefix, role in ROLES:
        if macro.startswith(prefix):
            return role
    return "other"


# KIT VIEWS
def kit_files(flow_home, pdk_root, corner):
    platform = Path(flow_home) / "platforms/sky130hd"
    sram = Path(pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    lefs = [platform / "lef/sky130_fd_sc_hd.tlef", platform / "lef/sky130_fd_sc_hd_merged.lef"]
    lefs += [sram / f"lef/{macro}.lef" for macro in MACROS]
    libs = [Path(pdk_root) / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"]
    libs += [sram / f"lib/{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    return lefs, libs


def lef_input_pins(lefs):
    # The pins that every instance of a macro must show, read from the kit's abstract.
    pins = {}
    macro = None
    pin = None
    for path in lefs:
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro in MACROS:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                if group_of(pin) in GROUPS:
                    pins.setdefault(macro, set()).add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    for name in MACROS:
        if not pins.get(name):
            raise ReportError(f"no SRAM input pins read for {name} from the LEFs")
    return pins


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


# TIMING SESSION
def run_session(args, corner, spef, expected_pins, work, inject=None):
    lefs, libs = kit_files(os.environ["FLOW_HOME"], os.environ["PDK_ROOT"], corner)
    sdc = Path(args.sdc.format(mode=args.mode))
    for path in [sdc, Path(args.def_file), spef, *lefs, *libs]:
        if not path.is_file():
            raise ReportError(f"{corner}: {path} does not exist")
    tag = f"{args.mode}.{corner}" + (".injected" if inject else "")
    out = work / f"{tag}.pins"
    log = work / f"{tag}.log"
    unannotated = work / f"{tag}.unannotated"
    for path in (out, unannotated):
        path.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "SLEW_LEFS": " ".join(str(path) for path in lefs),
        "SLEW_LIBS": " ".join(str(path) for path in libs),
        "SLEW_DEF": str(Path(args.def_file).resolve()),
        "SLEW_SDC": str(sdc.resolve()),
        "SLEW_SPEF": str(spef),
        "SLEW_OUT": str(out),
        "SLEW_UNANNOTATED": str(unannotated),
        "SLEW_INJECT": str(Path(inject).resolve()) if inject else "",
        "SIGNOFF_MODE": args.mode,
        "SIGNOFF_CORNER": corner,
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/sram_slew.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ReportError(f"{corner}: timing session timed out, see {log}")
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

    data = parse_pins(out, corner, expected_pins)
    if data["spef"] != str(spef):
        raise ReportError(f"{corner}: the session read parasitics {data['spef']}, not {spef}")
    bare = read_unannotated(unannotated, corner)
    for pin in data["pins"]:
        if pin["logic"] == "X" and pin["driver"].replace("\\", "") in bare:
            raise ReportError(f"{corner}: net {pin['net']} at {pin['macro']}/{pin['pin']} has no parasitics")
    return data


def read_unannotated(path, corner):
    if not path.is_file():
        raise ReportError(f"{corner}: no parasitic annotation report written")
    drivers = set()
    found = False
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Found" and len(words) >= 3 and words[1].isdigit():
            found = True
        elif len(words) == 1:
            drivers.add(words[0].replace("\\", ""))
        else:
            raise ReportError(f"{corner}: cannot read {line!r} in {path}")
    if not found:
        raise ReportError(f"{corner}: {path} has no annotation summary")
    return drivers


def parse_pins(path, corner, expected_pins):
    if not path.is_file():
        raise ReportError(f"{corner}: no pin file written")
    data = {"spef": None, "injected": None, "macros": {}, "pins": [], "unconnected": []}
    count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "SPEF" and len(words) == 2:
                data["spef"] = words[1]
            elif words[0] == "INJECTED" and len(words) == 2:
                data["injected"] = words[1]
            elif words[0] == "MACRO" and len(words) == 3:
                data["macros"][words[1]] = words[2]
            elif words[0] == "NONET" and len(words) == 3:
                data["unconnected"].append((words[1], words[2]))
            elif words[0] == "PIN" and len(words) == 14:
                slews = [None if value == "none" else float(value) for value in words[3:6]]
                data["pins"].append({
                    "macro": words[1], "pin": words[2], "slew": slews[0], "rise": slews[1], "fall": slews[2],
                    "logic": words[6], "driver": words[7], "cell": words[8], "net": words[9],
                    "loads": int(words[10]),
                    "length": None if words[11] == "none" else float(words[11]),
                    "distance": None if words[12] == "none" else float(words[12]),
                    "cap_pf": float(words[13]) if words[13] != "none" else None,
                })
                if data["pins"][-1]["logic"] not in ("0", "1", "X"):
                    raise ValueError
            elif words[0] == "END" and len(words) == 2:
                count = int(words[1])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
    if count is None:
        raise ReportError(f"{path}: no END line, the session stopped early")
    if count != len(data["pins"]) + len(data["unconnected"]):
        raise ReportError(f"{path}: {count} pins announced, {len(data['pins']) + len(data['unconnected'])} read")
    if not data["macros"]:
        raise ReportError(f"{path}: no SRAM instance found")

    # Every instance must show exactly the input pins of its abstract.
    seen = {}
    for pin in data["pins"]:
        seen.setdefault(pin["macro"], set()).add(pin["pin"])
    for macro, pin in data["unconnected"]:
        seen.setdefault(macro, set()).add(pin)
    for macro, cell in data["macros"].items():
        if cell not in expected_pins:
            raise ReportError(f"{path}: {macro} is a {cell}, which has no known pin list")
        if seen.get(macro, set()) != expected_pins[cell]:
            missing = sorted(expected_pins[cell] - seen.get(macro, set()))
            extra = sorted(seen.get(macro, set()) - expected_pins[cell])
            raise ReportError(f"{path}: {macro} pins differ from its LEF (missing {missing[:5]}, extra {extra[:5]})")
    for pin in data["pins"]:
        if pin["logic"] == "X" and pin["slew"] is None:
            raise ReportError(f"{path}: {pin['macro']}/{pin['pin']} switches but has no slew")
    return data


# JUDGEMENT
def judge(corner, data, limit):
    findings = [f"{corner}: {macro}/{pin} is not connected" for macro, pin in data["unconnected"]]
    over = sorted((pin for pin in data["pins"] if pin["logic"] == "X" and pin["slew"] > limit),
                  key=lambda pin: -pin["slew"])
    findings += [f"{corner}: {pin['macro']}/{pin['pin']} {pin['slew']:.3f} ns over {limit:.3f} ns"
                 f" (driver {pin['driver']} {pin['cell']})" for pin in over]
    return over, findings


def number(value, digits=3, scale=1.0):
    return "-" if value is None else f"{value * scale:.{digits}f}"


def report(args, results, spefs, limit):
    lines = [f"SRAM input slew in mode {args.mode} ({args.sdc.format(mode=args.mode)}), the larger of rise and "
             f"fall, limit {limit:.3f} ns at every corner. Tied pins are constant and not judged.", ""]

    # By corner
    lines.append(f"{'corner':13} {'pins':>5} {'tied':>5} {'worst ns':>9} {'over':>5}  {'worst pin':58} spef")
    for corner, (data, over) in results.items():
        switching = [pin for pin in data["pins"] if pin["logic"] == "X"]
        worst = max(switching, key=lambda pin: pin["slew"], default=None)
        lines.append(f"{corner:13} {len(data['pins']):5} {len(data['pins']) - len(switching):5} "
                     f"{number(worst['slew'] if worst else None):>9} {len(over):5}  "
                     f"{(worst['macro'] + '/' + worst['pin']) if worst else '-':58} {spefs[corner].name}")
    lines.append("")

    # By macro role and pin group
    lines.append(f"{'corner':13} {'macro':12} {'group':7} {'pins':>5} {'tied':>5} {'worst ns':>9} {'median ns':>10} "
                 f"{'over':>5}  worst pin")
    for corner, (data, over) in results.items():
        for role in [role for _, role in ROLES] + ["other"]:
            for group in GROUPS:
                pins = [pin for pin in data["pins"] if role_of(pin["macro"]) == role and group_of(pin["pin"]) == group]
                if not pins:
                    continue
                switching = [pin for pin in pins if pin["logic"] == "X"]
                worst = max(switching, key=lambda pin: pin["slew"], default=None)
                median = statistics.median(pin["slew"] for pin in switching) if switching else None
                count = sum(1 for pin in over if pin in pins)
                lines.append(f"{corner:13} {role:12} {group:7} {len(pins):5} {len(pins) - len(switching):5} "
                             f"{number(worst['slew'] if worst else None):>9} {number(median):>10} {count:5}  "
                             f"{(worst['macro'] + '/' + worst['pin']) if worst else 'all tied'}")
    lines.append("")

    # Worst pins and their drivers
    for corner, (data, over) in results.items():
        switching = sorted((pin for pin in data["pins"] if pin["logic"] == "X"), key=lambda pin: -pin["slew"])
        lines.append(f"worst {args.top} pins at {corner}:")
        lines.append(f"  {'slew ns':>7} {'rise':>6} {'fall':>6} {'loads':>5} {'wire um':>8} {'dist um':>8} "
                     f"{'cap fF':>7}  {'driver cell':16}  pin, driver pin, net")
        for pin in switching[:args.top]:
            cell = pin["cell"].removeprefix("sky130_fd_sc_hd__")
            lines.append(f"  {pin['slew']:7.3f} {number(pin['rise']):>6} {number(pin['fall']):>6} {pin['loads']:5} "
                         f"{number(pin['length'], 1):>8} {number(pin['distance'], 1):>8} "
                         f"{number(pin['cap_pf'], 1, 1000.0):>7}  {cell:16}  "
                         f"{pin['macro']}/{pin['pin']}, {pin['driver']}, {pin['net']}")
        lines.append("")

    lines.append(f"design {args.def_file}")
    for corner, spef in spefs.items():
        lines.append(f"parasitics {corner}: {spef}")
    return lines


def self_test(args, expected_pins, work, limit):
    # The first corner is run as built and with one heavy SRAM address net. The check passes only when
    # the injected run fails on that pin, and the pin was within the limit as built.
    corner = args.corners.split(",")[0]
    try:
        spef = corner_parasitics(args.spef, [corner])[corner]
        built = run_session(args, corner, spef, expected_pins, work)
        injected = run_session(args, corner, spef, expected_pins, work, args.self_test)
        victim = injected["injected"]
        if victim is None:
            raise ReportError("the injection named no pin")
        slews = {}
        for label, data in (("as built", built), ("injected", injected)):
            match = [pin for pin in data["pins"] if f"{pin['macro']}/{pin['pin']}" == victim]
            if len(match) != 1:
                raise ReportError(f"{label}: {victim} is not among the SRAM input pins")
            slews[label] = match[0]["slew"]
        over, _ = judge(corner, injected, limit)
        caught = any(f"{pin['macro']}/{pin['pin']}" == victim for pin in over)
    except ReportError as error:
        print(f"  cannot judge: {error}")
        print("SRAM SLEW SELF-TEST FAIL: the heavy address net was not judged")
        return 1
    print(f"{corner} {victim}: {slews['as built']:.3f} ns as built, {slews['injected']:.3f} ns injected, "
          f"limit {limit:.3f} ns")
    if caught and slews["as built"] <= limit:
        print("SRAM SLEW SELF-TEST PASS: the heavy address net fails")
        return 0
    print("SRAM SLEW SELF-TEST FAIL: the heavy address net was not caught on its own")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Slew at every SRAM input pin per corner against a limit.")
    parser.add_argument("--limit", type=float, required=True, help="largest slew allowed, ns")
    parser.add_argument("--def", dest="def_file", default=str(LAYOUT / "6_final.def"))
    parser.add_argument("--spef", default=str(PARASITICS / "cfr_{corner}.spef"),
                        help="one extraction per corner, named by {corner}")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/cfr_{mode}.sdc"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "openroad"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--top", type=int, default=10, help="worst pins listed per corner")
    parser.add_argument("--work", default=str(ROOT / "build/checks/sram_slew"))
    parser.add_argument("--self-test", nargs="?", const=str(ROOT / "tests/cases/sram_slew_heavy_address.tcl"),
                        metavar="TCL", help="load one SRAM address net heavily and expect a failure")
    args = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            print(f"SRAM SLEW FAIL: {variable} is not set")
            return 1
    if shutil.which(args.sta) is None:
        print(f"SRAM SLEW FAIL: {args.sta} is not installed")
        return 1
    if not args.limit > 0:
        print(f"SRAM SLEW FAIL: limit {args.limit} ns is not a slew")
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    try:
        expected_pins = lef_input_pins(kit_files(os.environ["FLOW_HOME"], os.environ["PDK_ROOT"], corners[0])[0])
        if args.self_test:
            return self_test(args, expected_pins, work, args.limit)
        spefs = corner_parasitics(args.spef, corners)
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            futures = {corner: pool.submit(run_session, args, corner, spefs[corner], expected_pins, work)
                       for corner in corners}
            sessions = {corner: future.result() for corner, future in futures.items()}
    except (ReportError, OSError) as error:
        print(f"  cannot judge: {error}")
        print("SRAM SLEW FAIL: not judged")
        return 1

    results = {}
    findings = []
    for corner, data in sessions.items():
        over, corner_findings = judge(corner, data, args.limit)
        results[corner] = (data, over)
        findings += corner_findings
    lines = report(args, results, spefs, args.limit)
    lines += [f"  {finding}" for finding in findings[:40]]
    if len(findings) > 40:
        lines.append(f"  {len(findings) - 40} more findings")
    (work / "sram_slew.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if findings:
        print(f"SRAM SLEW FAIL: {len(findings)} findings, pins over {args.limit:.3f} ns or unconnected counted per corner")
        return 1
    print("SRAM SLEW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
