#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from spare_list import read_used_spares

# TARGETS
TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
KEEPOUT_FRACTION = 0.25
KEEPOUT_GUARD = 20.0
NORTH_CHANNEL = 80.0
MACRO_CHANNEL = 60.0
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8
TOP_EDGE_TOLERANCE = 0.05
CLOCK_CENTRE_TOLERANCE = 0.02
MANUFACTURING_GRID = 0.005
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
CHAINS = 8
CHAIN_BALANCE = 0.05
ROW_HEIGHT = 2.72
EAST_PIN_TOLERANCE = 0.005

WIDE_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SHORT_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_GROUPS = {"capture": (WIDE_SRAM, "u_capture"), "pulse": (WIDE_SRAM, "u_cpg_pool"),
                "delay": (SHORT_SRAM, "u_delay")}
MACRO_COUNTS = {"capture": 4, "pulse": 3, "delay": 1}
MACRO_LABELS = {"capture": "capture buffers", "pulse": "pulse tables", "delay": "delay lines"}
# A macro on the north or south core edge keeps its top edge on the 6.9 um pitch, so it can stand
# up to one pitch off the edge and still count as abutting it.
CORE_EDGE_ABUTMENT = TOP_EDGE_PITCH
# A band between a macro and the core edge holds rows, which need 14 um to get a tap cell.
CORE_EDGE_BAND = 14.0

PIN_SIDES = [
    (r"sym_.*", "W"),
    (r"pd_.*|clk_dac|rst_dac_n", "E"),
    (r"reg_.*|clk_core|clk_reg|rst_core_n|rst_reg_n|scan_.*|test_mode", "N"),
]

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp")
SCAN_FLOP = re.compile(r"__s(e)?df")
LOCKUP = re.compile(r"__dlxt[np]_")
SKIPPED = re.compile(r"__(fill|decap)")
TIE = re.compile(r"__conb_\d+$")
SPARE_PREFIX = "spare_"


class Findings:
    def __init__(self):
        self.faults = []

    def check(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


# LEF AND DEF
def read_lef(paths, inputs=None):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
                elif inputs is not None and re.search(r"DIRECTION INPUT", pin.group(2)):
                    inputs[name].add(pin.group(1))
    return sizes, outputs


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"END {name}", start)]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "blockages": [], "nets": {},
              "wires": []}

    for entry in section(text, "COMPONENTS").split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
            "raw_x": int(placed.group(2)) if placed else None,
            "raw_y": int(placed.group(3)) if placed else None,
        }

    for entry in section(text, "PINS").split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"LAYER (\w+)", entry)
        direction = re.search(r"DIRECTION (\w+)", entry)
        use = re.search(r"USE (\w+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "x": float(placed.group(1)) / units if placed else None,
            "y": float(placed.group(2)) / units if placed else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for entry in section(text, "BLOCKAGES").split(";")[1:]:
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = [float(v) / units for v in rect.groups()]
        layer = re.search(r"LAYER (\w+)", entry)
        if layer:
            design["blockages"].append(("routing", layer.group(1), box))
        elif "PLACEMENT" in entry:
            design["blockages"].append(("soft" if "SOFT" in entry else "hard", None, box))

    for entry in section(text, "NETS").split(";")[1:]:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head = entry.split("+ ROUTED")[0]
        terms = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = terms
        if "+ ROUTED" in entry:
            for piece in re.split(r"\bNEW\b", entry.split("+ ROUTED", 1)[1]):
                route = re.match(r"\s*(\w+)\s+(.*)", piece, re.S)
                if route:
                    # A RECT patch holds offsets from the last point, not a point of the path.
                    path = re.sub(r"\bRECT\s*\([^)]*\)", " ", route.group(2))
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path)
                    design["wires"].append((name, route.group(1), points))
    return design


def read_make_settings(paths):
    settings = {}
    for path in paths:
        project = str(Path(path).resolve().parent.parent)
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip().replace("$(PROJECT_DIR)", project)
    return settings


def read_netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for master, name in pattern.findall(Path(path).read_text()):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            names.add(name.lstrip("\\"))
    return names


def read_keepout(path):
    try:
        parameters = json.loads(Path(path).read_text())
        corner = parameters["corner"]
        side = float(parameters["side_um"])
        guard = float(parameters["guard_um"])
    except (KeyError, TypeError, ValueError) as error:
        raise ValueError(f"{path}: no keep-out corner, side_um and guard_um ({error})")
    if corner != "south-east" or side <= 0 or guard < 0:
        raise ValueError(f"{path}: keep-out {corner} {side} um with a {guard} um guard, "
                         f"only a south-east square is known")
    return side, guard


