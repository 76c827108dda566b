#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ["func", "scan_shift", "scan_capture"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
PORT_PREFIXES = ("sym_", "pd_", "reg_")
HELPER_CALLS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_tree_built)\b")
PATH_WORD = re.compile(r"(?:^|[\s{\"])(/[\w.+-]+(?:/[\w.+-]+)+)")


class CheckError(Exception):
    pass


def expected_views(top):
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_physical.v", "scan_chains.txt",
             "hold_report.txt", "east_pins.txt", "reference_pins.txt"]
    names += [f"{top}_{corner}.spef" for corner in CORNERS]
    names += [f"{top}_{mode}.sdc" for mode in MODES]
    names += [f"{top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# STAND-ALONE CONSTRAINTS
def standalone_faults(sdc):
    faults = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if not code.strip():
            continue
        if re.match(r"\s*source\b", code):
            faults.append(f"{sdc.name}:{number}: sources a file: {line.strip()}")
        if HELPER_CALLS.search(code):
            faults.append(f"{sdc.name}:{number}: calls a helper from outside the views: {line.strip()}")
        for match in PATH_WORD.finditer(code):
            faults.append(f"{sdc.name}:{number}: names a file outside the views: {match.group(1)}")
    return faults


# PORTS OF EVERY VIEW
SUPPLIES = {"VPWR", "VGND"}


def declared(path, kinds):
    names = set()
    pattern = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
    for line in Path(path).read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if not match or match.group(1) not in kinds:
            continue
        name = unescape(match.group(4))
        if match.group(2) is None:
            names.add(name)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return names


def lef_pins(path):
    return set(re.findall(r"^\s*PIN\s+(\S+)", Path(path).read_text(), re.M))


def liberty_pins(path):
    return set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", Path(path).read_text(), re.M))


def gds_labels(path, top):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"cannot read {path}: {error}")
    layout = kdb.Layout()
    layout.read(str(path))
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        raise CheckError(f"{path}: top cells {cells}, expected {top}")
    cell = layout.top_cell()
    return {shape.text.string for index in layout.layer_indexes() for shape in cell.shapes(index).each()
            if shape.is_text()}


def port_faults(views, top, lef=None):
    lines = []
    failures = 0
    ports = declared(views / f"{top}.v", {"input", "output", "inout"})
    if not ports:
        raise CheckError(f"{top}.v: no ports read")
    others = {f"{top}_physical.v": declared(views / f"{top}_physical.v", {"input", "output", "inout"}),
              f"{top}.lef": lef_pins(lef or views / f"{top}.lef"),
              f"{top}.gds": gds_labels(views / f"{top}.gds", top)}
    others.update({path.name: liberty_pins(path) for path in sorted(views.glob(f"{top}_*.lib"))})
    for name, pins in others.items():
        signal = pins - SUPPLIES
        problems = []
        if signal != ports:
            problems.append(f"{len(signal - ports)} ports not in {top}.v {sorted(signal - ports)[:3]}, "
                            f"{len(ports - signal)} missing {sorted(ports - signal)[:3]}")
        if not name.endswith(".lib") and name != f"{top}.v" and not SUPPLIES <= pins:
            problems.append(f"no supply pins {sorted(SUPPLIES - pins)}")
        for problem in problems:
            lines.append(f"  {name}: {problem}")
        failures += len(problems)
    lines.append(f"ports: {len(ports)} signal ports in {top}.v, " +
                 ("the same in" if not failures else "compared with") + f" {len(others)} other views")
    return lines, failures


# NETLIST AGAINST PARASITICS
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def netlist_instances(path):
    instances = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            instances.add(unescape(match.group(2)))
    if not instances:
        raise CheckError(f"{path}: no instances read")
    return instances


def spef_instances(path):
    names = {}
    instances = set()
    nets = set()
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if words[0] in ("*PORTS", "*D_NET", "*R_NET"):
                section = None
            if section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = unescape(words[1])
            elif words[0] == "*D_NET" and len(words) >= 2:
                nets.add(names.get(words[1], unescape(words[1])))
            elif words[0] == "*I" and len(words) >= 2:
                instance = words[1].rsplit(":", 1)[0]
                instances.add(names.get(instance, unescape(instance)))
    if not instances or not nets:
        raise CheckError(f"{path}: no instance pins or nets read")
    return instances, nets


