#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REACH_UM = 200.0
AREA_CAP = 0.02
SPARE = re.compile(r"^spare_(g\d+)_([a-z]+)(\d+)$")
REGISTER = re.compile(r"__((s|se|e)?df[a-z0-9]+|dl[xr][tb][pn])_\d+$")
NOT_COUNTED = re.compile(r"__(fill|decap|tapvpwrvgnd)")
PORT0 = re.compile(r"^(clk|csb|web|wmask|addr|din|dout)0(\[\d+\])?$")
MEMORY = re.compile(r"^sky130_sram_")


class ReportError(Exception):
    pass


# LEF AND DEF
def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise ReportError(f"{path} does not exist")
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            shapes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rects = [[float(v) for v in rect] for rect in
                         re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))]
                if rects:
                    shapes[pin.group(1)] = rects
            pins[name] = shapes
    return sizes, pins


def read_components(path):
    if not Path(path).is_file():
        raise ReportError(f"{path} does not exist")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    if not units or start < 0:
        raise ReportError(f"{path}: no units or no COMPONENTS section")
    end = text.find("END COMPONENTS", start)
    if end < 0:
        raise ReportError(f"{path}: COMPONENTS section not closed")
    units = float(units.group(1))
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    components = {}
    for entry in text[start:end].split(";")[1:]:
        if not entry.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise ReportError(f"{path}: cannot read component {entry.strip()[:80]!r}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    if len(components) != declared:
        raise ReportError(f"{path}: {declared} components declared, {len(components)} read")
    return components


def cell_centre(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def pin_centre(component, size, rects):
    # Pin shapes are given in the macro's own frame; the four orientations of a row-based block
    # mirror them about the macro's centre lines.
    width, height = size
    x = (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2
    y = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2
    orient = component["orient"]
    if orient in ("FS", "S"):
        y = height - y
    if orient in ("FN", "S"):
        x = width - x
    if orient not in ("N", "FS", "S", "FN"):
        raise ReportError(f"macro orientation {orient} is not handled")
    return component["x"] + x, component["y"] + y


# SPARES, REGISTERS AND PINS
def collect(components, sizes, pins):
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        raise ReportError(f"masters with no LEF size: {unknown[:3]}")
    unplaced = [name for name, c in components.items() if c["x"] is None]
    if unplaced:
        raise ReportError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    spares, registers, ports = [], [], []
    standard_area = 0.0
    for name, component in components.items():
        master = component["master"]
        width, height = sizes[master]
        if MEMORY.match(master):
            for pin, rects in sorted(pins.get(master, {}).items()):
                if PORT0.match(pin):
                    ports.append((f"{name}/{pin}", *pin_centre(component, sizes[master], rects)))
            continue
        match = SPARE.match(name)
        if match:
            spares.append({"name": name, "group": match.group(1), "master": master,
                           "area": width * height, "centre": cell_centre(component, sizes)})
            continue
        if name.startswith("spare_"):
            raise ReportError(f"{name} does not follow spare_<group>_<type><index>")
        if not NOT_COUNTED.search(master) and not component["master"].startswith("sky130_sram"):
            standard_area += width * height
        if REGISTER.search(master):
            registers.append((name, *cell_centre(component, sizes)))
    if not registers:
        raise ReportError("no registers found")
    if not ports:
        raise ReportError("no memory port-0 pins found")
    return spares, registers, ports, standard_area


def nearest(points, cells):
    # Worst nearest distance over the points, with the point that has it.
    worst = (-1.0, None, None)
    for name, x, y in points:
        best = min(((math.hypot(x - cx, y - cy), cell) for cell, (cx, cy) in cells), default=(math.inf, None))
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst


def analyse(spares, registers, ports, standard_area, reach):
    types = sorted({spare["master"] for spare in spares})
    by_type = defaultdict(list)
    groups = defaultdict(list)
    for spare in spares:
        by_type[spare["master"]].append((spare["name"], spare["centre"]))
        groups[spare["group"]].append(spare)
    content = {group: Counter(spare["master"] for spare in cells) for group, cells in groups.items()}
    complete = [group for group, counts in content.items() if set(counts) == set(types)]
    spare_area = sum(spare["area"] for spare in spares)

    distances = []
    faults = []
    for master in types:
        for kind, points in (("register", registers), ("port-0 pin", ports)):
            distance, point, cell = nearest(points, by_type[master])
            distances.append({"type": master, "kind": kind, "worst_um": round(distance, 1), "point": point,
                              "nearest_spare": cell})
            if distance > reach:
                faults.append(f"{kind} {point} is {distance:.1f} um from the nearest {master}, over {reach:.0f} um")
    if not spares:
        faults.append("no spare cells in the layout")
    if spare_area > AREA_CAP * standard_area:
        faults.append(f"spare area {spare_area:.0f} um2 is over {100 * AREA_CAP:.0f}% of {standard_area:.0f} um2")

    # REACH OF GROUPS
    # A group is within reach of a point when every cell of it is. What a register can take is the
    # content of the groups within its reach, summed by type.
    def groups_in_reach(x, y):
        return [group for group, cells in groups.items()
                if all(math.hypot(x - s["centre"][0], y - s["centre"][1]) <= reach for s in cells)]

    histogram = Counter()
    fewest = None
    fewest_pin = None
    two_group_minimum = {}
    type_minimum = {master: (math.inf, None) for master in types}
    for name, x, y in registers:
        near = groups_in_reach(x, y)
        histogram[len(near)] += 1
        counts = Counter()
        for group in near:
            counts.update(content[group])
        for master in types:
            if counts[master] < type_minimum[master][0]:
                type_minimum[master] = (counts[master], name)
        if fewest is None or len(near) < fewest[0]:
            fewest = (len(near), name, counts)
        if len(near) == 2:
            for master in types:
                two_group_minimum[master] = min(two_group_minimum.get(master, math.inf), counts[master])
    for name, x, y in ports:
        near = len(groups_in_reach(x, y))
        if fewest_pin is None or near < fewest_pin[0]:
            fewest_pin = (near, name)
    return {
        "reach_um": reach,
        "groups": len(groups),
        "groups_with_every_type": len(complete),
        "spare_cells": len(spares),
        "count_by_type": {master: len(by_type[master]) for master in types},
        "group_content": {master: sorted(Counter(c[master] for c in content.values()).items()) for master in types},
        "spare_area_um2": round(spare_area, 1),
        "standard_cell_area_um2": round(standard_area, 1),
        "spare_area_pct": round(100 * spare_area / standard_area, 3) if standard_area else None,
        "cap_pct": 100 * AREA_CAP,
        "registers": len(registers),
        "port0_pins": len(ports),
        "distances": distances,
        "groups_in_reach_histogram": dict(sorted(histogram.items())),
        "fewest_groups_in_reach": {"groups": fewest[0], "register": fewest[1],
                                   "counts": {m: fewest[2][m] for m in types}} if fewest else None,
        "fewest_groups_in_reach_of_a_pin": {"groups": fewest_pin[0], "pin": fewest_pin[1]} if fewest_pin else None,
        "two_group_minimum": two_group_minimum,
        "type_minimum": {m: {"count": v[0], "register": v[1]} for m, v in type_minimum.items()},
        "faults": faults,
    }


def short(master):
    return re.sub(r"^sky130_fd_sc_hd__", "", master)


def text_report(result, design):
    lines = [f"spare report of {design}"]
    lines.append(f"groups: {result['groups']}, {result['groups_with_every_type']} with every type; "
                 f"{result['spare_cells']} spare cells")
    lines.append("")
    lines.append(f"{'type':14} {'cells':>6}  per group")
    for master, count in result["count_by_type"].items():
        per_group = ", ".join(f"{n} in {g} groups" for n, g in result["group_content"][master])
        lines.append(f"{short(master):14} {count:6}  {per_group}")
    lines.append("")
    lines.append(f"spare area {result['spare_area_um2']:.1f} um2 = {result['spare_area_pct']:.2f}% of "
                 f"{result['standard_cell_area_um2']:.1f} um2, cap {result['cap_pct']:.0f}%. The standard-cell area "
                 f"counts every placed standard cell except fill, decap, tap and spare cells.")
    lines.append("")
    lines.append(f"largest distance to the nearest spare of each type, cell centre to cell or pin centre "
                 f"(reach {result['reach_um']:.0f} um); {result['registers']} registers, "
                 f"{result['port0_pins']} memory port-0 pins")
    lines.append(f"{'type':14} {'to':11} {'um':>7}  from")
    for row in result["distances"]:
        lines.append(f"{short(row['type']):14} {row['kind']:11} {row['worst_um']:7.1f}  {row['point']}")
    lines.append("")
    histogram = ", ".join(f"{groups}: {count}" for groups, count in result["groups_in_reach_histogram"].items())
    lines.append(f"registers by the number of whole groups within reach: {histogram}")
    fewest = result["fewest_groups_in_reach"]
    if fewest:
        lines.append(f"fewest groups within reach of a register: {fewest['groups']} at {fewest['register']}, "
                     "which can take " + ", ".join(f"{n} {short(m)}" for m, n in fewest["counts"].items()))
    pin = result["fewest_groups_in_reach_of_a_pin"]
    if pin:
        lines.append(f"fewest groups within reach of a port-0 pin: {pin['groups']} at {pin['pin']}")
    if result["two_group_minimum"]:
        lines.append("a register within reach of two groups can take "
                     + ", ".join(f"{n} {short(m)}" for m, n in result["two_group_minimum"].items()))
    lines.append("smallest count within reach over all registers: "
                 + ", ".join(f"{v['count']} {short(m)}" for m, v in result["type_minimum"].items()))
    lines.append("")
    for fault in result["faults"]:
        lines.append(f"FAIL {fault}")
    lines.append(f"SPARES {'FAIL' if result['faults'] else 'PASS'}: {len(result['faults'])} faults")
    return "\n".join(lines)


def run(args, drop_group=None):
    sizes, pins = read_lef([args.cell_lef] + args.macro_lef)
    components = read_components(args.def_file)
    if drop_group:
        components = {n: c for n, c in components.items() if not n.startswith(f"spare_{drop_group}_")}
    spares, registers, ports, standard_area = collect(components, sizes, pins)
    return analyse(spares, registers, ports, standard_area, args.reach)


def self_test(args):
    # The layout as built must pass; without the group that the most registers reach alone, a
    # register or pin must be out of reach and the report must fail.
    result = run(args)
    print(text_report(result, args.def_file))
    if result["faults"]:
        print("SPARE SELF-TEST FAIL: the layout as built does not pass")
        return 1
    sizes, pins = read_lef([args.cell_lef] + args.macro_lef)
    spares, registers, ports, _ = collect(read_components(args.def_file), sizes, pins)
    groups = defaultdict(list)
    for spare in spares:
        groups[spare["group"]].append(spare["centre"])
    centres = {g: (sum(c[0] for c in v) / len(v), sum(c[1] for c in v) / len(v)) for g, v in groups.items()}
    alone = Counter()
    for _, x, y in registers + ports:
        near = [g for g, (cx, cy) in centres.items() if math.hypot(x - cx, y - cy) <= args.reach]
        if len(near) == 1:
            alone[near[0]] += 1
    victim = alone.most_common(1)[0][0] if alone else sorted(groups)[0]
    dropped = run(args, drop_group=victim)
    reach_faults = [f for f in dropped["faults"] if "from the nearest" in f]
    print(f"without group {victim}: {len(dropped['faults'])} faults, first: "
          f"{dropped['faults'][0] if dropped['faults'] else 'none'}")
    if reach_faults:
        print(f"SPARE SELF-TEST PASS: removing group {victim} is caught")
        return 0
    print(f"SPARE SELF-TEST FAIL: removing group {victim} was not caught")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout: count, area, reach.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--json", help="also write the figures to this file")
    parser.add_argument("--self-test", action="store_true",
                        help="pass the layout, then expect a failure with one group removed")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        result = run(args)
    except (ReportError, OSError, ValueError) as error:
        print(f"SPARES ERROR: {error}")
        return 2
    result["design"] = args.def_file
    print(text_report(result, args.def_file))
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    return 1 if result["faults"] else 0


if __name__ == "__main__":
    sys.exit(main())
