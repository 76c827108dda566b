#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

MAX_PRINTED = 40
MAX_PRINTED_SELF_TEST = 12

# Sections read only to find their end. Their bodies are never tokenized, which keeps a
# routed DEF of tens of megabytes to a fraction of a second.
SKIPPED_SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
                    "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES",
                    "PROPERTYDEFINITIONS"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FLIPPED_ROW = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}


class DefError(Exception):
    pass


# READING
class Reader:
    def __init__(self, lines, source):
        self.lines = iter(lines)
        self.source = source
        self.number = 0
        self.pending = []

    def where(self, number=None):
        return f"{self.source}:{number or self.number}"

    def next_line(self):
        for line in self.lines:
            self.number += 1
            return line
        return None

    def tokens(self):
        while True:
            while self.pending:
                yield self.number, self.pending.pop(0)
            line = self.next_line()
            if line is None:
                return
            self.pending = split_tokens(line)

    def skip_section(self, name):
        # The rest of the header line may already hold the section's end.
        rest = self.pending
        self.pending = []
        if rest[:2] == ["END", name]:
            self.pending = rest[2:]
            return
        while True:
            line = self.next_line()
            if line is None:
                raise DefError(f"{self.where()}: no END {name}")
            words = line.split()
            if words[:2] == ["END", name]:
                self.pending = words[2:]
                return


def split_tokens(line):
    words = line.split()
    if '"' not in line:
        return words
    joined, quoted = [], None
    for word in words:
        if quoted is not None:
            quoted.append(word)
            if word.endswith('"'):
                joined.append(" ".join(quoted))
                quoted = None
        elif word.startswith('"') and not (len(word) > 1 and word.endswith('"')):
            quoted = [word]
        else:
            joined.append(word)
    if quoted is not None:
        joined.append(" ".join(quoted))
    return joined


def statement(reader, stream, first, numbers=None):
    number, words = None, [first]
    for number, token in stream:
        if token == ";":
            return number, words
        words.append(token)
        if numbers is not None:
            numbers.append(number)
    raise DefError(f"{reader.where()}: statement {first} has no closing ';'")


def integer(token, reader, number, what):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{reader.where(number)}: {what}: '{token}' is not an integer") from None


def read_def(lines, source):
    reader = Reader(lines, source)
    stream = reader.tokens()
    design = {"source": source, "units": None, "die": None, "rows": [], "pins": None}
    for number, token in stream:
        if token == "PROPERTYDEFINITIONS":
            reader.skip_section(token)
        elif token in SKIPPED_SECTIONS:
            statement(reader, stream, token)
            reader.skip_section(token)
        elif token == "BEGINEXT":
            for _, word in stream:
                if word == "ENDEXT":
                    break
            else:
                raise DefError(f"{reader.where()}: no ENDEXT")
        elif token == "END":
            _, word = next(stream, (None, None))
            if word == "DESIGN":
                break
            raise DefError(f"{reader.where(number)}: unexpected END {word}")
        elif token == "UNITS":
            number, words = statement(reader, stream, token)
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 4:
                raise DefError(f"{reader.where(number)}: cannot read {' '.join(words)}")
            design["units"] = integer(words[3], reader, number, "UNITS")
            if design["units"] <= 0:
                raise DefError(f"{reader.where(number)}: UNITS must be positive")
        elif token == "DIEAREA":
            number, words = statement(reader, stream, token)
            design["die"] = read_points(words[1:], reader, number, "DIEAREA")
            if len(design["die"]) < 2:
                raise DefError(f"{reader.where(number)}: DIEAREA has fewer than two points")
            if len(design["die"]) == 2:
                (x1, y1), (x2, y2) = design["die"]
                design["die"] = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
        elif token == "ROW":
            number, words = statement(reader, stream, token)
            design["rows"].append(read_row(words, reader, number))
        elif token == "PINS":
            number, words = statement(reader, stream, token)
            declared = integer(words[1], reader, number, "PINS") if len(words) == 2 else None
            if declared is None:
                raise DefError(f"{reader.where(number)}: cannot read {' '.join(words)}")
            design["pins"] = read_pins(stream, reader)
            if len(design["pins"]) != declared:
                raise DefError(f"{source}: PINS declares {declared} pins, {len(design['pins'])} read")
            if design["units"] and design["die"] and design["rows"]:
                break
        else:
            statement(reader, stream, token)

    for key, name in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("pins", "PINS")):
        if design[key] is None:
            raise DefError(f"{source}: no {name} section")
    if not design["rows"]:
        raise DefError(f"{source}: no ROW statements")
    return scale(design)