def read_east_pins(path):
    listed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words == ["position", "pin", "layer", "y"]:
            continue
        try:
            position, name, layer, y = int(words[0]), words[1], words[2], float(words[3])
        except (IndexError, ValueError):
            raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
        if len(words) != 4 or position != len(listed) + 1 or name in {row[1] for row in listed}:
            raise ValueError(f"{path}:{number}: {line.strip()!r} is not the next position of a new pin")
        listed.append((position, name, layer, y))
    if not listed:
        raise ValueError(f"{path}: no pins listed")
    return listed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, tolerance=0.001):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def span(box):
    return f"x {box[0]:.3f} to {box[2]:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um"


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


# CONNECTIVITY
class Netlist:
    def __init__(self, design, outputs):
        self.design = design
        self.outputs = outputs
        self.net_of = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                port = self.design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    return ("PIN", pin)
            elif inst in self.design["components"]:
                if pin in self.outputs.get(self.design["components"][inst]["master"], ()):
                    return (inst, pin)
        return None

    def clock_domain(self, inst, pin):
        net = self.net_of.get((inst, pin))
        inversions = 1 if pin == "CLK_N" else 0
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return (driver[1], "fall" if inversions % 2 else "rise")
            master = self.design["components"][driver[0]]["master"]
            if INVERTER.search(master):
                inversions += 1
                net = self.net_of.get((driver[0], "A"))
            elif BUFFER.search(master):
                net = self.net_of.get((driver[0], "A"))
            elif CLOCK_GATE.search(master):
                net = self.net_of.get((driver[0], "CLK"))
            else:
                return None
        return None

    def reaches(self, net, target):
        # Follows a net through the buffers and inverter pairs that repair may
        # have added; the target must see the value itself, not its complement.
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current is None or (current, parity) in seen:
                continue
            seen.add((current, parity))
            for inst, pin in self.design["nets"].get(current, []):
                if (inst, pin) == target and parity == 0:
                    return True
                if inst not in self.design["components"] or pin != "A":
                    continue
                master = self.design["components"][inst]["master"]
                if BUFFER.search(master):
                    pending.append((self.net_of.get((inst, "X")), parity))
                elif INVERTER.search(master):
                    pending.append((self.net_of.get((inst, "Y")), 1 - parity))
        return False


# CHECKS
def check_utilization(findings, design, sizes, netlist_names, core, placeable_box_area, judged=True,
                      reason="the outline is taken from another layout"):
    synthesized = 0.0
    placed = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes or SKIPPED.search(master):
            continue
        cell_area = sizes[master][0] * sizes[master][1]
        placed += cell_area
        if name in netlist_names:
            synthesized += cell_area
    core_area = area(core)
    placeable = core_area - placeable_box_area
    start = 100 * synthesized / placeable
    print(f"utilization: synthesized cells and macros {start:.1f}% of the placeable core "
          f"({placeable / 1e6:.3f} mm2), {100 * synthesized / core_area:.1f}% of the whole core "
          f"({core_area / 1e6:.3f} mm2)")
    print(f"utilization: all placed cells with taps and repair {100 * placed / placeable:.1f}% placeable, "
          f"{100 * placed / core_area:.1f}% whole core")
    if not judged:
        print(f"utilization: not judged, since {reason} "
              f"(release 1.0 starts at {TARGET_UTILIZATION}%)")
        return
    findings.check(abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {start:.1f}% of the placeable core, target {TARGET_UTILIZATION}% "
                   f"+/- {UTILIZATION_TOLERANCE}")


