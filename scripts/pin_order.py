#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}

# Pin shapes are given about the placement point and turned with it.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

# Keywords of a pin statement that carry nothing for the order, with the count of words after them.
SKIPPED = {"NET": 1, "DIRECTION": 1, "SPECIAL": 0, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
           "GROUNDSENSITIVITY": 1, "ANTENNAPINPARTIALMETALAREA": None, "ANTENNAPINPARTIALMETALSIDEAREA": None,
           "ANTENNAPINPARTIALCUTAREA": None, "ANTENNAPINDIFFAREA": None, "ANTENNAMODEL": 1,
           "ANTENNAPINGATEAREA": None, "ANTENNAPINMAXAREACAR": None, "ANTENNAPINMAXSIDEAREACAR": None,
           "ANTENNAPINMAXCUTCAR": None}


class DefError(Exception):
    pass


def numbers(words, count, where):
    try:
        return [int(word) for word in words[:count]]
    except ValueError:
        raise DefError(f"{where}: expected {count} numbers, found {' '.join(words[:count])!r}")


def point_list(words, where):
    # ( x y ) ( x y ) ... up to the next '+' or the end
    points = []
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{where}: unclosed point")
        points.append(tuple(numbers(words[index + 1:index + 3], 2, where)))
        index += 4
    return points, index