def read_points(words, reader, number, what):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{reader.where(number)}: {what}: cannot read point at '{' '.join(words[index:index + 4])}'")
        points.append(tuple(integer(value, reader, number, what) for value in words[index + 1:index + 3]))
        index += 4
    return points


def read_row(words, reader, number):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] [+ PROPERTY ...]
    if len(words) < 6 or words[5] not in ORIENTATIONS:
        raise DefError(f"{reader.where(number)}: cannot read {' '.join(words)}")
    site = words[2]
    x, y = (integer(value, reader, number, "ROW") for value in words[3:5])
    count = (1, 1)
    step = (0, 0)
    rest = words[6:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise DefError(f"{reader.where(number)}: cannot read {' '.join(words)}")
        count = (integer(rest[1], reader, number, "ROW"), integer(rest[3], reader, number, "ROW"))
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                raise DefError(f"{reader.where(number)}: cannot read {' '.join(words)}")
            step = (integer(rest[1], reader, number, "ROW"), integer(rest[2], reader, number, "ROW"))
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise DefError(f"{reader.where(number)}: cannot read {' '.join(words)}")
    return {"name": words[1], "site": site, "x": x, "y": y, "orient": words[5], "count": count, "step": step}


def read_pins(stream, reader):
    pins = {}
    for number, token in stream:
        if token == "END":
            _, word = next(stream, (None, None))
            if word != "PINS":
                raise DefError(f"{reader.where()}: expected END PINS, found END {word}")
            return pins
        if token != "-":
            raise DefError(f"{reader.where(number)}: PINS: expected '-' to start a pin, found '{token}'")
        numbers = [number]
        _, words = statement(reader, stream, token, numbers)
        pin = read_pin(words, reader, numbers)
        if pin["name"] in pins:
            raise DefError(f"{reader.where(number)}: pin {pin['name']} appears twice")
        pins[pin["name"]] = pin
    raise DefError(f"{reader.where()}: no END PINS")


def read_pin(words, reader, numbers):
    index = 0

    def fail(message):
        line = numbers[min(index, len(numbers) - 1)]
        raise DefError(f"{reader.where(line)}: PINS: {message} in pin {words[1] if len(words) > 1 else '?'}")

    if len(words) < 5 or words[2:4] != ["+", "NET"]:
        fail("expected '- name + NET net'")
    pin = {"name": words[1], "net": words[4], "special": False, "direction": None, "use": None,
           "netexpr": None, "supply": None, "ground": None, "ports": []}
    port = None

    def current_port():
        nonlocal port
        if port is None:
            port = {"placement": None, "shapes": []}
            pin["ports"].append(port)
        return port

    index = 5
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            fail(f"expected '+' at '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if index >= len(words) or words[index] == "+":
                fail(f"{keyword} without a value")
            value = words[index]
            if keyword == "DIRECTION" and value not in DIRECTIONS:
                fail(f"unknown DIRECTION {value}")
            if keyword == "USE" and value not in USES:
                fail(f"unknown USE {value}")
            key = {"DIRECTION": "direction", "USE": "use", "NETEXPR": "netexpr",
                   "SUPPLYSENSITIVITY": "supply", "GROUNDSENSITIVITY": "ground"}[keyword]
            pin[key] = value
            index += 1
        elif keyword == "PORT":
            port = {"placement": None, "shapes": []}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            current_port()["shapes"].append(read_shape(keyword, words[index:end], fail))
            index = end
        elif keyword in PLACEMENTS:
            if index + 4 >= len(words) or words[index] != "(" or words[index + 3] != ")":
                fail(f"cannot read {keyword} point")
            if words[index + 4] not in ORIENTATIONS:
                fail(f"unknown orientation {words[index + 4]}")
            point = tuple(integer(value, reader, numbers[index], "PINS") for value in words[index + 1:index + 3])
            target = current_port()
            if target["placement"] is not None:
                fail("two placements in one port")
            target["placement"] = (keyword, point, words[index + 4])
            index += 5
        else:
            fail(f"unknown keyword {keyword}")
        if index < len(words) and words[index] != "+":
            fail(f"unexpected '{words[index]}' after {keyword}")
    return pin


def read_shape(keyword, words, fail):
    if not words:
        fail(f"{keyword} without a name")
    name, rest = words[0], words[1:]
    options = []
    while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        if len(rest) < 2:
            fail(f"{rest[0]} without a value")
        options.append((rest[0], rest[1]))
        rest = rest[2:]
    points = []
    while rest:
        if len(rest) < 4 or rest[0] != "(" or rest[3] != ")":
            fail(f"cannot read {keyword} point at '{' '.join(rest[:4])}'")
        point = []
        for axis, value in enumerate(rest[1:3]):
            if value == "*" and keyword == "POLYGON" and points:
                point.append(points[-1][axis])
            else:
                try:
                    point.append(int(value))
                except ValueError:
                    fail(f"'{value}' is not an integer")
        points.append(tuple(point))
        rest = rest[4:]
    wanted = {"LAYER": (2, 2), "VIA": (1, 1), "POLYGON": (3, None)}[keyword]
    if len(points) < wanted[0] or (wanted[1] is not None and len(points) > wanted[1]):
        fail(f"{keyword} {name} has {len(points)} points")
    if keyword == "LAYER":
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    return (keyword, name, tuple(options), tuple(points))


# MICRONS
def scale(design):
    units = design["units"]

    def um(value):
        return Fraction(value, units)

    def points(values):
        return tuple((um(x), um(y)) for x, y in values)

    design["die_um"] = points(design["die"])
    design["row_keys"] = Counter(
        (row["site"], um(row["x"]), um(row["y"]), row["orient"], row["count"],
         (um(row["step"][0]), um(row["step"][1]))) for row in design["rows"])
    design["pin_keys"] = {}
    for name, pin in design["pins"].items():
        ports = []
        for port in pin["ports"]:
            placement = port["placement"]
            if placement is not None:
                placement = (placement[0], points([placement[1]])[0], placement[2])
            shapes = Counter((kind, layer, options, points(values))
                             for kind, layer, options, values in port["shapes"])
            ports.append((placement, shapes))
        design["pin_keys"][name] = ports
    design["core_um"] = core_box(design)
    return design


def core_box(design):
    # The core is the bounding box of the rows. The row height is taken as the smallest
    # distance between two row origins, since the site's size is only in the LEF.
    units = design["units"]
    rows = design["rows"]
    heights = sorted({row["y"] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    left = min(row["x"] for row in rows)
    bottom = min(row["y"] for row in rows)
    right = max(row["x"] + row["count"][0] * row["step"][0] for row in rows)
    top = max(row["y"] + max(row["count"][1] - 1, 0) * row["step"][1] for row in rows) + pitch
    design["row_pitch"] = pitch
    return tuple(Fraction(value, units) for value in (left, bottom, right, top))


def text(value):
    return f"{float(value):.4f}".rstrip("0").rstrip(".")


def points_text(points):
    return " ".join(f"({text(x)} {text(y)})" for x, y in points)


def row_text(key):
    site, x, y, orient, count, step = key
    return f"{site} at ({text(x)} {text(y)}) {orient} {count[0]}x{count[1]} step ({text(step[0])} {text(step[1])})"


def placement_text(placement):
    if placement is None:
        return "unplaced"
    status, (x, y), orient = placement
    return f"{status} ({text(x)} {text(y)}) {orient}"


def shape_text(shape):
    kind, layer, options, values = shape
    extra = "".join(f" {key} {value}" for key, value in options)
    return f"{kind} {layer}{extra} {points_text(values)}"


# COMPARISON
def compare(reference, design):
    differences = []

    def add(kind, subject, message):
        differences.append((kind, subject, message))

    if reference["die_um"] != design["die_um"]:
        add("die", "die", f"die {points_text(reference['die_um'])} in the reference, "
                          f"{points_text(design['die_um'])} in the design")
    if reference["core_um"] != design["core_um"]:
        add("core", "core", f"core {points_text(zip(*[iter(reference['core_um'])] * 2))} in the reference, "
                            f"{points_text(zip(*[iter(design['core_um'])] * 2))} in the design")

    missing = reference["row_keys"] - design["row_keys"]
    extra = design["row_keys"] - reference["row_keys"]
    for key in sorted(missing.elements(), key=lambda key: (key[2], key[1])):
        add("row", row_text(key), f"row {row_text(key)} is missing in the design")
    for key in sorted(extra.elements(), key=lambda key: (key[2], key[1])):
        add("row", row_text(key), f"row {row_text(key)} is in the design only")

    for name in sorted(set(reference["pins"]) | set(design["pins"])):
        if name not in design["pins"]:
            add("pin", name, f"pin {name} is missing in the design")
            continue
        if name not in reference["pins"]:
            add("pin", name, f"pin {name} is in the design only")
            continue
        compare_pin(name, reference, design, add)
    return differences


def compare_pin(name, reference, design, add):
    old, new = reference["pins"][name], design["pins"][name]
    for key in ("net", "special", "direction", "use", "netexpr", "supply", "ground"):
        if old[key] != new[key]:
            add("pin", name, f"pin {name}: {key} {old[key]} in the reference, {new[key]} in the design")

    old_ports, new_ports = reference["pin_keys"][name], design["pin_keys"][name]
    if len(old_ports) != len(new_ports):
        add("pin", name, f"pin {name}: {len(old_ports)} ports in the reference, {len(new_ports)} in the design")
        return
    if len(old_ports) > 1:
        # Several ports are matched by their placement, so that their order does not count.
        old_ports = sorted(old_ports, key=lambda port: repr(port[0]))
        new_ports = sorted(new_ports, key=lambda port: repr(port[0]))
    for index, ((old_place, old_shapes), (new_place, new_shapes)) in enumerate(zip(old_ports, new_ports)):
        label = f"pin {name}" if len(old_ports) == 1 else f"pin {name} port {index + 1}"
        if old_place != new_place:
            add("pin", name, f"{label}: placed {placement_text(old_place)} in the reference, "
                             f"{placement_text(new_place)} in the design")
        missing = old_shapes - new_shapes
        extra = new_shapes - old_shapes
        if missing or extra:
            sample = next(iter(missing or extra))
            add("pin", name, f"{label}: {sum(missing.values())} shapes missing and {sum(extra.values())} "
                             f"added in the design, such as {shape_text(sample)}")


def summary(reference, design, differences):
    return (f"check_footprint: {len(differences)} differences (die, core, rows, pins compared: "
            f"{len(reference['rows'])} rows and {len(reference['pins'])} pins in the reference, "
            f"{len(design['rows'])} rows and {len(design['pins'])} pins in the design)")


def report(reference, design, differences, limit):
    for kind, subject, message in differences[:limit]:
        print(message)
    if len(differences) > limit:
        print(f"... {len(differences) - limit} more differences not printed")
    print(summary(reference, design, differences))


def open_def(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None


def load(path):
    with open_def(path) as handle:
        return read_def(handle, path)


# SELF-TEST
# The review's one-row-more case (D1): the core grows by one row at the top, so the die top
# moves up by one row pitch and every north pin with it.
def north_pins(design):
    top = max(y for _, y in design["die"])
    names = set()
    for name, pin in design["pins"].items():
        for port in pin["ports"]:
            if port["placement"] is None:
                continue
            _, (x, y), orient = port["placement"]
            for kind, _, _, values in port["shapes"]:
                if kind == "VIA":
                    continue
                if any(y + rotated(px, py, orient)[1] == top for px, py in values):
                    names.add(name)
    return names


def rotated(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def shifted_copy(path, reference, shift):
    # Only the statements that the check reads are copied, the large sections are left out.
    north = north_pins(reference)
    top_y = max(row["y"] for row in reference["rows"])
    top_rows = [row for row in reference["rows"] if row["y"] == top_y]
    rows_done = False
    seen_row = False
    pin_lines = None
    pin_name = None
    skipping = None
    lines = []
    with open_def(path) as handle:
        for line in handle:
            words = line.split()
            if skipping:
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            if pin_lines is not None:
                if words[:2] == ["END", "PINS"]:
                    lines.append(line)
                    lines.append("END DESIGN\n")
                    break
                if words[:1] == ["-"]:
                    pin_name = words[1]
                    pin_lines = []
                pin_lines.append(line)
                if ";" in words:
                    block = "".join(pin_lines)
                    if pin_name in north and shift:
                        block = re.sub(r"\b(PLACED|FIXED|COVER)(\s+\(\s*-?\d+\s+)(-?\d+)",
                                       lambda match: f"{match.group(1)}{match.group(2)}{int(match.group(3)) + shift}",
                                       block)
                    lines.append(block)
                    pin_lines = []
                continue
            if words[:1] == ["ROW"]:
                seen_row = True
            elif seen_row and not rows_done:
                rows_done = True
                if shift:
                    for index, row in enumerate(top_rows):
                        lines.append(f"ROW ROW_ADDED_{index} {row['site']} {row['x']} {row['y'] + shift} "
                                     f"{FLIPPED_ROW.get(row['orient'], row['orient'])} DO {row['count'][0]} "
                                     f"BY {row['count'][1]} STEP {row['step'][0]} {row['step'][1]} ;\n")
            if words[:1] and words[0] in SKIPPED_SECTIONS:
                skipping = words[0]
                continue
            if words[:1] == ["DIEAREA"] and shift:
                top = max(y for _, y in reference["die"])
                line = re.sub(r"(\(\s*-?\d+\s+)(-?\d+)(\s*\))",
                              lambda match: match.group(1) + str(int(match.group(2)) + shift * (int(match.group(2)) == top))
                              + match.group(3), line)
            if words[:1] == ["PINS"]:
                pin_lines = []
            lines.append(line)
    return "".join(lines).splitlines(keepends=True), north, len(top_rows)


def self_test(path, limit):
    reference = load(path)
    shift = reference["row_pitch"]
    if shift <= 0 or len(reference["die"]) != 2:
        print(f"check_footprint: self-test cannot build the one-row-more case from {path} "
              f"(row pitch {shift}, {len(reference['die'])} die points)")
        return 1
    faults = []

    same_lines, _, _ = shifted_copy(path, reference, 0)
    same = read_def(same_lines, f"{path} (copy)")
    unchanged = compare(reference, same)
    if unchanged:
        faults.append(f"the unchanged copy gives {len(unchanged)} differences")

    bad_lines, north, added = shifted_copy(path, reference, shift)
    bad = read_def(bad_lines, f"{path} (one row more)")
    differences = compare(reference, bad)
    report(reference, bad, differences, limit)

    kinds = Counter(kind for kind, _, _ in differences)
    flagged = {subject for kind, subject, _ in differences if kind == "pin"}
    rows = [message for kind, _, message in differences if kind == "row"]
    if not north:
        faults.append("the reference has no north pin")
    if kinds["die"] != 1:
        faults.append("the die difference is not found")
    if kinds["core"] != 1:
        faults.append("the core difference is not found")
    if len(rows) != added or any("is in the design only" not in message for message in rows):
        faults.append(f"{len(rows)} row differences found, {added} added rows expected")
    if flagged != north:
        faults.append(f"{len(north - flagged)} moved north pins not found, "
                      f"{len(flagged - north)} other pins flagged")
    if kinds["pin"] != len(north):
        faults.append(f"{kinds['pin']} pin differences for {len(north)} moved pins")

    for fault in faults:
        print(f"check_footprint: self-test: {fault}")
    print(f"check_footprint: self-test {'failed' if faults else 'passed'}: one row more "
          f"({text(Fraction(shift, reference['units']))} um) gives {kinds['die']} die, {kinds['core']} core, "
          f"{len(rows)} row and {kinds['pin']} pin differences, for {added} added rows and {len(north)} "
          f"north pins; the unchanged copy gives {len(unchanged)}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Compare die, core, rows and pins of two DEF files.")
    parser.add_argument("--reference", required=True, help="DEF whose footprint is kept")
    parser.add_argument("--design", help="DEF to compare with it")
    parser.add_argument("--self-test", action="store_true",
                        help="build a copy of the reference with one row more and pass only if it fails")
    parser.add_argument("--max-lines", type=int, help="differences printed at most")
    args = parser.parse_args()
    if bool(args.design) == args.self_test:
        parser.error("give either --design or --self-test")

    try:
        if args.self_test:
            status = self_test(args.reference, args.max_lines if args.max_lines is not None else MAX_PRINTED_SELF_TEST)
        else:
            reference = load(args.reference)
            design = load(args.design)
            differences = compare(reference, design)
            report(reference, design, differences, args.max_lines if args.max_lines is not None else MAX_PRINTED)
            status = 1 if differences else 0
    except DefError as error:
        print(f"check_footprint: error: {error}")
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
