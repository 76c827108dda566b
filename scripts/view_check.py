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
    names += [f"{top}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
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


# REFERENCE PINS
CLOCK_WORDS = re.compile(r"-clock\s+(?:\[get_clocks\s+\{([^}]*)\}\]|(\S+))")
PIN_WORDS = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")


def reference_pins(sdc):
    # {clock: {pin}} of every -reference_pin in the file, and the clock named on the same line.
    pins = {}
    for line in Path(sdc).read_text().splitlines():
        code = line.split("#", 1)[0]
        pin = PIN_WORDS.search(code)
        if not pin:
            continue
        clock = CLOCK_WORDS.search(code)
        if not clock:
            raise CheckError(f"{Path(sdc).name}: a reference pin without its clock: {line.strip()}")
        pins.setdefault(clock.group(1) or clock.group(2), set()).add(pin.group(1))
    return pins


def reference_faults(sdc, signoff, mode, corner):
    # The file resolved at a corner must name the pins that sign-off took at that corner, clock by clock.
    effective = Path(signoff) / "timing" / mode / corner / "effective.sdc"
    if not effective.is_file():
        raise CheckError(f"{effective} does not exist")
    theirs = reference_pins(effective)
    if not theirs:
        raise CheckError(f"{effective}: no reference pins read")
    ours = reference_pins(sdc)
    faults = []
    for clock in sorted(set(theirs) | set(ours)):
        if ours.get(clock) != theirs.get(clock):
            faults.append(f"{mode} {corner} {clock}: {Path(sdc).name} names {sorted(ours.get(clock, []))}, "
                          f"sign-off {sorted(theirs.get(clock, []))}")
    return len(theirs), faults


def reference_table(path):
    # {(file, clock, corner): (pin, latency, mean)} from reference_pins.txt, in ns.
    table = {}
    header = ["constraints", "mode", "clock", "corner", "pin", "latency", "mean"]
    seen_header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == header:
            seen_header = True
            continue
        if len(fields) != len(header) or not seen_header:
            raise CheckError(f"{Path(path).name}:{number}: cannot read '{line}'")
        name, _, clock, corner, pin, latency, mean = fields
        table[(name, clock, corner)] = (pin, float(latency), float(mean))
    if not table:
        raise CheckError(f"{Path(path).name}: no rows read")
    return table


def mode_file_offsets(views, top):
    # How far each mode file's pin lies from the pin of the corner's own file, in ps; the port slacks
    # of the two files differ by exactly that.
    table = reference_table(views / "reference_pins.txt")
    lines = []
    for mode in MODES:
        name = f"{top}_{mode}.sdc"
        worst = None
        for corner in CORNERS:
            own = f"{top}_{mode}_{corner}.sdc"
            clocks = sorted({clock for (file, clock, at) in table if file == own and at == corner})
            if not clocks:
                raise CheckError(f"reference_pins.txt has no row of {own}")
            for clock in clocks:
                if (name, clock, corner) not in table:
                    raise CheckError(f"reference_pins.txt has no row of {name} for {clock} at {corner}")
                offset = (table[(name, clock, corner)][1] - table[(own, clock, corner)][1]) * 1000
                if worst is None or abs(offset) > abs(worst[0]):
                    worst = (offset, clock, corner)
        lines.append(f"constraints {name}, resolved with every corner loaded: port budgets up to "
                     f"{abs(worst[0]):.1f} ps from those of each corner's own file ({worst[1]} at {worst[2]}, "
                     f"{worst[0]:+.1f} ps); not compared with sign-off")
    return lines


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


def run_session(args, views, sdc, mode, corner, work):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    libs = [kit / f"sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"]
    libs += [kit / f"sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib" for macro in MACROS]
    for path in libs:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    name = f"{mode}_{corner}"
    queries = work / f"{name}.queries"
    results = work / f"{name}.results"
    log = work / f"{name}.log"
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
            raise CheckError(f"{name}: timing session timed out, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "view check: paths written" not in text:
        raise CheckError(f"{name}: timing session failed (exit {result.returncode}), see {log}")
    faults = [line for line in text.splitlines()
              if line.startswith("[ERROR") or (line.startswith("[WARNING") and "STA-1010" not in line)]
    return results, faults


def compare(args, views, sdcs, work):
    # sdcs maps each mode and corner to the constraint file that times it.
    lines = []
    failures = 0
    checked = 0
    worst = None
    rows = {}
    for (mode, corner) in sdcs:
        rows[(mode, corner)] = signoff_rows(args.signoff, mode, corner)
        queries = work / f"{mode}_{corner}.queries"
        queries.write_text("".join(f"{row['side']}\t{row['start']}\t{row['end']}\n" for row in rows[(mode, corner)]))

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(sdcs)))) as pool:
        sessions = {key: pool.submit(run_session, args, views, sdc, *key, work) for key, sdc in sdcs.items()}
        outcomes = {key: future.result() for key, future in sessions.items()}

    listed = 0
    for (mode, corner), session_rows in rows.items():
        results, warnings = outcomes[(mode, corner)]
        for warning in warnings:
            lines.append(f"  {mode} {corner}: session warning: {warning}")
            failures += 1
        found = {}
        for line in results.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) < 4:
                raise CheckError(f"{mode} {corner}: cannot read '{line}' in {results}")
            found[(fields[0], fields[1], fields[2])] = fields[3:]
        within = 0
        session_worst = None
        with open(work / f"{mode}_{corner}.comparison", "w") as table:
            for row in session_rows:
                key = (row["side"], row["start"], row["end"])
                if key not in found:
                    raise CheckError(f"{mode} {corner}: no answer for {key}")
                answer = found[key]
                checked += 1
                if answer[0] == "NOPATH":
                    lines.append(f"  {mode} {corner} {row['check']} {row['start']} -> {row['end']}: no path in the "
                                 f"views, sign-off {row['slack']:.4f}")
                    failures += 1
                    continue
                slack = float(answer[0])
                delta = (slack - row["slack"]) * 1000
                table.write(f"{row['check']}\t{row['start']}\t{row['end']}\t{row['slack']:.6f}\t{slack:.6f}\t"
                            f"{delta:+.3f}\n")
                described = (f"{mode} {corner} {row['check']} {row['start']} -> {row['end']}, views {slack:.4f}, "
                             f"sign-off {row['slack']:.4f} ns")
                if session_worst is None or abs(delta) > abs(session_worst[0]):
                    session_worst = (delta, described)
                if abs(delta) <= args.tolerance_ps:
                    within += 1
                    continue
                failures += 1
                listed += 1
                if listed <= 20:
                    lines.append(f"  beyond {args.tolerance_ps:g} ps: {described} ({delta:+.1f} ps)")
        if session_worst is None:
            raise CheckError(f"{mode} {corner}: no port path timed")
        if worst is None or abs(session_worst[0]) > abs(worst[0]):
            worst = session_worst
        lines.append(f"  {mode:12} {corner:13} {within:5} of {len(session_rows):5} port paths within "
                     f"{args.tolerance_ps:g} ps, worst difference {session_worst[0]:+7.3f} ps ({session_worst[1]})")
    return checked, failures, worst, lines