def check_keepout(findings, design, sizes, core, keepout):
    hard = [box for kind, _, box in design["blockages"] if kind == "hard"]
    findings.check(any(contains(box, intersection(keepout, core)) for box in hard),
                   "no hard placement blockage over the keep-out and its guard")
    for layer in BLOCKED_LAYERS:
        boxes = [box for kind, name, box in design["blockages"] if kind == "routing" and name == layer]
        findings.check(any(contains(box, keepout) for box in boxes),
                       f"no {layer} routing blockage over the keep-out and its guard")
    inside = [name for name, c in design["components"].items()
              if c["x"] is not None and c["master"] in sizes and overlaps(component_box(c, sizes), keepout)]
    findings.check(not inside, f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
    crossing = set()
    for net, layer, points in design["wires"]:
        last = None
        for x, y in points:
            x = last[0] if x == "*" else float(x) / design["units"]
            y = last[1] if y == "*" else float(y) / design["units"]
            if keepout[0] < x < keepout[2] and keepout[1] <= y < keepout[3]:
                crossing.add(net)
            last = (x, y)
    findings.check(not crossing, f"{len(crossing)} signal nets routed in the keep-out, such as {sorted(crossing)[:3]}")


# The guard's blockages are snapped outward to the site and row grid, so they may reach a little
# past the parameter's square and guard, but less than one row.
def check_keepout_cover(findings, what, boxes, target, keepout, label):
    box = next((box for box in boxes if contains(box, target)), None)
    if box is None:
        found = f"the largest there spans {span(max(boxes, key=area))}" if boxes else "there is none"
        findings.check(False, f"keep-out: no {what} covers {label} at {span(target)}; {found}")
        return
    west = keepout[0] - box[0]
    north = box[3] - keepout[3]
    findings.check(west < ROW_HEIGHT and north < ROW_HEIGHT,
                   f"keep-out: the {what} reaches {west:.3f} um west and {north:.3f} um north of {label}, "
                   f"one row ({ROW_HEIGHT} um) or more past it")


def check_keepout_parameter(findings, design, sizes, core, keepout, label):
    hard = [box for kind, _, box in design["blockages"] if kind == "hard" and overlaps(box, keepout)]
    check_keepout_cover(findings, "hard placement blockage", hard, intersection(keepout, core), keepout, label)
    for layer in BLOCKED_LAYERS:
        boxes = [box for kind, name, box in design["blockages"]
                 if kind == "routing" and name == layer and overlaps(box, keepout)]
        check_keepout_cover(findings, f"{layer} obstruction", boxes, keepout, keepout, label)

    inside = sorted(name for name, c in design["components"].items()
                    if c["x"] is not None and c["master"] in sizes and overlaps(component_box(c, sizes), keepout))
    findings.check(not inside, f"keep-out: {len(inside)} cells or macros inside {label}, such as {inside[:3]}")
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        findings.check(not (keepout[0] < pin["x"] <= keepout[2] and keepout[1] <= pin["y"] < keepout[3]),
                       f"keep-out: pin {name} at x {pin['x']:.3f}, y {pin['y']:.3f} um lies inside {label}")

    # Every segment is tested, not only its ends, since a wire can cross the corner from the
    # west to a pin on the east edge with no point inside.
    crossing = set()
    for net, layer, points in design["wires"]:
        last = None
        for x, y in points:
            x = last[0] if x == "*" else float(x) / design["units"]
            y = last[1] if y == "*" else float(y) / design["units"]
            start = last or (x, y)
            if (max(start[0], x) > keepout[0] and min(start[0], x) < keepout[2]
                    and max(start[1], y) >= keepout[1] and min(start[1], y) < keepout[3]):
                crossing.add(net)
            last = (x, y)
    findings.check(not crossing, f"keep-out: {len(crossing)} signal nets routed inside {label}, "
                   f"such as {sorted(crossing)[:3]}")
    print(f"keep-out: {label}, {span(keepout)}")


def check_pins(findings, design, die, keepout, clock_pin_free=False):
    width = die[2] - die[0]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            findings.check(False, f"pin {name} is not placed")
            continue
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        sides[name] = side
        expected = next((s for pattern, s in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        findings.check(expected is not None, f"pin {name} has no side assigned")
        if expected:
            findings.check(side == expected, f"pin {name} is on side {side}, not {expected}")
        findings.check(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}, outside {SIGNAL_LAYERS}")
    east = {name: design["pins"][name]["y"] for name, side in sides.items() if side == "E"}
    if east:
        findings.check(min(east.values()) >= keepout[3], "east pins reach into the keep-out")
        data = [y for name, y in east.items() if name.startswith("pd_")]
        for name in ("clk_dac", "rst_dac_n"):
            if name in east and data:
                findings.check(east[name] < min(data), f"{name} is not at the south end of the pd_ pins")
    if clock_pin_free:
        clock = design["pins"].get("clk_core")
        if findings.check(clock is not None and clock["x"] is not None, "clk_core is not placed"):
            print(f"pins: clk_core at x {clock['x'] - die[0]:.3f} um, placed from its sinks, not held to the centre "
                  f"({(die[2] - die[0]) / 2:.3f} um)")
    elif "clk_core" in design["pins"] and design["pins"]["clk_core"]["x"] is not None:
        offset = abs(design["pins"]["clk_core"]["x"] - (die[0] + die[2]) / 2)
        findings.check(offset <= CLOCK_CENTRE_TOLERANCE * width,
                       f"clk_core sits {offset:.0f} um from the centre of the north edge")
    print(f"pins: {sum(1 for s in sides.values() if s == 'W')} west, {len(east)} east, "
          f"{sum(1 for s in sides.values() if s == 'N')} north, {sum(1 for s in sides.values() if s == 'S')} south")


def pin_edges(design, die):
    edges = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        edges[name] = (side, pin["y"] - die[1] if side in "WE" else pin["x"] - die[0])
    return edges


# Positions count from south to north on the west and east edges and from west to east on the
# north and south edges, with the coordinate along the edge from the die's south-west corner.
def list_pins(design, die):
    edges = pin_edges(design, die)
    for edge in "NESW":
        placed = sorted((along, name) for name, (side, along) in edges.items() if side == edge)
        for position, (along, name) in enumerate(placed, 1):
            print(f"PIN {edge} {position} {name} {along:.3f}")


def check_east_pins(findings, design, die, listed, source):
    edges = pin_edges(design, die)
    east = sorted((along, name) for name, (side, along) in edges.items() if side == "E")
    position_of = {name: position for position, (_, name) in enumerate(east, 1)}
    for position, name, layer, y in listed:
        if not findings.check(name in edges, f"east pin {name}, position {position} in {source}, is missing or not placed"):
            continue
        side, along = edges[name]
        if not findings.check(side == "E", f"east pin {name} is on the {side} edge, listed at position {position} "
                              f"of the east edge"):
            continue
        findings.check(position_of[name] == position and abs(along - y) <= EAST_PIN_TOLERANCE,
                       f"east pin {name} is at position {position_of[name]}, y {along:.3f} um, "
                       f"listed at position {position}, y {y:.3f} um")
        findings.check(design["pins"][name]["layer"] == layer,
                       f"east pin {name} is on {design['pins'][name]['layer']}, listed on {layer}")
    names = {row[1] for row in listed}
    for _, name in east:
        findings.check(name in names, f"pin {name} is on the east edge but not in {source}")
    print(f"east pins: {len(east)} on the east edge, {len(listed)} listed in {source}")


def on_top_edge_grid(top):
    remainder = (top - TOP_EDGE_OFFSET) % TOP_EDGE_PITCH
    return min(remainder, TOP_EDGE_PITCH - remainder) <= TOP_EDGE_TOLERANCE


def check_macros(findings, design, sizes, core, keepout, north_channel=NORTH_CHANNEL):
    grid = round(MANUFACTURING_GRID * design["units"])
    groups = defaultdict(list)
    boxes = []
    for name, component in design["components"].items():
        if not component["master"].startswith("sky130_sram"):
            continue
        orientation = MACRO_ORIENTATIONS.get(component["orient"])
        findings.check(orientation is not None, f"macro {name} has orientation {component['orient']}, not R0 or MX")
        findings.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is not fixed")
        findings.check(component["raw_x"] % grid == 0 and component["raw_y"] % grid == 0,
                       f"macro {name} is off the {MANUFACTURING_GRID} um grid")
        box = component_box(component, sizes)
        boxes.append((name, box))
        findings.check(contains(core, box), f"macro {name} leaves the core")
        findings.check(on_top_edge_grid(box[3]),
                       f"macro {name} has its top edge at {box[3]:.2f} um, not {TOP_EDGE_OFFSET} um above "
                       f"a multiple of {TOP_EDGE_PITCH} um")
        for group, (master, pattern) in MACRO_GROUPS.items():
            if component["master"] == master and pattern in name:
                groups[group].append(box)
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
            findings.check(gap >= MACRO_CHANNEL - 0.5, f"macros {name} and {other} are {gap:.1f} um apart, "
                           f"less than the {MACRO_CHANNEL} um channel")
    capture = groups["capture"]
    if findings.check(len(capture) == 4, f"{len(capture)} capture buffers found, not 4"):
        findings.check(len({round(box[1], 3) for box in capture}) == 1, "the capture buffers are not in one row")
        channel = core[3] - max(box[3] for box in capture)
        findings.check(north_channel - 0.005 <= channel <= north_channel + TOP_EDGE_PITCH,
                       f"the north channel is {channel:.1f} um, not {north_channel} um")
    pulse = groups["pulse"]
    if findings.check(len(pulse) >= 2, f"{len(pulse)} pulse tables found"):
        findings.check(len({round(box[1], 3) for box in pulse}) == 1, "the pulse tables are not side by side")
        findings.check(all(box[2] <= keepout[0] or box[1] >= keepout[3] for box in pulse),
                       "a pulse table is neither west nor north of the keep-out guard")
    delay = groups["delay"]
    if findings.check(len(delay) == 1, f"{len(delay)} delay lines found"):
        findings.check(delay[0][1] >= keepout[3] and delay[0][0] >= keepout[0] - MACRO_CHANNEL,
                       "the delay line is not east, north of the keep-out")
    print(f"macros: {len(boxes)} placed, " + ", ".join(f"{len(v)} {k}" for k, v in groups.items()))


def check_macros_generic(findings, design, sizes, core, keepout):
    grid = round(MANUFACTURING_GRID * design["units"])
    counts = defaultdict(int)
    boxes = []
    for name, component in sorted(design["components"].items()):
        if not component["master"].startswith("sky130_sram"):
            continue
        orientation = MACRO_ORIENTATIONS.get(component["orient"])
        findings.check(orientation is not None, f"macro {name} has orientation {component['orient']}, not R0 or MX")
        findings.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is not fixed")
        findings.check(component["raw_x"] % grid == 0 and component["raw_y"] % grid == 0,
                       f"macro {name} is off the {MANUFACTURING_GRID} um grid")
        box = component_box(component, sizes)
        boxes.append((name, box))
        findings.check(contains(core, box), f"macro {name} leaves the core")
        findings.check(not overlaps(box, keepout), f"macro {name} lies in the keep-out or its guard")
        findings.check(on_top_edge_grid(box[3]),
                       f"macro {name} has its top edge at {box[3]:.2f} um, not {TOP_EDGE_OFFSET} um above "
                       f"a multiple of {TOP_EDGE_PITCH} um")
        gaps = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
        for edge, gap in gaps.items():
            findings.check(not CORE_EDGE_ABUTMENT < gap < CORE_EDGE_BAND,
                           f"macro {name} is {gap:.1f} um from the core's {edge} edge, neither abutting it "
                           f"(within {CORE_EDGE_ABUTMENT} um) nor leaving a band of {CORE_EDGE_BAND} um for tapped rows")
        group = next((group for group, (master, pattern) in MACRO_GROUPS.items()
                      if component["master"] == master and pattern in name), None)
        if findings.check(group is not None, f"macro {name} ({component['master']}) belongs to no macro group"):
            counts[group] += 1
        print(f"MACRO {group or 'none'} {name} {orientation or component['orient']} {span(box)}")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
            findings.check(gap >= MACRO_CHANNEL - 0.5, f"macros {name} and {other} are {gap:.1f} um apart, "
                           f"less than the {MACRO_CHANNEL} um channel")
    for group, expected in MACRO_COUNTS.items():
        findings.check(counts[group] == expected, f"{counts[group]} {MACRO_LABELS[group]} found, not {expected}")
    print(f"macros: {len(boxes)} placed, " + ", ".join(f"{counts[group]} {group}" for group in MACRO_COUNTS))


def check_routing_layers(findings, settings, design):
    findings.check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0],
                   f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not {SIGNAL_LAYERS[0]}")
    findings.check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[-1]}")
    layers = f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"
    script = settings.get("FASTROUTE_TCL")
    if findings.check(script and Path(script).exists(), f"no global routing script ({script})"):
        text = Path(script).read_text()
        signal = re.search(r"set_routing_layers\b.*-signal\s+(\S+)", text)
        findings.check(signal and signal.group(1) == layers,
                       f"{script} sets signal layers {signal.group(1) if signal else 'nowhere'}, not {layers}")
    high = {net for net, layer, _ in design["wires"] if layer not in SIGNAL_LAYERS + ["li1"]}
    findings.check(not high, f"{len(high)} signal nets routed above {SIGNAL_LAYERS[-1]}, such as {sorted(high)[:3]}")


def check_chains(findings, design, outputs, chains_file):
    if not findings.check(chains_file and Path(chains_file).exists(), "no scan chain list"):
        return
    netlist = Netlist(design, outputs)
    chains = json.loads(Path(chains_file).read_text())["chains"]
    findings.check(len(chains) == CHAINS, f"{len(chains)} scan chains, not {CHAINS}")
    lengths = []
    stitched = set()
    for chain in chains:
        elements = chain["elements"]
        flops = [e for e in elements if e["kind"] == "flop"]
        lengths.append(len(flops))
        label = chain["scan_in"]
        previous = None
        previous_domain = None
        segment_domain = None
        for element in elements:
            name = element["instance"]
            component = design["components"].get(name)
            if not findings.check(component is not None, f"{label}: {name} is not in the layout"):
                return
            if element["kind"] == "flop":
                stitched.add(name)
                findings.check(SCAN_FLOP.search(component["master"]), f"{label}: {name} is no scan flop")
                pin = "CLK_N" if (name, "CLK_N") in netlist.net_of else "CLK"
                domain = netlist.clock_domain(name, pin)
                findings.check(domain is not None, f"{label}: the clock of {name} reaches no clock port")
                if previous is None:
                    source = netlist.net_of.get(("PIN", chain["scan_in"]))
                    findings.check(netlist.reaches(source, (name, "SCD")), f"{label}: the port does not reach {name}")
                else:
                    source = netlist.net_of.get((previous, "Q"))
                    findings.check(netlist.reaches(source, (name, "SCD")), f"{label}: {previous} does not reach {name}")
                if segment_domain is not None and domain != segment_domain:
                    findings.check(False, f"{label}: {name} in {domain} follows {segment_domain} with no lockup latch")
                segment_domain = domain
                previous_domain = domain
            else:
                findings.check(LOCKUP.search(component["master"]), f"{label}: {name} is no lockup latch")
                findings.check(netlist.reaches(netlist.net_of.get((previous, "Q")), (name, "D")),
                               f"{label}: {previous} does not reach the lockup latch {name}")
                gate = "GATE_N" if (name, "GATE_N") in netlist.net_of else "GATE"
                findings.check(netlist.clock_domain(name, gate) is not None
                               and netlist.clock_domain(name, gate)[0] == (previous_domain or ("", ""))[0],
                               f"{label}: the lockup latch {name} is not clocked by the domain before it")
                findings.check("first_stage" not in previous, f"{label}: a segment ends on {previous}")
                segment_domain = None
            previous = name
        if previous is not None:
            findings.check("first_stage" not in previous, f"{label}: the chain ends on the synchronizer stage {previous}")
            findings.check(netlist.reaches(netlist.net_of.get((previous, "Q")), ("PIN", chain["scan_out"])),
                           f"{label}: {previous} does not reach {chain['scan_out']}")
    scan_flops = {name for name, c in design["components"].items()
                  if SCAN_FLOP.search(c["master"]) and not name.startswith(SPARE_PREFIX)}
    missing = scan_flops - stitched
    findings.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        findings.check(spread <= CHAIN_BALANCE, f"chain lengths {min(lengths)} to {max(lengths)} differ by "
                       f"{100 * spread:.1f}%, more than {100 * CHAIN_BALANCE:.0f}%")
        print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(len(c['segments']) - 1 for c in chains)} lockup latches")


