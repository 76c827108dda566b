#!/usr/bin/env python3
import argparse
import heapq
import itertools
import json
import math
import re
import sys
from pathlib import Path

from spare_report import PORT0, ReportError, read_lef

AREA_CAP = 0.02
TIE_TYPE = "tie"
# Every tie cell keeps a site clear on each side (flow/padding.tcl).
TIE_PADDING_SITES = 2
MIRRORED_Y = {"MX", "FS", "R180", "S"}
MIRRORED_X = {"MY", "FN", "R180", "S"}


class PlanError(Exception):
    pass


# INPUTS
def read_group(path):
    text = Path(path).read_text()
    table = re.search(r"^set spare_types \{\n(.*?)^\}", text, re.S | re.M)
    if not table:
        raise PlanError(f"{path}: no spare_types table")
    group = []
    for line in table.group(1).splitlines():
        words = line.split()
        if len(words) != 3 or not words[2].isdigit():
            raise PlanError(f"{path}: cannot read spare type line {line.strip()!r}")
        group.append((words[0], words[1], int(words[2])))
    return group


def with_counts(group, setting):
    # Same form as the layout's SPARE_GROUP: type names and counts, the other types unchanged.
    words = setting.split()
    if len(words) % 2:
        raise PlanError(f"group {setting!r}: type and count must come in pairs")
    counts = dict(zip(words[0::2], words[1::2]))
    unknown = set(counts) - {type_name for type_name, _, _ in group}
    if unknown:
        raise PlanError(f"group {setting!r} names no spare type: {sorted(unknown)}")
    content = []
    for type_name, master, count in group:
        count = int(counts.get(type_name, count))
        if count < 1 or (type_name == TIE_TYPE and count != 1):
            raise PlanError(f"group {setting!r}: {count} {type_name} cells per group cannot be placed")
        content.append((type_name, master, count))
    return content


def read_site(paths):
    for path in paths:
        site = re.search(r"^SITE unithd\s*$(.*?)^END unithd", Path(path).read_text(), re.S | re.M)
        if site:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(1))
            if size:
                return float(size.group(1)), float(size.group(2))
    raise PlanError(f"no unithd site in {' '.join(map(str, paths))}")


def moved_floorplan(plan, moves):
    # A moved macro group takes the soft blockages within its own height along.
    plan = json.loads(json.dumps(plan))
    for group, dy in moves:
        macros = [m for m in plan["macros"] if m["group"] == group]
        if not macros:
            raise PlanError(f"no macro group {group!r} in the floorplan")
        low = min(m["y"] for m in macros)
        high = max(m["y"] + m["height"] for m in macros)
        for macro in macros:
            macro["y"] = round(macro["y"] + dy, 3)
        for box in plan.get("soft_blockages", []):
            if box[1] >= low - 1e-6 and box[3] <= high + 1e-6:
                box[1] = round(box[1] + dy, 3)
                box[3] = round(box[3] + dy, 3)
    return plan


# ROWS
def cut(pieces, x0, x1, start, site, min_width):
    kept = []
    for a, b in pieces:
        if b <= x0 or a >= x1:
            kept.append((a, b))
            continue
        if a < x0:
            left = a + math.floor((x0 - a) / site + 1e-9) * site
            if left - a >= min_width:
                kept.append((a, left))
        if b > x1:
            right = start + math.ceil((x1 - start) / site - 1e-9) * site
            if b - right >= min_width:
                kept.append((right, b))
    return kept


