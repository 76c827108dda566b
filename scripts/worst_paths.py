#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "scan_shift", "scan_capture"]
CLOCKS = ["clk_core", "clk_dac", "clk_reg"]
EXCEPTION_GROUPS = ["path delay", "asynchronous"]
NUMBER = r"-?\d+(?:\.\d+)?"

DRIVER_ROW = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)"
                        rf"(?:\s+\((\S+)\))?$")
PIN_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
STEP_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?(clock (\S+) \((rise|fall) edge\)|"
                      r"clock source latency|clock network delay \((?:ideal|propagated)\)|(?:inter-)?clock uncertainty|"
                      r"clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|"
                      r"input external delay|output external delay|max_delay|min_delay|"
                      r"time borrowed from endpoint)$")
TOTAL_ROW = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
BORROW_ROW = re.compile(rf"^(\S+ nominal pulse width|clock latency difference|library setup time|"
                        rf"CRPR difference|max time borrow|actual time borrow)\s+({NUMBER})$")
WARNING_ROW = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")
POINT = re.compile(r"^(\S+)(?: \((.+)\))?$")


class ReportError(Exception):
    pass


# PARSING
def parse_report(path, path_type):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    paths = []
    warnings = []
    current = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if line.startswith("Startpoint: "):
            if current is not None:
                paths.append(finish(current, where))
            start, start_kind = point(line, where)
            current = {"start": start, "start_kind": start_kind, "end": None, "end_kind": None,
                       "group": None, "type": None, "rows": [], "steps": [], "totals": {}, "borrow": False,
                       "last": "start"}
            continue
        if current is None:
            if not stripped:
                continue
            if WARNING_ROW.match(line):
                warnings.append(stripped)
                continue
            raise ReportError(f"{where}: cannot read {stripped!r} before the first path")
        if not stripped or set(stripped) == {"-"}:
            continue
        if stripped.startswith("(") and stripped.endswith(")") and current["last"] in ("start", "end"):
            current[f"{current['last']}_kind"] = stripped[1:-1]
            continue
        current["last"] = None
        if line.startswith("Endpoint: "):
            current["end"], current["end_kind"] = point(line, where)
            current["last"] = "end"
        elif line.startswith("Path Group: "):
            current["group"] = line.split(None, 2)[2]
        elif line.startswith("Path Type: "):
            current["type"] = line.split(None, 2)[2]
        elif stripped.startswith("Fanout") and stripped.endswith("Description"):
            pass
        elif match := DRIVER_ROW.match(line):
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            current["rows"].append({"kind": "driver", "fanout": int(fanout), "cap": float(cap), "slew": float(slew),
                                    "delay": float(delay), "time": float(time), "pin": pin, "cell": cell or ""})
        elif match := PIN_ROW.match(line):
            slew, delay, time, edge, pin, cell = match.groups()
            current["rows"].append({"kind": "pin", "slew": float(slew), "delay": float(delay), "time": float(time),
                                    "pin": pin, "cell": cell})
        elif match := STEP_ROW.match(line):
            delay, time, label, clock, edge = match.groups()
            step = {"kind": "step", "label": label, "delay": float(delay), "time": float(time), "clock": clock,
                    "edge": edge}
            current["rows"].append(step)
            current["steps"].append(step)
        elif match := TOTAL_ROW.match(line):
            value, label = match.groups()
            key = label.split()[0] if label.startswith("slack") else label
            current["totals"].setdefault(key, []).append(float(value))
            current["rows"].append({"kind": "total", "label": label})
        elif stripped == "Time Borrowing Information":
            current["borrow"] = True
        elif BORROW_ROW.match(stripped) and current["borrow"]:
            pass
        else:
            raise ReportError(f"{where}: cannot read {stripped!r}")
    if current is not None:
        paths.append(finish(current, f"{path}: end"))
    for item in paths:
        if item["type"] != path_type:
            raise ReportError(f"{path}: path to {item['end']} is of type {item['type']}, not {path_type}")
    return paths, warnings


def point(line, where):
    match = POINT.match(line.split(None, 1)[1].strip())
    if not match:
        raise ReportError(f"{where}: cannot read {line.strip()!r}")
    return match.group(1), match.group(2)


