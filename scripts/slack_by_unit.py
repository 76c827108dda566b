#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

from worst_paths import ReportError, describe, parse_report

HEADER = ["slack", "group", "endpoint", "startpoint", "launch_clock", "capture_clock"]
CHECKS = ["setup", "hold"]


# ENDPOINT LIST
def read_endpoints(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ReportError(f"{path}: the first line is not the header {HEADER}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
        try:
            slack = float(fields[0])
        except ValueError:
            raise ReportError(f"{path}:{number}: slack {fields[0]!r} is not a number") from None
        rows.append({"slack": slack, "group": fields[1], "endpoint": fields[2], "startpoint": fields[3],
                     "launch": fields[4], "capture": fields[5]})
    if not rows:
        raise ReportError(f"{path}: no endpoints")
    return rows


def unit_of(name):
    # A pin is INSTANCE/PIN and a port has no slash. Cells at the top (lockup latches, gates where a
    # reset bound ends) have no dot in their name.
    if "/" not in name:
        return "ports"
    instance = name.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def worst_by_endpoint(rows):
    # An endpoint timed in two path groups counts once, with its worse slack.
    worst = {}
    for row in rows:
        name = row["endpoint"]
        if name not in worst or row["slack"] < worst[name]["slack"]:
            worst[name] = row
    return worst


def by_unit(rows, limit):
    units = {}
    for name, row in worst_by_endpoint(rows).items():
        unit = units.setdefault(unit_of(name), {"endpoints": 0, "below": 0, "worst": None, "tns": 0.0})
        unit["endpoints"] += 1
        if unit["worst"] is None or row["slack"] < unit["worst"]:
            unit["worst"] = row["slack"]
        if row["slack"] < limit:
            unit["below"] += 1
        if row["slack"] < 0.0:
            unit["tns"] += row["slack"]
    return units


def family_of(name):
    # A register bank: the instance with every index starred and the mapped cell's suffix dropped.
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    return re.sub(r"\[\d+\]", "[*]", instance.split("$", 1)[0])


def by_family(rows, limit):
    families = {}
    for name, row in worst_by_endpoint(rows).items():
        if row["slack"] < limit:
            family = families.setdefault(family_of(name), {"below": 0, "worst": None, "tns": 0.0})
            family["below"] += 1
            family["tns"] += min(row["slack"], 0.0)
            if family["worst"] is None or row["slack"] < family["worst"]:
                family["worst"] = row["slack"]
    return families


# CORNER SUMMARIES
def read_summary(path):
    # Keyed by the run's folder, since two runs may time the same mode.
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    run = path.parent.name
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            mode, corner, check, worst, tns, failing = fields
            figures[(run, mode, corner, check)] = (float(worst.removeprefix("worst ")), float(tns.removeprefix("tns ")),
                                              int(failing.removeprefix("failing ")))
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read {line!r}") from None
        if check not in CHECKS:
            raise ReportError(f"{path}:{number}: unknown check {check!r}")
    if not figures:
        raise ReportError(f"{path}: no figures")
    return figures


# PATH READING
def read_path(path):
    info = describe(path)
    rows = path["rows"]
    split = next(i for i, row in enumerate(rows) if row["kind"] == "total")
    launch = rows[:split]
    if info["start_port"]:
        start = next(i for i, row in enumerate(launch)
                     if row["kind"] == "step" and row["label"] == "input external delay")
    else:
        start = next(i for i, row in enumerate(launch)
                     if row["kind"] == "driver" and row["pin"].rsplit("/", 1)[0] == path["start"])
    # With input pins in the report, an input pin's delay is the wire to it from its driver.
    wires = [row for row in launch[start:] if row["kind"] == "pin"]
    longest = max(wires, key=lambda row: row["delay"], default=None)
    adders = [row for row in launch[start:] if row["kind"] == "driver"
              and row["cell"].removeprefix("sky130_fd_sc_hd__").startswith(("fa_", "ha_"))]
    macros = {row["cell"] for row in launch[start:] if row["kind"] in ("pin", "driver")}
    gates = [[row["pin"].rsplit("/", 1)[0] for row in part if row["kind"] == "driver" and "lclkp" in row["cell"]]
             for part in (launch[:start], rows[split + 1:])]
    skew = None
    if info["launch_latency"] is not None and info["capture_latency"] is not None:
        skew = info["capture_latency"] - info["launch_latency"]
    return {
        "unit": end_unit(path),
        "group": path["group"],
        "start": path["start"],
        "end": path["end"],
        "slack": path["slack"],
        "stages": info["stages"],
        "logic": info["logic_delay"],
        "data": info["data_delay"],
        "arrival": path["arrival"],
        "launch": info["launch_latency"],
        "capture": info["capture_latency"],
        "skew": skew,
        "crpr": info["labels"].get("clock reconvergence pessimism"),
        "wire_total": sum(row["delay"] for row in wires),
        "wire_longest": longest,
        "largest": info["largest"],
        "adders": (len(adders), sum(row["delay"] for row in adders)),
        "macro": sorted(cell for cell in macros if cell.startswith("sky130_sram")),
        "launch_gates": gates[0],
        "capture_gates": gates[1],
    }


def end_unit(path):
    # The report names a register endpoint by its instance and a port by its name.
    end = path["end"]
    if (path["end_kind"] or "").startswith("output port"):
        return "ports"
    return end.split(".", 1)[0] if "." in end else "top"


def read_report(report, corner):
    # The timer names the corner of each path on a line that the sign-off reports lack. It is
    # checked here and dropped, so that the sign-off report reader takes the rest.
    if not report.is_file():
        raise ReportError(f"{report} does not exist")
    kept = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if line.startswith("Corner: "):
            if line.split(None, 1)[1].strip() != corner:
                raise ReportError(f"{report}:{number}: path at {line.split(None, 1)[1]!r}, not {corner}")
            continue
        kept.append(line)
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / report.name
        copy.write_text("\n".join(kept) + "\n")
        paths, _ = parse_report(copy, "max")
    if not paths:
        raise ReportError(f"{report}: no paths")
    return paths


# TABLES
def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def ns(value):
    return "n/a" if value is None else f"{value:+.3f}"


def cell_name(cell):
    return cell.removeprefix("sky130_fd_sc_hd__")


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints at the slow corner grouped by unit, with the "
                                                 "corner summaries and a reading of the worst paths.")
    parser.add_argument("--endpoints", type=Path, required=True, help="endpoint list of the timed run")
    parser.add_argument("--limit", type=float, default=0.0, help="slack below which an endpoint is counted")
    parser.add_argument("--label", default="90 MHz")
    parser.add_argument("--margins", type=float, nargs="*", default=[0.2, 0.5, 1.0],
                        help="further slacks below which endpoints are counted by unit")
    parser.add_argument("--compare", type=Path, help="endpoint list of a reference run")
    parser.add_argument("--compare-limit", type=float, default=2.222)
    parser.add_argument("--compare-label", default="75 MHz")
    parser.add_argument("--summary", type=Path, nargs="*", default=[], help="summary.txt of each mode")
    parser.add_argument("--paths", type=Path, nargs="*", default=[], help="full path reports at the slow corner")
    parser.add_argument("--corner", default="ss_100C_1v60", help="corner of the path reports")
    args = parser.parse_args()

    try:
        rows = read_endpoints(args.endpoints)
        units = by_unit(rows, args.limit)
        compare_rows = read_endpoints(args.compare) if args.compare else None
        compare = by_unit(compare_rows, args.compare_limit) if compare_rows else {}
        summaries = {}
        for path in args.summary:
            summaries.update(read_summary(path))
        readings = []
        for report in args.paths:
            for path in read_report(report, args.corner):
                reading = read_path(path)
                reading["report"] = report.name
                readings.append(reading)
    except (ReportError, OSError, StopIteration) as error:
        print(f"SLACK BY UNIT FAIL: cannot judge: {error}")
        return 1

    lines = []

    # By unit, worst first
    order = sorted(set(units) | set(compare),
                   key=lambda unit: (units.get(unit, {}).get("worst") if unit in units else float("inf"), unit))
    header = ["unit", "endpoints", f"below {args.limit:g} ns at {args.label}", f"worst at {args.label} (ns)",
              f"TNS at {args.label} (ns)"]
    if compare_rows:
        header += [f"below {args.compare_limit:g} ns at {args.compare_label}", f"worst at {args.compare_label} (ns)"]
    table = []
    totals = {"endpoints": 0, "below": 0, "tns": 0.0, "compare": 0}
    for unit in order:
        figures = units.get(unit, {"endpoints": 0, "below": 0, "worst": None, "tns": 0.0})
        row = [f"``{unit}``", figures["endpoints"], figures["below"], ns(figures["worst"]), f"{figures['tns']:.3f}"]
        totals["endpoints"] += figures["endpoints"]
        totals["below"] += figures["below"]
        totals["tns"] += figures["tns"]
        if compare_rows:
            other = compare.get(unit, {"below": 0, "worst": None})
            row += [other["below"], ns(other["worst"])]
            totals["compare"] += other["below"]
        table.append(row)
    worst_all = min(row["slack"] for row in rows)
    total_row = ["all", totals["endpoints"], totals["below"], ns(worst_all), f"{totals['tns']:.3f}"]
    if compare_rows:
        total_row += [totals["compare"], ns(min(row["slack"] for row in compare_rows))]
    table.append(total_row)
    lines += rst_table(f"Setup endpoints at ss by unit, {args.endpoints}", header, table)

    # By unit below each margin
    if args.margins:
        margins = {margin: by_unit(rows, margin) for margin in args.margins}
        table = []
        for unit in order:
            if unit in units:
                table.append([f"``{unit}``"] + [margins[margin][unit]["below"] for margin in args.margins])
        table.append(["all"] + [sum(figures["below"] for figures in margins[margin].values())
                                for margin in args.margins])
        lines += rst_table(f"Setup endpoints at ss below each margin by unit, {args.label}",
                           ["unit"] + [f"below {margin:+g} ns" for margin in args.margins], table)

    # By register bank
    families = by_family(rows, args.limit)
    lines += rst_table(f"Register banks with endpoints below {args.limit:g} ns at {args.label}",
                       ["bank", "endpoints", "worst (ns)", "TNS (ns)"],
                       [[f"``{name}``", f["below"], ns(f["worst"]), f"{f['tns']:.3f}"]
                        for name, f in sorted(families.items(), key=lambda item: (item[1]["worst"], item[0]))])

    # By path group
    groups = {}
    for row in rows:
        group = groups.setdefault(row["group"], {"endpoints": 0, "below": 0, "worst": None})
        group["endpoints"] += 1
        group["below"] += row["slack"] < args.limit
        if group["worst"] is None or row["slack"] < group["worst"]:
            group["worst"] = row["slack"]
    lines += rst_table(f"Setup endpoints at ss by path group, {args.label}",
                       ["group", "endpoints", f"below {args.limit:g} ns", "worst (ns)"],
                       [[name, g["endpoints"], g["below"], ns(g["worst"])] for name, g in sorted(groups.items())])

    # Shift between the two runs, endpoint by endpoint
    if compare_rows:
        now = worst_by_endpoint(rows)
        before = worst_by_endpoint(compare_rows)
        shifts = {}
        for name, row in now.items():
            if name in before:
                key = f"{before[name]['group']} to {row['group']}"
                shifts.setdefault(key, []).append(before[name]["slack"] - row["slack"])
        lines += rst_table(f"Slack change from {args.compare_label} to {args.label}, endpoint by endpoint",
                           ["group", "endpoints", "least (ns)", "most (ns)"],
                           [[key, len(values), f"{min(values):.3f}", f"{max(values):.3f}"]
                            for key, values in sorted(shifts.items())])
        lines.append(f"Endpoints only in {args.label}: {len(set(now) - set(before))}, only in "
                     f"{args.compare_label}: {len(set(before) - set(now))}.")
        lines.append("")

    # Corner summaries
    if summaries:
        table = []
        for (run, mode, corner, check), (worst, tns, failing) in summaries.items():
            table.append([run, mode, corner, check, ns(worst), f"{tns:.3f}", failing])
        lines += rst_table("Worst slack by run, mode and corner",
                           ["run", "mode", "corner", "check", "worst (ns)", "TNS (ns)", "failing endpoints"], table)

    # Worst paths
    if readings:
        table = []
        for reading in readings:
            longest = reading["wire_longest"]
            largest = reading["largest"]
            table.append([
                reading["report"], f"``{reading['unit']}``", f"``{reading['start']}``", f"``{reading['end']}``",
                ns(reading["slack"]),
                f"{reading['stages']} cells, {reading['logic']:.3f} ns"
                + (f", largest {cell_name(largest['cell'])} {largest['delay']:.3f}" if largest else "")
                + f", {reading['adders'][0]} adder cells {reading['adders'][1]:.3f} ns",
                f"{reading['arrival']:.3f} ({reading['data']:.3f} from the clock pin)",
                f"{ns(reading['launch'])} / {ns(reading['capture'])} / {ns(reading['skew'])}, "
                f"reconvergence {ns(reading['crpr'])}",
                ", ".join(reading["launch_gates"]) or "none",
                ", ".join(reading["capture_gates"]) or "none",
                f"{reading['wire_total']:.3f} total"
                + (f", longest {longest['delay']:.3f} to ``{longest['pin']}``" if longest else ""),
                ", ".join(reading["macro"]) or "none",
            ])
        lines += rst_table("Worst setup paths at ss", [
            "report", "unit", "start", "end", "slack (ns)", "logic depth", "data arrival (ns)",
            "clock launch / capture / skew (ns), derated", "launch gate", "capture gate", "wire (ns)", "macro"], table)

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