def build_rows(plan, site, halo, tap_distance):
    # The model follows the floorplan and tap steps: the keep-out guard and the row above it are
    # cut back, every macro with its halo cuts the rows, and pieces shorter than the tap distance
    # go. Taps stand every other pitch, alternating by row, and every pitch on a row next to a cut.
    site_width, row_height = site
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    count = int(math.floor((core_y1 - core_y0) / row_height + 1e-9))
    rows = []
    guard = plan["keepout_guard"]
    boxes = [(guard[0], core_y0, guard[2], guard[3] + row_height, 0.0)]
    for macro in plan["macros"]:
        boxes.append((macro["x"] - halo, macro["y"] - halo, macro["x"] + macro["width"] + halo,
                      macro["y"] + macro["height"] + halo, tap_distance))
    for index in range(count):
        y0 = core_y0 + index * row_height
        pieces = [(core_x0, core_x0 + round((core_x1 - core_x0) / site_width) * site_width)]
        for x0, by0, x1, by1, min_width in boxes:
            if y0 < by1 - 1e-9 and y0 + row_height > by0 + 1e-9:
                pieces = cut(pieces, x0, x1, core_x0, site_width, min_width)
        rows.append({"index": index, "y": y0, "pieces": pieces})
    pitch = math.floor(tap_distance / site_width + 1e-9) * site_width
    for row in rows:
        neighbours = [rows[i]["pieces"] for i in (row["index"] - 1, row["index"] + 1) if 0 <= i < len(rows)]
        next_to_cut = len(neighbours) < 2 or not all(
            any(c <= a + 1e-9 and b <= d + 1e-9 for c, d in pieces) for pieces in neighbours for a, b in row["pieces"])
        free = []
        for a, b in row["pieces"]:
            if next_to_cut:
                step, first = pitch, pitch
            else:
                step, first = 2 * pitch, pitch if row["index"] % 2 == 0 else 2 * pitch
            taps = []
            x = a + first
            while x + site_width <= b + 1e-9:
                taps.append(x)
                x += step
            start = a
            for tap in taps:
                if tap > start + 1e-9:
                    free.append((start, tap))
                start = tap + site_width
            if b > start + 1e-9:
                free.append((start, b))
        row["free"] = free
        row["centre"] = row["y"] + row_height / 2
    return rows


