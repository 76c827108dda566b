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
            elif words[0] == "*I" and len(words) >= 2:
                instance = words[1].rsplit(":", 1)[0]
                instances.add(names.get(instance, unescape(instance)))
    if not instances:
        raise CheckError(f"{path}: no instance pins read")
    return instances


# PORT SLACKS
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
        if end.startswith(PORT_PREFIXES) or start.startswith(PORT_PREFIXES):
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
            port = row["end"] if row["end"].startswith(PORT_PREFIXES) else row["start"]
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


def signoff_faults(signoff, routed_def, mode, top):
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
    constraints = f"constraints/{top}_{mode}.sdc"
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
        faults, routed = signoff_faults(args.signoff, args.routed_def, args.mode, args.top)
        if args.current:
            lines += [f"  {fault}" for fault in faults]
            lines.append("sign-off run " + ("is current" if not faults else "is NOT current"))
            return finish(args, lines, 0 if not faults else 1)
        if faults:
            raise CheckError("; ".join(faults))
        lines.append(f"sign-off figures from {Path(args.signoff) / 'report.json'} (DEF {routed[:12]})")

        if args.self_test:
            sdc = Path(args.self_test).resolve()
            lines.append(f"self-test: {sdc} in place of {args.top}_{args.mode}.sdc")
            standalone = standalone_faults(sdc)
            lines.append(f"stand-alone constraints: {len(standalone)} faults" +
                         (f", first {standalone[0]}" if standalone else ""))
            checked, slack_failures, slack_lines = compare(args, views, sdc, work)
            lines += slack_lines
            lines.append(f"port slacks: {slack_failures} of {checked} paths beyond {args.tolerance_ps:g} ps")
            passed = slack_failures > 0
            lines.append("VIEW CHECK SELF-TEST " + ("PASS: the port slacks disagree with sign-off" if passed
                                                    else "FAIL: the bad constraints reproduce sign-off"))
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

        # NETLIST AGAINST PARASITICS
        netlist = netlist_instances(views / f"{args.top}.v")
        for corner in CORNERS:
            spef = views / f"{args.top}_{corner}.spef"
            if not spef.is_file():
                continue
            named = spef_instances(spef)
            extra = sorted(named - netlist)
            unnamed = sorted(netlist - named)
            if extra:
                lines.append(f"  {spef.name}: {len(extra)} instances not in {args.top}.v, first {extra[:5]}")
            if unnamed:
                lines.append(f"  {spef.name}: {len(unnamed)} instances of {args.top}.v not named, first {unnamed[:5]}")
            failures += bool(extra) + bool(unnamed)
            lines.append(f"netlist against {spef.name}: {len(netlist)} instances, {len(named)} named in the "
                         f"parasitics, {len(extra)} only there, {len(unnamed)} only in the netlist")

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