def netlist_faults(netlist_path, views, top):
    lines = []
    failures = 0
    netlist = netlist_instances(netlist_path)
    wires = declared(netlist_path, {"input", "output", "inout", "wire"})
    for corner in CORNERS:
        spef = views / f"{top}_{corner}.spef"
        if not spef.is_file():
            continue
        named, nets = spef_instances(spef)
        foreign = sorted(nets - wires)
        if foreign:
            lines.append(f"  {spef.name}: {len(foreign)} nets not in {netlist_path.name}, first {foreign[:5]}")
        failures += bool(foreign)
        extra = sorted(named - netlist)
        unnamed = sorted(netlist - named)
        if extra:
            lines.append(f"  {spef.name}: {len(extra)} instances not in {netlist_path.name}, first {extra[:5]}")
        if unnamed:
            lines.append(f"  {spef.name}: {len(unnamed)} instances of {netlist_path.name} not named, first {unnamed[:5]}")
        failures += bool(extra) + bool(unnamed)
        lines.append(f"netlist against {spef.name}: {len(netlist)} instances, {len(named)} named in the "
                     f"parasitics, {len(extra)} only there, {len(unnamed)} only in the netlist; "
                     f"{len(nets)} nets, {len(foreign)} not in the netlist")
    return lines, failures


# PORT SLACKS
def is_port(name):
    return name.startswith(PORT_PREFIXES) and "/" not in name


def signoff_rows(signoff, mode, corner):
    path = Path(signoff) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CheckError(f"{path}: cannot read '{line}'")
        _, side, check, _, slack, end, start = fields
        if is_port(end) or is_port(start):
            rows.append({"side": side, "check": check, "slack": float(slack), "end": end, "start": start})
    if not rows:
        raise CheckError(f"{path}: no slack rows on the {', '.join(PORT_PREFIXES)} ports")
    return rows


def run_session(args, views, sdc, corner, work):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    libs = [kit / f"sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"]
    libs += [kit / f"sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    for path in libs:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    queries = work / f"{corner}.queries"
    results = work / f"{corner}.results"
    log = work / f"{corner}.log"
    results.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "CHECK_LIBS": " ".join(str(path) for path in libs),
        "CHECK_NETLIST": str(views / f"{args.top}.v"),
        "CHECK_TOP": args.top,
        "CHECK_SPEF": str(views / f"{args.top}_{corner}.spef"),
        "CHECK_SDC": str(sdc),
        "CHECK_QUERIES": str(queries),
        "CHECK_RESULTS": str(results),
    })
    command = [args.sta, "-no_init", "-exit", str(ROOT / "scripts/view_check.tcl")]
    if Path(args.sta).name == "openroad":
        command[1:1] = ["-no_splash", "-threads", "1"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=work, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner}: timing session timed out, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "view check: paths written" not in text:
        raise CheckError(f"{corner}: timing session failed (exit {result.returncode}), see {log}")
    faults = [line for line in text.splitlines()
              if line.startswith("[ERROR") or (line.startswith("[WARNING") and "STA-1010" not in line)]
    return results, faults