# PORT-0 PINS
def port0_pins(plan, pins):
    found = []
    for macro in plan["macros"]:
        shapes = pins.get(macro["master"])
        if not shapes:
            raise PlanError(f"no LEF pins for {macro['master']}")
        for pin, rects in sorted(shapes.items()):
            if not PORT0.match(pin):
                continue
            x = (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2
            y = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2
            if macro["orientation"] in MIRRORED_Y:
                y = macro["height"] - y
            if macro["orientation"] in MIRRORED_X:
                x = macro["width"] - x
            found.append({"macro": macro["name"], "group": macro["group"], "pin": pin,
                          "x": macro["x"] + x, "y": macro["y"] + y})
    if not found:
        raise PlanError("no port-0 pins in the macro LEFs")
    return found


def rows_near(rows, row_height, core_y0, y, reach):
    first = max(0, int(math.floor((y - reach - core_y0) / row_height)) - 1)
    last = min(len(rows) - 1, int(math.ceil((y + reach - core_y0) / row_height)) + 1)
    return rows[first:last + 1]


def nearest_place(rows, geometry, x, y, width):
    # A cell centre on a free piece of a row.
    best = math.inf
    for reach in (50.0, 200.0, 400.0, 2000.0):
        for row in rows_near(rows, geometry["row_height"], geometry["core_y0"], y, reach):
            dy = abs(row["centre"] - y)
            if dy >= best:
                continue
            for a, b in row["free"]:
                if b - a < width:
                    continue
                cx = min(max(x, a + width / 2), b - width / 2)
                best = min(best, math.hypot(cx - x, dy))
        if best <= reach:
            return best
    return best


def segments_within(rows, geometry, x, y, reach, widest):
    found = []
    for row in rows_near(rows, geometry["row_height"], geometry["core_y0"], y, reach):
        dy = abs(row["centre"] - y)
        if dy > reach:
            continue
        half = math.sqrt(reach * reach - dy * dy)
        low, high = x - half, x + half
        for a, b in row["free"]:
            if b > low - widest / 2 and a < high + widest / 2:
                found.append((a, b, low, high))
    return found


def fits(segment, widths):
    # Cells packed side by side in one free piece with every centre within the chord; the two
    # cells at the ends may reach past it by half their width.
    if not widths:
        return True
    a, b, low, high = segment
    total = sum(widths)
    if len(widths) == 1:
        w = widths[0]
        return max(a + w / 2, low) <= min(b - w / 2, high) + 1e-9
    for first, last in itertools.permutations(range(len(widths)), 2):
        start = max(a, low - widths[first] / 2)
        end = min(b - total, high - total + widths[last] / 2)
        if start <= end + 1e-9:
            return True
    return False


def group_fits(segments, widths):
    widths = sorted(widths, reverse=True)
    loads = [[] for _ in segments]
    order = sorted(range(len(segments)), key=lambda i: -(segments[i][1] - segments[i][0]))

    def place(item):
        if item == len(widths):
            return True
        tried = set()
        for index in order:
            key = tuple(loads[index])
            if (segments[index], key) in tried:
                continue
            tried.add((segments[index], key))
            loads[index].append(widths[item])
            if fits(segments[index], loads[index]) and place(item + 1):
                return True
            loads[index].pop()
        return False

    return place(0)


def whole_group_reach(rows, geometry, x, y, widths, start):
    # The smallest reach at which one cell of every type can stand round the point.
    low, high = start, start + 10.0
    while not group_fits(segments_within(rows, geometry, x, y, high, max(widths)), widths):
        low, high = high, high + 10.0
        if high > start + 400.0:
            return math.inf
    while high - low > 0.05:
        middle = (low + high) / 2
        if group_fits(segments_within(rows, geometry, x, y, middle, max(widths)), widths):
            high = middle
        else:
            low = middle
    return high


def room_within(rows, geometry, x, y, reach):
    total = 0.0
    for a, b, low, high in segments_within(rows, geometry, x, y, reach, 0.0):
        total += max(0.0, min(b, high) - max(a, low))
    return total


# GROUP COUNT
def cover_count(rows, plan, radius, pitch):
    # Greedy cover of the free rows, sampled on a square grid, by sites on the same grid outside
    # the soft blockages, as the siting step covers registers.
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    row_height = rows[1]["y"] - rows[0]["y"]
    points = []
    for j in range(int((core_y1 - core_y0) / pitch)):
        y = core_y0 + (j + 0.5) * pitch
        row = rows[min(len(rows) - 1, int((y - core_y0) / row_height))]
        for i in range(int((core_x1 - core_x0) / pitch)):
            x = core_x0 + (i + 0.5) * pitch
            if any(a <= x <= b for a, b in row["pieces"]):
                points.append((x, y))
    soft = plan.get("soft_blockages", [])
    sites = [i for i, (x, y) in enumerate(points)
             if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in soft)]
    cells = {}
    for i, (x, y) in enumerate(points):
        cells.setdefault((int(x // radius), int(y // radius)), []).append(i)
    covers = {}
    for s in sites:
        sx, sy = points[s]
        near = []
        for gx in range(int(sx // radius) - 1, int(sx // radius) + 2):
            for gy in range(int(sy // radius) - 1, int(sy // radius) + 2):
                for p in cells.get((gx, gy), []):
                    if math.hypot(points[p][0] - sx, points[p][1] - sy) <= radius:
                        near.append(p)
        covers[s] = near
    covered = [False] * len(points)
    coverable = set()
    for near in covers.values():
        coverable.update(near)
    left = len(coverable)
    heap = [(-len(near), s) for s, near in covers.items()]
    heapq.heapify(heap)
    taken = 0
    while left > 0 and heap:
        gain, s = heapq.heappop(heap)
        fresh = sum(1 for p in covers[s] if not covered[p])
        if fresh == 0:
            continue
        if fresh < -gain:
            heapq.heappush(heap, (-fresh, s))
            continue
        for p in covers[s]:
            if not covered[p]:
                covered[p] = True
                left -= 1
        taken += 1
    return taken, len(points)


# REPORT
def macro_label(macro):
    index = re.search(r"\[(\d+)\]", macro["name"])
    return f"{macro['group']} {index.group(1)}" if index else macro["group"]


def plan_floorplan(plan, args, geometry, group, sizes, pins):
    rows = build_rows(plan, geometry["site"], args.halo, args.tap_distance)
    widths = []
    for type_name, master, _ in group:
        width = sizes[master][0]
        if type_name == TIE_TYPE:
            width += TIE_PADDING_SITES * geometry["site"][0]
        widths.append(width)
    narrowest = min(sizes[master][0] for _, master, _ in group)
    results = []
    for pin in port0_pins(plan, pins):
        distance = nearest_place(rows, geometry, pin["x"], pin["y"], narrowest)
        pin["nearest"] = distance
        results.append(pin)
    for pin in results:
        if pin["nearest"] > args.reach - args.screen:
            pin["whole"] = whole_group_reach(rows, geometry, pin["x"], pin["y"], widths, pin["nearest"])
            pin["room"] = room_within(rows, geometry, pin["x"], pin["y"], args.reach)
        else:
            pin["whole"] = None
    return rows, results, sum(widths)


def text_table(label, plan, args, rows, results, group_width):
    lines = [f"{label}: reach {args.reach:g} um, {len(results)} port-0 pins on {len(plan['macros'])} macros"]
    free_rows = sum(1 for row in rows if row["free"])
    lines.append(f"rows: {len(rows)}, {free_rows} with free sites; halo {args.halo:g} um round each macro, "
                 f"taps every {args.tap_distance:g} um; one cell of each type needs {group_width:.2f} um of row "
                 "with the tie's padding")
    lines.append("")
    lines.append(f"{'macro':16} {'orient':6} {'x, y (um)':>17}  {'farthest pin':12} {'pin x, y (um)':>17} "
                 f"{'nearest':>8} {'room':>6} {'group':>7}")
    by_macro = {}
    for pin in results:
        by_macro.setdefault(pin["macro"], []).append(pin)
    for macro in plan["macros"]:
        pins = by_macro[macro["name"]]
        worst = max(pins, key=lambda p: (p["whole"] or 0.0, p["nearest"]))
        room = f"{worst['room']:6.1f}" if worst["whole"] is not None else f"{'-':>6}"
        screened = "<" + format(args.reach - args.screen, "g")
        whole = f"{worst['whole']:7.1f}" if worst["whole"] is not None else f"{screened:>7}"
        lines.append(f"{macro_label(macro):16} {macro['orientation']:6} {macro['x']:8.2f},{macro['y']:8.2f}  "
                     f"{worst['pin']:12} {worst['x']:8.2f},{worst['y']:8.2f} {worst['nearest']:8.1f} {room} {whole}")
    lines.append("nearest: pin to the nearest cell centre on a free row; room: free row within reach; "
                 "group: smallest reach at which one cell of each type can stand")
    searched = sorted((p for p in results if p["whole"] is not None), key=lambda p: -p["whole"])
    failing = [p for p in searched if p["whole"] > args.reach]
    lines.append("")
    lines.append(f"pins nearest the limit ({len(searched)} pins beyond {args.reach - args.screen:g} um searched)")
    lines.append(f"{'pin':48} {'x, y (um)':>17} {'nearest':>8} {'room':>6} {'group':>7}")
    for pin in searched[:max(args.listed, len(failing))]:
        lines.append(f"{pin['macro'] + '/' + pin['pin']:48} {pin['x']:8.2f},{pin['y']:8.2f} {pin['nearest']:8.2f} "
                     f"{pin['room']:6.1f} {pin['whole']:7.1f}")
    lines.append("")
    if failing:
        lines.append(f"REACH {args.reach:g} UM NOT REACHABLE: {len(failing)} pins have no room for a whole group: "
                     + ", ".join(f"{p['macro']}/{p['pin']}" for p in failing))
    else:
        lines.append(f"REACH {args.reach:g} UM REACHABLE: every port-0 pin has room for a whole group")
    return lines, failing


def main():
    parser = argparse.ArgumentParser(description="Spare group plan from the floorplan and the macro pins.")
    parser.add_argument("--floorplan", required=True, help="floorplan json of the layout")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tech-lef", nargs="+", help="LEF with the site (default: the .tlef beside the cell LEF)")
    parser.add_argument("--spares-tcl", default=str(Path(__file__).resolve().parent.parent / "flow/r14/spares.tcl"))
    parser.add_argument("--reach", type=float, default=190.0)
    parser.add_argument("--radius", type=float, default=160.0, help="siting radius for the group count")
    parser.add_argument("--reference", nargs="+", default=["R5:38", "R6:39"],
                        help="layouts sited at the reference radius, as NAME:GROUPS")
    parser.add_argument("--reference-radius", type=float, default=170.0)
    parser.add_argument("--standard-area", type=float,
                        help="standard-cell area in um2 (default: the floorplan's cell area with scan)")
    parser.add_argument("--group", action="append", default=[],
                        help="a group content to weigh, in SPARE_GROUP form (\"flop 1 nand 1\")")
    parser.add_argument("--move", nargs=2, action="append", default=[], metavar=("GROUP", "DY"),
                        help="move a macro group of the floorplan by DY um (negative is south)")
    parser.add_argument("--halo", type=float, default=2.0, help="row cut round each macro (flow/tapcell.tcl)")
    parser.add_argument("--tap-distance", type=float, default=14.0)
    parser.add_argument("--screen", type=float, default=40.0,
                        help="pins nearer than reach less this are not searched for a whole group")
    parser.add_argument("--cover-pitch", type=float, default=20.0)
    parser.add_argument("--listed", type=int, default=6, help="pins listed nearest the limit")
    args = parser.parse_args()
    try:
        plan = json.loads(Path(args.floorplan).read_text())
        for key in ("core", "keepout_guard", "macros"):
            if key not in plan:
                raise PlanError(f"{args.floorplan}: no {key!r}")
        plan = moved_floorplan(plan, [(group, float(dy)) for group, dy in args.move])
        sizes, pins = read_lef([args.cell_lef] + args.macro_lef)
        tech_lef = args.tech_lef or sorted(Path(args.cell_lef).parent.glob("*.tlef"))
        site = read_site(list(tech_lef) + [args.cell_lef])
        geometry = {"site": site, "row_height": site[1], "core_y0": plan["core"][1]}
        base_group = read_group(args.spares_tcl)
        for _, master, _ in base_group:
            if master not in sizes:
                raise PlanError(f"{master} is not in {args.cell_lef}")
        contents = [("release 1.4", base_group)]
        contents.append(("one of each", with_counts(base_group, " ".join(f"{t} 1" for t, _, _ in base_group))))
        for setting in args.group:
            contents.append((setting, with_counts(base_group, setting)))
        references = []
        for item in args.reference:
            name, _, count = item.partition(":")
            references.append((name, int(count)))
        area = args.standard_area or plan.get("cell_area_scan_um2")
        if not area:
            raise PlanError("no standard-cell area in the floorplan and none given")
    except (PlanError, ReportError, OSError, ValueError, KeyError) as error:
        print(f"SPARE PLAN ERROR: {error}")
        return 2

    moves = ", ".join(f"{group} {float(dy):+g} um" for group, dy in args.move) or "as built"
    rows, results, group_width = plan_floorplan(plan, args, geometry, base_group, sizes, pins)
    lines, failing = text_table(f"spare plan of {args.floorplan} ({moves})", plan, args, rows, results, group_width)

    # GROUP COUNT
    lines.append("")
    ours, points = cover_count(rows, plan, args.radius, args.cover_pitch)
    theirs, _ = cover_count(rows, plan, args.reference_radius, args.cover_pitch)
    if not theirs:
        print("\n".join(lines))
        print("SPARE PLAN ERROR: no free row to cover")
        return 2
    square = (args.reference_radius / args.radius) ** 2
    lines.append(f"group count at a {args.radius:g} um siting radius against {args.reference_radius:g} um: "
                 f"area ratio {square:.3f}; cover of the free rows ({points} points on a {args.cover_pitch:g} um grid) "
                 f"{theirs} and {ours} sites, ratio {ours / theirs:.3f}")
    lines.append(f"{'layout':8} {'groups':>6} {'by area':>8} {'by cover':>9}")
    estimates = []
    for name, count in references:
        lines.append(f"{name:8} {count:6} {count * square:8.1f} {count * ours / theirs:9.1f}")
        estimates.append(max(count * square, count * ours / theirs))
    planned = math.ceil(max(estimates))

    # CONTENT WITHIN THE CAP
    cap = AREA_CAP * area
    lines.append("")
    lines.append(f"content at {planned} groups, the larger estimate: cap {100 * AREA_CAP:g}% of {area:.0f} um2 "
                 f"= {cap:.0f} um2, {cap / planned:.1f} um2 per group")
    lines.append(f"{'content':40} {'cells':>5} {'um2':>7} {'pool um2':>9} {'pool %':>7} {'groups at cap':>13}")
    for name, content in contents:
        cells = sum(count for _, _, count in content)
        group_area = sum(count * sizes[master][0] * sizes[master][1] for _, master, count in content)
        pool = planned * group_area
        lines.append(f"{name[:40]:40} {cells:5} {group_area:7.1f} {pool:9.0f} {100 * pool / area:7.2f} "
                     f"{int(cap // group_area):13}")
    print("\n".join(lines))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