def signoff_faults(signoff, routed_def, modes, top, constraint_dir="constraints"):
    # The sign-off run must be of this layout and of the project's current constraints for the modes.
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
    for mode in modes:
        constraints = f"{constraint_dir}/{top}_{mode}.sdc"
        # A constraint file may be a link, which the run records under the name that it resolves to.
        resolved = str((ROOT / constraints).resolve().relative_to(ROOT.resolve()))
        digest = inputs.get(constraints, inputs.get(resolved))
        if digest != sha256(ROOT / constraints):
            faults.append(f"{report} was made with another {constraints}")
    return faults, routed


def self_test(args, views, work):
    # Four bad inputs. The project's functional constraints as written stand in for those resolved
    # at each corner and must fail the stand-alone, reference pin and port slack checks. The views'
    # own functional constraints resolved over every corner together stand in for each corner's and
    # must fail the reference pin check. The netlist without its antenna diodes must fail the
    # instance check and the abstract with one pin renamed the port check.
    lines = []
    mode = "func"
    sdc = Path(args.self_test).resolve()
    lines.append(f"self-test: {sdc} in place of {args.top}_{mode}_<corner>.sdc")
    standalone = standalone_faults(sdc)
    lines.append(f"stand-alone constraints: {len(standalone)} faults" +
                 (f", first {standalone[0]}" if standalone else ""))
    unresolved = []
    for corner in args.corners:
        unresolved += reference_faults(sdc, args.signoff, mode, corner)[1]
    lines += [f"  {fault}" for fault in unresolved[:3]]
    lines.append(f"reference pins: {len(unresolved)} clocks and corners unlike sign-off")
    checked, slack_failures, worst, slack_lines = compare(args, views, {(mode, corner): sdc for corner in args.corners},
                                                          work)
    lines += slack_lines
    lines.append(f"port slacks: {slack_failures} of {checked} paths beyond {args.tolerance_ps:g} ps")

    together = views / f"{args.top}_{mode}.sdc"
    lines.append(f"self-test: {together.name} in place of {args.top}_{mode}_<corner>.sdc")
    merged = []
    for corner in args.corners:
        merged += reference_faults(together, args.signoff, mode, corner)[1]
    lines += [f"  {fault}" for fault in merged[:3]]
    lines.append(f"reference pins: {len(merged)} clocks and corners unlike sign-off")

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

    passed = (bool(standalone) and bool(unresolved) and slack_failures > 0 and bool(merged) and
              netlist_failures > 0 and port_failures > 0)
    lines.append("VIEW CHECK SELF-TEST " + ("PASS: every bad input fails" if passed
                                            else "FAIL: a bad input passed a check"))
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description="Consistency of the hand-off view folder, and port slacks "
                                                 "from the views alone against sign-off's.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--routed-def", required=True, help="the routed DEF that the views were built from")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of that layout")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--current", action="store_true",
                        help="only say whether the sign-off run is of this layout and these constraints")
    parser.add_argument("--self-test", metavar="SDC",
                        help="time func with this constraint file in place of the views' own at each corner, and "
                             "pass only when every bad input fails")
    args = parser.parse_args()
    args.modes = args.modes.split(",")
    args.corners = args.corners.split(",")
    views = Path(args.views).resolve()
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    lines = []
    failures = 0
    try:
        # SIGN-OFF RUN OF THIS LAYOUT
        faults, routed = signoff_faults(args.signoff, args.routed_def, args.modes, args.top, args.constraints)
        if args.current:
            lines += [f"  {fault}" for fault in faults]
            lines.append("sign-off run " + ("is current" if not faults else "is NOT current"))
            return finish(args, lines, 0 if not faults else 1)
        if faults:
            raise CheckError("; ".join(faults))
        lines.append(f"sign-off figures from {Path(args.signoff) / 'report.json'} (DEF {routed[:12]})")

        if args.self_test:
            test_lines, passed = self_test(args, views, work)
            return finish(args, lines + test_lines, 0 if passed else 1)

        # VIEW LIST
        missing = [name for name in expected_views(args.top) if not (views / name).is_file()]
        for name in missing:
            lines.append(f"  missing view {name}")
        failures += len(missing)
        lines.append(f"views: {len(expected_views(args.top)) - len(missing)} of {len(expected_views(args.top))} present")

        # STAND-ALONE CONSTRAINTS
        for name in [f"{args.top}_{mode}.sdc" for mode in MODES] + \
                [f"{args.top}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]:
            sdc = views / name
            if not sdc.is_file():
                continue
            faults = standalone_faults(sdc)
            lines += [f"  {fault}" for fault in faults]
            failures += len(faults)
            lines.append(f"constraints {sdc.name}: " + ("stand-alone" if not faults else f"{len(faults)} faults"))

        # REFERENCE PINS
        compared = 0
        unlike = []
        for mode in args.modes:
            for corner in args.corners:
                count, faults = reference_faults(views / f"{args.top}_{mode}_{corner}.sdc", args.signoff, mode, corner)
                compared += count
                unlike += faults
        lines += [f"  {fault}" for fault in unlike]
        failures += len(unlike)
        lines.append(f"reference pins: {compared - len(unlike)} of {compared} clocks in {len(args.modes)} modes at "
                     f"{len(args.corners)} corners as in sign-off's constraints")
        lines += mode_file_offsets(views, args.top)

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
        # Each mode at each corner is timed with the constraints resolved at that corner.
        sdcs = {(mode, corner): views / f"{args.top}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners}
        checked, slack_failures, worst, slack_lines = compare(args, views, sdcs, work)
        lines += slack_lines
        failures += slack_failures
        lines.append(f"port slacks: {checked - slack_failures} of {checked} port paths in {len(args.modes)} modes at "
                     f"{len(args.corners)} corners within {args.tolerance_ps:g} ps of sign-off, worst difference "
                     f"{worst[0]:+.3f} ps ({worst[1]})")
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