def compare(args, views, sdc, work):
    lines = []
    failures = 0
    checked = 0
    for corner in args.corners:
        rows = signoff_rows(args.signoff, args.mode, corner)
        queries = work / f"{corner}.queries"
        queries.write_text("".join(f"{row['side']}\t{row['start']}\t{row['end']}\n" for row in rows))

    with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        sessions = {corner: pool.submit(run_session, args, views, sdc, corner, work) for corner in args.corners}
        outcomes = {corner: future.result() for corner, future in sessions.items()}

    for corner in args.corners:
        rows = signoff_rows(args.signoff, args.mode, corner)
        results, warnings = outcomes[corner]
        for warning in warnings:
            lines.append(f"  {corner}: session warning: {warning}")
            failures += 1
        found = {}
        for line in results.read_text().splitlines():
            fields = line.split("\t")
            found[(fields[0], fields[1], fields[2])] = fields[3:]
        worst = {}
        table = open(work / f"{corner}.comparison", "w")
        for row in rows:
            key = (row["side"], row["start"], row["end"])
            if key not in found:
                raise CheckError(f"{corner}: no answer for {key}")
            answer = found[key]
            checked += 1
            if answer[0] == "NOPATH":
                lines.append(f"  {corner} {row['check']} {row['start']} -> {row['end']}: no path in the views, "
                             f"sign-off {row['slack']:.4f}")
                failures += 1
                continue
            slack = float(answer[0])
            delta = (slack - row["slack"]) * 1000
            table.write(f"{row['check']}\t{row['start']}\t{row['end']}\t{row['slack']:.6f}\t{slack:.6f}\t{delta:+.3f}\n")
            port = row["end"] if is_port(row["end"]) else row["start"]
            group = (corner, row["check"], port.split("[")[0])
            if group not in worst or abs(delta) > abs(worst[group][0]):
                worst[group] = (delta, row, slack)
            if abs(delta) > args.tolerance_ps:
                failures += 1
                if failures <= 20:
                    lines.append(f"  {corner} {row['check']} {row['start']} -> {row['end']}: views {slack:.4f}, "
                                 f"sign-off {row['slack']:.4f} ns ({delta:+.1f} ps)")
        table.close()
        for (group_corner, check, port), (delta, row, slack) in sorted(worst.items()):
            lines.append(f"  {group_corner:13} {check:13} {port:10} worst difference {delta:+7.2f} ps "
                         f"(views {slack:.4f}, sign-off {row['slack']:.4f} ns, {row['start']} -> {row['end']})")
    return checked, failures, lines


def signoff_faults(signoff, routed_def, mode, top, constraint_dir="constraints"):
    # The sign-off run must be of this layout and of the project's current constraints for the mode.
    report = Path(signoff) / "report.json"
    if not report.is_file():
        return [f"{report} does not exist"], ""
    inputs = json.loads(report.read_text()).get("inputs", {})
    routed = sha256(routed_def)
    faults = []
    signed = [name for name, digest in inputs.items() if name.endswith(".def")]
    if len(signed) != 1 or inputs[signed[0]] != routed:
        faults.append(f"{report} is not of {routed_def}: its DEF is {signed} with "
                      f"{[inputs[name][:12] for name in signed]}, the routed DEF has {routed[:12]}")
    constraints = f"{constraint_dir}/{top}_{mode}.sdc"
    if inputs.get(constraints) != sha256(ROOT / constraints):
        faults.append(f"{report} was made with another {constraints}")
    return faults, routed