# Spare cells serve no function. Each input must sit on a net that a tie cell drives, so that no
# spare input floats and the spare flops stay in reset. A spare that a metal change lists as used
# is held to the opposite: each of its inputs must have a driver other than a tie cell.
def check_spares(findings, design, outputs, inputs, used=None):
    spares = sorted(name for name in design["components"] if name.startswith(SPARE_PREFIX))
    if used is not None:
        for name in sorted(set(used) - set(spares)):
            findings.check(False, f"listed spare {name} is not in the layout")
    if not spares:
        return
    netlist = Netlist(design, outputs)
    pins = 0
    for name in spares:
        master = design["components"][name]["master"]
        for pin in sorted(inputs.get(master, ())):
            pins += 1
            net = netlist.net_of.get((name, pin))
            if net is None:
                findings.check(False, f"spare {name} input {pin} is on no net")
                continue
            driver = netlist.driver(net)
            tie = driver is not None and driver[0] in design["components"] and \
                TIE.search(design["components"][driver[0]]["master"])
            if used is not None and name in used:
                findings.check(driver is not None and not tie,
                               f"spare {name} is listed as used, but its input {pin} is on {net}, driven by "
                               f"{'/'.join(driver) if driver else 'nothing'}")
                continue
            findings.check(tie, f"spare {name} input {pin} is on {net}, driven by "
                           f"{'/'.join(driver) if driver else 'nothing'}, not by a tie cell")
    groups = {re.sub(r"^spare_([^_]+)_.*$", r"\1", name) for name in spares}
    print(f"spares: {len(spares)} cells in {len(groups)} groups, {pins} inputs checked for ties")
    if used is not None:
        print(f"spares: {len(set(used) & set(spares))} of them listed as used, their inputs checked for logic drivers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--outline-from-release", action="store_true",
                        help="report the utilization without judging it against the release's start")
    parser.add_argument("--outline-from-slot", action="store_true",
                        help="report the utilization without judging it, for an outline set by its slot")
    parser.add_argument("--keepout", help="keep-out parameters (JSON: corner, side_um, guard_um) "
                        "in place of the quarter-width rule")
    parser.add_argument("--list-pins", action="store_true", help="print every signal pin by edge and position")
    parser.add_argument("--east-pins", help="committed east pin list, south to north, that the east edge must match")
    parser.add_argument("--clock-pin-free", action="store_true",
                        help="skip the rule that clk_core sits at the north centre and print its x")
    parser.add_argument("--generic-macros", action="store_true",
                        help="check orientation, grid, core, keep-out, channels, top edges and group counts "
                        "in place of release 1.0's macro arrangement")
    parser.add_argument("--north-channel", type=float, default=NORTH_CHANNEL, metavar="UM",
                        help="least height of the register channel over the capture row")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="a metal change's list of used spares, whose inputs must be off the tie cells")
    args = parser.parse_args()

    try:
        keepout_parameters = read_keepout(args.keepout) if args.keepout else None
        east_list = read_east_pins(args.east_pins) if args.east_pins else None
        used = [name for _, name, _ in read_used_spares(args.used_spares)["spares"]] if args.used_spares else None
    except (OSError, ValueError) as error:
        print(f"check_floorplan: cannot run: {error}")
        sys.exit(2)

    findings = Findings()
    inputs = defaultdict(set)
    sizes, outputs = read_lef([args.cell_lef] + args.macro_lef, inputs)
    design = read_def(args.def_file)
    settings = read_make_settings(args.settings)
    die = design["die"]
    core = [float(v) for v in settings.get("CORE_AREA", "").split()] if "CORE_AREA" in settings else None
    if not findings.check(core is not None and len(core) == 4, "the flow settings give no CORE_AREA"):
        core = die
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    findings.check(not unknown, f"masters with no LEF size: {unknown[:3]}")

    if keepout_parameters:
        side, guard = keepout_parameters
    else:
        side, guard = (die[2] - die[0]) * KEEPOUT_FRACTION, KEEPOUT_GUARD
    keepout = [die[2] - side - guard, die[1], die[2], die[1] + side + guard]
    blocked = max((area(intersection(box, core)) for kind, _, box in design["blockages"]
                   if kind == "hard" and overlaps(box, keepout)), default=area(intersection(keepout, core)))

    if args.outline_from_slot:
        check_utilization(findings, design, sizes, read_netlist_instances(args.netlist), core, blocked,
                          judged=False, reason="the outline is set by the derivative's slot")
    else:
        check_utilization(findings, design, sizes, read_netlist_instances(args.netlist), core, blocked,
                          judged=not args.outline_from_release)
    if keepout_parameters:
        label = f"the keep-out ({side:.3f} um square, {args.keepout}) and its {guard:g} um guard"
        check_keepout_parameter(findings, design, sizes, core, keepout, label)
    else:
        check_keepout(findings, design, sizes, core, keepout)
    check_pins(findings, design, die, keepout, clock_pin_free=args.clock_pin_free)
    if args.list_pins:
        list_pins(design, die)
    if east_list:
        check_east_pins(findings, design, die, east_list, args.east_pins)
    if args.generic_macros:
        check_macros_generic(findings, design, sizes, core, keepout)
    else:
        check_macros(findings, design, sizes, core, keepout, args.north_channel)
    check_routing_layers(findings, settings, design)
    check_chains(findings, design, outputs, args.chains)
    check_spares(findings, design, outputs, inputs, used)

    for fault in findings.faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan: {len(findings.faults)} faults in {args.def_file}")
    sys.exit(1 if findings.faults else 0)


if __name__ == "__main__":
    main()