def finish(path, where):
    for key in ("end", "group", "type"):
        if path[key] is None:
            raise ReportError(f"{where}: path from {path['start']} has no {key}")
    for key in ("data arrival time", "data required time", "slack"):
        if key not in path["totals"]:
            raise ReportError(f"{where}: path from {path['start']} has no {key}")
    path["slack"] = path["totals"]["slack"][-1]
    path["arrival"] = path["totals"]["data arrival time"][0]
    path["required"] = path["totals"]["data required time"][0]
    return path


# ANALYSIS
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def describe(path):
    # Split the path at the rows that the timer prints: launch clock, data, capture clock.
    rows = path["rows"]
    split = next((i for i, row in enumerate(rows) if row["kind"] == "total"), None)
    launch = rows[:split]
    capture = rows[split + 1:]
    start_instance = path["start"]
    edges = [row for row in launch if row["kind"] == "step" and row["clock"]]
    launch_edge = edges[0]["time"] if edges else 0.0

    start_port = "input port" in (path["start_kind"] or "")
    end_port = "output port" in (path["end_kind"] or "")
    data_from = None
    for index, row in enumerate(launch):
        if start_port and row["kind"] == "step" and row["label"] == "input external delay":
            data_from = index
            break
        if not start_port and row["kind"] == "driver" and instance_of(row["pin"]) == start_instance:
            data_from = index
            break
    if data_from is None:
        raise ReportError(f"path from {path['start']} to {path['end']}: the launch point is not in the report")

    clock_pins = [row for row in launch[:data_from] if row["kind"] == "pin"]
    launch_latency = (clock_pins[-1]["time"] - launch_edge) if clock_pins else None
    data = [row for row in launch[data_from:] if row["kind"] == "driver"]
    if start_port:
        start_row = None
        logic = [row for row in data if row["cell"] != "in"]
        data_delay = path["arrival"] - launch[data_from]["time"]
    else:
        start_row = data[0]
        logic = data[1:]
        data_delay = path["arrival"] - (clock_pins[-1]["time"] if clock_pins else launch_edge)
    end_pin = next((row for row in reversed(launch) if row["kind"] in ("pin", "driver")), None)

    capture_edges = [row for row in capture if row["kind"] == "step" and row["clock"]]
    capture_pins = [row for row in capture if row["kind"] == "pin"]
    capture_latency = None
    if capture_edges and capture_pins:
        capture_latency = capture_pins[-1]["time"] - capture_edges[0]["time"]
    labels = {row["label"]: row["delay"] for row in path["steps"]}
    start_cell = start_row["cell"] if start_row else "port"
    end_cell = end_pin["cell"] if end_pin else ""
    largest = max(logic, key=lambda row: row["delay"], default=None)
    return {
        "launch_clock": edges[0]["clock"] if edges else "-",
        "capture_clock": capture_edges[0]["clock"] if capture_edges else "-",
        "launch_latency": launch_latency,
        "capture_latency": capture_latency,
        "start_cell": start_cell,
        "start_delay": start_row["delay"] if start_row else None,
        "end_pin": end_pin["pin"] if end_pin else path["end"],
        "end_cell": end_cell,
        "stages": len(logic),
        "logic_delay": sum(row["delay"] for row in logic),
        "data_delay": data_delay,
        "largest": largest,
        "start_port": start_port,
        "end_port": end_port,
        "labels": labels,
        "borrow": path["borrow"],
    }


def stages(count):
    return f"{count} stage" + ("" if count == 1 else "s")