def main():
    parser = argparse.ArgumentParser(description="Consistency of the hand-off view folder, and port slacks "
                                                 "from the views alone against sign-off's.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--routed-def", required=True, help="the routed DEF that the views were built from")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of that layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--corners", default="ss_100C_1v60,ff_n40C_1v95")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--current", action="store_true",
                        help="only say whether the sign-off run is of this layout and these constraints")
    parser.add_argument("--self-test", metavar="SDC",
                        help="time with this constraint file in place of the views' own, and pass only when the "
                             "port slacks then disagree with sign-off")
    args = parser.parse_args()
    args.corners = args.corners.split(",")
    views = Path(args.views).resolve()
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    lines = []
    failures = 0
    try:
        # SIGN-OFF RUN OF THIS LAYOUT
        faults, routed = signoff_faults(args.signoff, args.routed_def, args.mode, args.top, args.constraints)
        if args.current:
            lines += [f"  {fault}" for fault in faults]
            lines.append("sign-off run " + ("is current" if not faults else "is NOT current"))
            return finish(args, lines, 0 if not faults else 1)
        if faults:
            raise CheckError("; ".join(faults))
        lines.append(f"sign-off figures from {Path(args.signoff) / 'report.json'} (DEF {routed[:12]})")

        if args.self_test:
            # Three bad inputs: the project's constraints as written, the netlist without its antenna
            # diodes, and the abstract with one pin renamed. The self-test passes only when the first
            # fails the stand-alone and the port slack checks, the second the instance check and the
            # third the port check.
            sdc = Path(args.self_test).resolve()
            lines.append(f"self-test: {sdc} in place of {args.top}_{args.mode}.sdc")
            standalone = standalone_faults(sdc)
            lines.append(f"stand-alone constraints: {len(standalone)} faults" +
                         (f", first {standalone[0]}" if standalone else ""))
            checked, slack_failures, slack_lines = compare(args, views, sdc, work)
            lines += slack_lines
            lines.append(f"port slacks: {slack_failures} of {checked} paths beyond {args.tolerance_ps:g} ps")
            stripped = work / f"{args.top}_no_diodes.v"
            text = (views / f"{args.top}.v").read_text()
            kept = [line for line in text.splitlines(keepends=True) if "__diode_" not in line]
            if len(kept) == len(text.splitlines()):
                raise CheckError(f"{args.top}.v has no antenna diode to leave out")
            stripped.write_text("".join(kept))
            lines.append(f"self-test: {stripped.name} with {len(text.splitlines()) - len(kept)} diode lines left out")
            netlist_lines, netlist_failures = netlist_faults(stripped, views, args.top)
            lines += netlist_lines
            renamed = work / f"{args.top}_renamed_pin.lef"
            abstract = (views / f"{args.top}.lef").read_text()
            pin = re.search(r"^\s*PIN\s+(\S+)", abstract, re.M).group(1)
            renamed.write_text(re.sub(rf"\b(PIN|END)\s+{re.escape(pin)}\b", rf"\1 {pin}_renamed", abstract))
            lines.append(f"self-test: {renamed.name} with pin {pin} renamed")
            port_lines, port_failures = port_faults(views, args.top, lef=renamed)
            lines += port_lines
            passed = bool(standalone) and slack_failures > 0 and netlist_failures > 0 and port_failures > 0
            lines.append("VIEW CHECK SELF-TEST " + ("PASS: every bad input fails" if passed
                                                    else "FAIL: a bad input passed a check"))
            return finish(args, lines, 0 if passed else 1)

        # VIEW LIST
        missing = [name for name in expected_views(args.top) if not (views / name).is_file()]
        for name in missing:
            lines.append(f"  missing view {name}")
        failures += len(missing)
        lines.append(f"views: {len(expected_views(args.top)) - len(missing)} of {len(expected_views(args.top))} present")

        # STAND-ALONE CONSTRAINTS
        for mode in MODES:
            sdc = views / f"{args.top}_{mode}.sdc"
            if not sdc.is_file():
                continue
            faults = standalone_faults(sdc)
            lines += [f"  {fault}" for fault in faults]
            failures += len(faults)
            lines.append(f"constraints {sdc.name}: " + ("stand-alone" if not faults else f"{len(faults)} faults"))

        # PORTS
        if not missing:
            port_lines, port_failures = port_faults(views, args.top)
            lines += port_lines
            failures += port_failures

        # NETLIST AGAINST PARASITICS
        netlist_lines, netlist_failures = netlist_faults(views / f"{args.top}.v", views, args.top)
        lines += netlist_lines
        failures += netlist_failures

        # PORT SLACKS
        sdc = views / f"{args.top}_{args.mode}.sdc"
        checked, slack_failures, slack_lines = compare(args, views, sdc, work)
        lines += slack_lines
        failures += slack_failures
        lines.append(f"port slacks in {args.mode}: {checked - slack_failures} of {checked} paths within "
                     f"{args.tolerance_ps:g} ps of sign-off")
    except (OSError, CheckError, ValueError, KeyError) as error:
        lines.append(f"VIEW CHECK FAIL: {error}")
        return finish(args, lines, 1)

    lines.append("VIEW CHECK " + ("PASS" if failures == 0 else f"FAIL: {failures} faults"))
    return finish(args, lines, 0 if failures == 0 else 1)


def finish(args, lines, status):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