def parse_pin(text, where):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: pin statement does not start with '- NAME'")
    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{where}: {pin['name']}: unexpected {words[index]!r}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        rest = words[index + 2:]
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 2
            continue
        if keyword in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER") and port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        if keyword == "USE":
            pin["use"] = rest[0]
            index += 3
        elif keyword == "LAYER":
            layer = rest[0]
            step = 1
            while step < len(rest) and rest[step] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                step += 2
            points, used = point_list(rest[step:], where)
            if len(points) != 2:
                raise DefError(f"{where}: {pin['name']}: LAYER {layer} needs two corners")
            port["shapes"].append((layer, points))
            index += 2 + step + used
        elif keyword == "POLYGON":
            layer = rest[0]
            step = 1
            while step < len(rest) and rest[step] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                step += 2
            points, used = point_list(rest[step:], where)
            if len(points) < 3:
                raise DefError(f"{where}: {pin['name']}: POLYGON on {layer} has fewer than three points")
            port["shapes"].append((layer, points))
            index += 2 + step + used
        elif keyword in ("FIXED", "PLACED", "COVER"):
            points, used = point_list(rest, where)
            if len(points) != 1 or used >= len(rest) or rest[used] not in ORIENTATIONS:
                raise DefError(f"{where}: {pin['name']}: {keyword} needs a point and an orientation")
            port["place"] = (points[0], rest[used])
            index += 2 + used + 1
        elif keyword in SKIPPED:
            count = SKIPPED[keyword]
            if count is None:
                count = 1
                if len(rest) > 2 and rest[1] == "LAYER":
                    count = 3
            index += 2 + count
        else:
            raise DefError(f"{where}: {pin['name']}: cannot read '+ {keyword}'")
    return pin


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;\s*$(.*?)^END PINS", text, re.M | re.S)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not die:
        raise DefError(f"{path}: no DIEAREA line")
    if not section:
        raise DefError(f"{path}: no PINS section")
    corners = [tuple(int(value) for value in pair) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    line_base = text[:section.start(2)].count("\n") + 1
    pins = []
    statement = []
    start = None
    for offset, line in enumerate(section.group(2).splitlines()):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if start is None:
            start = line_base + offset
        statement.append(stripped)
        if stripped.endswith(";"):
            body = " ".join(statement)[:-1]
            pins.append(parse_pin(body, f"{path}:{start}"))
            statement = []
            start = None
    if statement:
        raise DefError(f"{path}:{start}: pin statement without ';'")
    declared = int(section.group(1))
    if declared != len(pins):
        raise DefError(f"{path}: PINS announces {declared} pins, {len(pins)} read")
    return int(units.group(1)), die_box, pins


def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def east_order(units, die_box, pins):
    rows = []
    faults = []
    predistorter = [pin for pin in pins if pin["name"].startswith("pd_")]
    if not predistorter:
        faults.append("no pd_ pin in the design")
    for pin in pins:
        shapes = placed_shapes(pin)
        if pin["use"] in SUPPLY_USES:
            continue
        if not shapes:
            if pin["name"].startswith("pd_"):
                faults.append(f"{pin['name']} is not placed")
            continue
        east = [shape for shape in shapes if shape[3] == die_box[2]]
        if pin["name"].startswith("pd_") and len(east) != len(shapes):
            layer, x0, y0, x1, y1 = next(shape for shape in shapes if shape not in east)
            faults.append(f"{pin['name']} is off the east edge ({layer} at x {x0 / units:.3f} to {x1 / units:.3f}, "
                          f"y {y0 / units:.3f})")
        for layer, x0, y0, x1, y1 in east:
            rows.append(((y0 + y1) / 2 / units, pin["name"], layer))
    if not rows:
        faults.append("no signal pin on the east edge")
    rows.sort()
    return rows, faults


def format_text(rows):
    # The header names no file, so that both releases give the same text for the same pins.
    lines = ["# Generated by make views (scripts/pin_order.py) from the routed layout",
             "# east-edge signal pins, south to north, y at the pin centre in um",
             f"{'position':>8}  {'pin':16} {'layer':6} {'y':>10}"]
    for position, (y, name, layer) in enumerate(rows, 1):
        lines.append(f"{position:>8}  {name:16} {layer:6} {y:10.3f}")
    return "\n".join(lines) + "\n"


def format_rst(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 15 35 20 30", "",
             "   * - position", "     - pin", "     - layer", "     - y (um)"]
    for position, (y, name, layer) in enumerate(rows, 1):
        lines += [f"   * - {position}", f"     - ``{name}``", f"     - {layer}", f"     - {y:.3f}"]
    return "\n".join(lines) + "\n"


def self_test(units, die_box, pins):
    # Two bad layouts made from the real one: a pd_ pin moved to the north edge, and no east pins at all.
    # The check passes only when both are refused.
    victim = next((pin for pin in pins if pin["name"].startswith("pd_") and placed_shapes(pin)), None)
    if victim is None:
        print("PIN ORDER SELF-TEST FAIL: no placed pd_ pin to move")
        return 1
    north = (((die_box[0] + die_box[2]) // 2, die_box[3]), "N")
    moved = dict(victim, ports=[dict(port, place=north) if port["place"] else port for port in victim["ports"]])
    cases = {
        f"{victim['name']} on the north edge": [moved if pin is victim else pin for pin in pins],
        "no east pins": [pin for pin in pins if not any(shape[3] == die_box[2] for shape in placed_shapes(pin))
                         and not pin["name"].startswith("pd_")],
    }
    status = 0
    for label, case in cases.items():
        _, faults = east_order(units, die_box, case)
        verdict = "refused" if faults else "ACCEPTED"
        print(f"{label}: {verdict}" + (f" ({faults[0]}, {len(faults)} faults)" if faults else ""))
        status |= 0 if faults else 1
    print("PIN ORDER SELF-TEST " + ("PASS: both bad layouts fail" if status == 0 else "FAIL: a bad layout passed"))
    return status


def main():
    parser = argparse.ArgumentParser(description="East-edge pin order of a routed DEF, south to north.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="text table; default standard output")
    parser.add_argument("--rst", help="also write the table as a reStructuredText list-table")
    parser.add_argument("--self-test", action="store_true",
                        help="move a pd_ pin off the east edge and remove the east pins, and expect both to fail")
    args = parser.parse_args()

    try:
        units, die_box, pins = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f"PIN ORDER FAIL: {error}")
        return 1
    if args.self_test:
        return self_test(units, die_box, pins)

    rows, faults = east_order(units, die_box, pins)
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"PIN ORDER FAIL: {len(faults)} faults")
        return 1
    text = format_text(rows)
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    if args.rst:
        Path(args.rst).write_text(format_rst(rows))
    print(f"PIN ORDER PASS: {len(rows)} pins on the east edge, "
          f"{sum(1 for _, name, _ in rows if name.startswith('pd_'))} of them pd_", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