def limiter(path, info, check):
    labels = info["labels"]
    end_lib_pin = info["end_pin"].rsplit("/", 1)[-1]
    if path["group"] == "asynchronous":
        return f"{'recovery' if check == 'setup' else 'removal'} at a reset pin, {stages(info['stages'])}"
    if "max_delay" in labels or "min_delay" in labels:
        bound = labels.get("max_delay", labels.get("min_delay"))
        return f"crossing {'max' if 'max_delay' in labels else 'min'}_delay {bound:.3f} ns, {stages(info['stages'])}"
    if info["start_port"]:
        return (f"port budget, input delay {labels.get('input external delay', 0.0):.3f} ns, "
                f"{stages(info['stages'])}")
    if info["end_port"]:
        return f"port budget, output delay {labels.get('output external delay', 0.0):.3f} ns"
    if info["start_cell"].startswith("sky130_sram"):
        return f"macro read, clock to output {info['start_delay']:.3f} ns"
    if info["end_cell"].startswith("sky130_sram"):
        return f"macro pin {end_lib_pin}"
    if info["borrow"]:
        return "lockup latch, time borrowing"
    if check == "hold":
        kind = "scan chain" if end_lib_pin == "SCD" else "data pin"
        domains = "same clock" if info["launch_clock"] == info["capture_clock"] else "cross-domain"
        return f"{kind}, {domains}, {stages(info['stages'])}"
    largest = info["largest"]
    biggest = f", largest stage {largest['cell'].removeprefix('sky130_fd_sc_hd__')} {largest['delay']:.3f} ns" \
        if largest else ""
    return (f"logic depth, {stages(info['stages'])} taking {info['logic_delay']:.3f} of {info['data_delay']:.3f} ns"
            f"{biggest}")


def detail(info):
    parts = [f"data {info['data_delay']:.3f} ns"]
    if info["launch_latency"] is not None and info["capture_latency"] is not None:
        parts.append(f"clock latency {info['launch_latency']:.3f} ns at launch, {info['capture_latency']:.3f} ns "
                     f"at capture ({info['capture_latency'] - info['launch_latency']:+.3f} ns)")
    return ", ".join(parts)


# TABLE
def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser(description="Worst setup path per clock at the slow corner and worst hold path "
                                                 "per mode at the fast corner, from a sign-off run's timing reports.")
    parser.add_argument("run", nargs="?", default="build/signoff/cfr", help="sign-off output folder of one level")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--clocks", default=",".join(CLOCKS), help="path groups that every setup report must hold")
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--fast", default="ff_n40C_1v95")
    args = parser.parse_args()

    timing = Path(args.run) / "timing"
    modes = args.modes.split(",")
    clocks = args.clocks.split(",")
    try:
        setup = {}
        notes = []
        for mode in modes:
            report = timing / mode / args.slow / "setup.rpt"
            paths, warnings = parse_report(report, "max")
            notes += [f"{mode} {args.slow} setup: {warning}" for warning in sorted(set(warnings))]
            groups = {path["group"] for path in paths}
            missing = [clock for clock in clocks if clock not in groups]
            if missing:
                raise ReportError(f"{report}: no path group for {', '.join(missing)}")
            for path in paths:
                key = path["group"]
                if key not in setup or path["slack"] < setup[key][1]["slack"]:
                    setup[key] = (mode, path)

        hold = {}
        for mode in modes:
            report = timing / mode / args.fast / "hold.rpt"
            paths, warnings = parse_report(report, "min")
            notes += [f"{mode} {args.fast} hold: {warning}" for warning in sorted(set(warnings))]
            if not paths:
                raise ReportError(f"{report}: no paths")
            hold[mode] = min(paths, key=lambda path: path["slack"])

        header = ["group", "mode", "start", "end", "slack ns", "limited by", "detail"]
        order = clocks + [group for group in EXCEPTION_GROUPS if group in setup]
        order += sorted(group for group in setup if group not in order)
        setup_rows = []
        for group in order:
            mode, path = setup[group]
            info = describe(path)
            setup_rows.append([group, mode, literal(path["start"]), literal(path["end"]), f"{path['slack']:.3f}",
                               limiter(path, info, "setup"), detail(info)])
        hold_rows = []
        for mode in modes:
            path = hold[mode]
            info = describe(path)
            hold_rows.append([path["group"], mode, literal(path["start"]), literal(path["end"]),
                              f"{path['slack']:.3f}", limiter(path, info, "hold"), detail(info)])
    except (ReportError, OSError) as error:
        print(f"WORST PATHS FAIL: cannot judge: {error}")
        return 1

    lines = rst_table(f"Worst setup path per path group at {args.slow}", header, setup_rows)
    lines.append("")
    lines += rst_table(f"Worst hold path per mode at {args.fast}", header, hold_rows)
    lines.append("")
    lines.append(f"Read from {timing}, setup.rpt at {args.slow} and hold.rpt at {args.fast} in "
                 f"{', '.join(modes)}. Delays in a driver row include the wire to that cell, so cell and wire "
                 "delay are not separated.")
    for note in notes:
        lines.append(f"  note: {note}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
