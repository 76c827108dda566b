#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# TARGETS
TARGET_UTILIZATION = 0.48
KEEPOUT_FRACTION = 0.25
KEEPOUT_GUARD = 20.0
NORTH_CHANNEL = 80.0
MACRO_CHANNEL = 60.0
# The pulse tables' ports face the middle band from their top edge, and the
# CPGs' address and data drivers crowd the tops of the channels between them,
# whose vertical demand ran 1 to 3 tracks a gcell over capacity at 60 um (run
# L18g50). The channel west of the delay line also carries the error unit and
# the delay line's pins between the bands, and at 60 um its demand ran about
# 10% over capacity from end to end (run L17).
PULSE_CHANNEL = 80.0
EAST_CHANNEL = 100.0
ADDRESS_ZONE = 200.0
CHANNEL_MOUTH = 40.0
MIN_WEST_BAND = 300.0
MIN_EAST_STRIP = 120.0

# The router cleared SRAM columns whose top edge sat 0.8 um above a multiple of 6.9 um.
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8

# KIT GRID
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MANUFACTURING_GRID = 0.005
CORE_MARGIN_X = 10 * SITE_WIDTH
CORE_MARGIN_Y = 2 * ROW_HEIGHT
MET2_PITCH, MET2_OFFSET = 0.46, 0.23
MET3_PITCH, MET3_OFFSET = 0.68, 0.34
NORTH_PIN_PITCH = 12 * MET2_PITCH
SIDE_PIN_PITCH = 8 * MET3_PITCH

CELL_PREFIX = "sky130_fd_sc_hd__"
WIDE_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SHORT_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_GROUPS = {
    "capture": (WIDE_SRAM, "*u_capture*"),
    "pulse": (WIDE_SRAM, "*u_cpg_pool*"),
    "delay": (SHORT_SRAM, "*u_delay*"),
}


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def fix(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def top_edge_below(limit):
    return snap_down(limit, TOP_EDGE_PITCH, TOP_EDGE_OFFSET)


def top_edge_above(limit):
    return snap_up(limit, TOP_EDGE_PITCH, TOP_EDGE_OFFSET)


def top_edge_nearest(target):
    below = top_edge_below(target)
    above = below + TOP_EDGE_PITCH
    return below if target - below <= above - target else above


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = body
    return sizes, pins


def pin_sides(body, width, height):
    sides = {}
    for match in re.finditer(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
        name, pin = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin)
        x0, y0, x1, y1 = map(float, rect.groups())
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        side = min((cx, "W"), (width - cx, "E"), (cy, "S"), (height - cy, "N"))[1]
        group = re.sub(r"\[\d+\]$", "", name)
        sides.setdefault(group, {}).setdefault(side, []).append(round(cy if side in "EW" else cx, 2))
    return sides


def read_netlist(path):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances


def scan_twin(master, sizes):
    base = master[len(CELL_PREFIX):]
    if not re.match(r"(e?df)", base):
        return master
    twin = CELL_PREFIX + "s" + base
    if twin in sizes:
        return twin
    fallback = re.sub(r"_\d+$", "_1", twin)
    if fallback in sizes:
        return fallback
    sys.exit(f"floorplan: no scan flop for {master}")


def glob_match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    sizes, bodies = read_lef_sizes([args.cell_lef] + args.macro_lef)
    instances = read_netlist(args.netlist)

    # MEASURED AREAS
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    macros = {group: [] for group in MACRO_GROUPS}
    for master, name in instances:
        if master.startswith(CELL_PREFIX):
            if master not in sizes:
                sys.exit(f"floorplan: no LEF size for {master}")
            width, height = sizes[master]
            cell_area += width * height
            twin = scan_twin(master, sizes)
            if twin != master:
                flops += 1
            width, height = sizes[twin]
            scan_area += width * height
            continue
        for group, (macro, pattern) in MACRO_GROUPS.items():
            if master == macro and glob_match(pattern, name):
                macros[group].append(name)
                break
        else:
            if master in (WIDE_SRAM, SHORT_SRAM):
                sys.exit(f"floorplan: {master} {name} belongs to no macro group")
    for group in macros:
        macros[group].sort()
    if not macros["capture"] or not macros["pulse"] or len(macros["delay"]) != 1:
        sys.exit(f"floorplan: unexpected macro set {macros}")

    # Address pins on the macro sides must lie in the zone kept free of channel blockages.
    for macro in (WIDE_SRAM, SHORT_SRAM):
        sides = pin_sides(bodies[macro], *sizes[macro])
        for group in ("addr0", "addr1"):
            for side in ("E", "W"):
                high = max(sides.get(group, {}).get(side, [0.0]))
                if high > ADDRESS_ZONE:
                    sys.exit(f"floorplan: {macro} {group} reaches {high} um up its {side} side")

    wide_w, wide_h = sizes[WIDE_SRAM]
    short_w, short_h = sizes[SHORT_SRAM]
    macro_area = (len(macros["capture"]) + len(macros["pulse"])) * wide_w * wide_h + short_w * short_h

    # OUTLINE
    # The capture row spans the core from edge to edge, so the width follows from it.
    channel = snap_up(MACRO_CHANNEL, SITE_WIDTH)
    capture_count = len(macros["capture"])
    core_width = capture_count * wide_w + (capture_count - 1) * channel
    core_width = snap_up(core_width, SITE_WIDTH)
    die_width = core_width + 2 * CORE_MARGIN_X
    core_x0, core_y0 = CORE_MARGIN_X, CORE_MARGIN_Y
    core_x1 = core_x0 + core_width

    keepout_side = die_width * KEEPOUT_FRACTION
    guard_x0 = snap_down(die_width - keepout_side - KEEPOUT_GUARD, SITE_WIDTH, core_x0)
    guard_y1 = snap_up(keepout_side + KEEPOUT_GUARD, ROW_HEIGHT, core_y0)
    guard_in_core_w = core_x1 - guard_x0
    guard_in_core_h = guard_y1 - core_y0

    placeable_target = (scan_area + macro_area) / TARGET_UTILIZATION
    core_height = (placeable_target + guard_in_core_w * guard_in_core_h) / core_width
    core_height = snap_up(core_height, ROW_HEIGHT)
    core_y1 = core_y0 + core_height
    die_height = core_height + 2 * CORE_MARGIN_Y
    placeable_area = core_width * core_height - guard_in_core_w * guard_in_core_h

    # CAPTURE ROW
    placements = []
    capture_top = top_edge_below(core_y1 - NORTH_CHANNEL)
    capture_y0 = capture_top - wide_h
    for index, name in enumerate(macros["capture"]):
        x0 = core_x0 + index * (wide_w + channel)
        placements.append(("capture", name, WIDE_SRAM, x0, capture_y0, wide_w, wide_h, "R0"))
    if placements[-1][3] + wide_w > core_x1 + 1e-6:
        sys.exit("floorplan: capture row wider than the core")

    # PULSE TABLES AND DELAY LINE
    # Up to two tables stand side by side in the middle band west of the guard,
    # with the delay line north of the guard. More tables do not leave room for
    # the shaper west of them, so they go in one row north of the guard, in the
    # capture row's columns from the west edge, and the delay line takes the
    # next column.
    pulse_count = len(macros["pulse"])
    pulse_x1 = guard_x0 - channel
    pulse_x0 = pulse_x1 - pulse_count * wide_w - (pulse_count - 1) * channel
    band_middle = (core_y0 + capture_y0) / 2
    if pulse_x0 - core_x0 >= MIN_WEST_BAND:
        arrangement = "middle band"
        pulse_orientation = "R0"
        delay_orientation = "R0"
        pulse_channel = channel
        pulse_top = top_edge_nearest(band_middle + wide_h / 2)
        delay_x0 = guard_x0
    else:
        # In the row the tables are mirrored, so that port 0 with the table
        # writes faces the register channel and port 1 faces the error unit;
        # global routing then overflowed on a third fewer edges than with R0.
        arrangement = "row north of the keep-out"
        pulse_orientation = "MX"
        # The delay line is mirrored as well, so that its write port faces the
        # shaper in the middle band and its read port faces the cancellation
        # south of the row. In R0 its 32 read bits ran up the east channel and
        # overflowed at its south mouth (run L21).
        delay_orientation = "MX"
        pulse_channel = snap_up(PULSE_CHANNEL, SITE_WIDTH)
        pulse_x0 = core_x0
        pulse_top = top_edge_above(guard_y1 + MACRO_CHANNEL + wide_h)
        delay_x0 = pulse_x0 + pulse_count * wide_w + (pulse_count - 1) * pulse_channel \
            + snap_up(EAST_CHANNEL, SITE_WIDTH)
        if core_x1 - (delay_x0 + short_w) < MIN_EAST_STRIP:
            sys.exit(f"floorplan: {pulse_count} pulse tables and the delay line leave "
                     f"{core_x1 - delay_x0 - short_w:.0f} um east of the delay line")
    pulse_y0 = pulse_top - wide_h
    if capture_y0 - pulse_top < MACRO_CHANNEL or pulse_y0 - core_y0 < MACRO_CHANNEL:
        sys.exit("floorplan: no room above or below the pulse tables")
    for index, name in enumerate(macros["pulse"]):
        x0 = pulse_x0 + index * (wide_w + pulse_channel)
        placements.append(("pulse", name, WIDE_SRAM, x0, pulse_y0, wide_w, wide_h, pulse_orientation))

    delay_top = top_edge_above(guard_y1 + MACRO_CHANNEL + short_h)
    delay_y0 = delay_top - short_h
    if capture_y0 - delay_top < MACRO_CHANNEL:
        sys.exit("floorplan: the delay line does not fit north of the keep-out")
    placements.append(("delay", macros["delay"][0], SHORT_SRAM, delay_x0, delay_y0, short_w, short_h,
                       delay_orientation))

    # CHANNEL BLOCKAGES
    # Logic is kept out of channels between macros, except in the 200 um at the
    # end of each macro where the address pins of both ports sit: the bottom
    # for R0, the top for MX.
    # The last 40 um at the mouth stay blocked too: cells there took the
    # tracks of the nets entering the channel, which overflowed (run L19).
    def open_zone(p):
        bottom, top = p[4], p[4] + p[6]
        if p[7] == "R0":
            return (bottom + CHANNEL_MOUTH, bottom + ADDRESS_ZONE)
        return (top - ADDRESS_ZONE, top - CHANNEL_MOUTH)

    obstacles = [((p[3], p[4], p[3] + p[5], p[4] + p[6]), [open_zone(p)]) for p in placements]
    obstacles.append(((guard_x0, core_y0, core_x1, guard_y1), []))
    soft_blockages = []
    for left, left_open in obstacles:
        for right, right_open in obstacles:
            gap = right[0] - left[2]
            if not (0 < gap <= snap_up(EAST_CHANNEL, SITE_WIDTH) + 1e-6):
                continue
            pieces = [(max(left[1], right[1]), min(left[3], right[3]))]
            for low, high in left_open + right_open:
                pieces = [part for y0, y1 in pieces
                          for part in ((y0, min(y1, low)), (max(y0, high), y1))]
            for y0, y1 in pieces:
                if y1 - y0 > ROW_HEIGHT:
                    soft_blockages.append((left[2], y0, right[0], y1))

    # PINS
    die_top = die_height
    north = []
    reg_names = (["reg_req", "reg_we"] + [f"reg_addr[{i}]" for i in range(12)]
                 + [f"reg_wdata[{i}]" for i in range(32)] + [f"reg_rdata[{i}]" for i in range(32)]
                 + ["reg_ack"])
    control_west = ["rst_reg_n", "clk_reg"]
    control_east = ["rst_core_n", "test_mode", "scan_en"]
    scan_names = [name for i in range(8) for name in (f"scan_in[{i}]", f"scan_out[{i}]")]
    clock_x = snap_down(die_width / 2, MET2_PITCH, MET2_OFFSET)
    north.append(("clk_core", clock_x))
    for index, name in enumerate(control_west):
        north.append((name, clock_x - (index + 1) * NORTH_PIN_PITCH))
    reg_east = clock_x - (len(control_west) + 4) * NORTH_PIN_PITCH
    for index, name in enumerate(reversed(reg_names)):
        north.append((name, reg_east - index * NORTH_PIN_PITCH))
    for index, name in enumerate(control_east + [None] * 3 + scan_names):
        if name:
            north.append((name, clock_x + (index + 1) * NORTH_PIN_PITCH))
    north_pins = [(name, fix(x), fix(die_top)) for name, x in north]

    east_names = (["clk_dac", "rst_dac_n", "pd_valid"] + [f"pd_data[{i}]" for i in range(32)])
    east_y = snap_up(guard_y1 + SIDE_PIN_PITCH, MET3_PITCH, MET3_OFFSET)
    east_pins = [(name, fix(die_width), fix(east_y + index * SIDE_PIN_PITCH))
                 for index, name in enumerate(east_names)]
    if east_pins[-1][2] > capture_y0:
        sys.exit("floorplan: east pins run past the capture row")

    west_names = (["sym_valid", "sym_ready"] + [f"sym_ring[{i}]" for i in range(2)]
                  + [f"sym_i[{i}]" for i in range(10)] + [f"sym_q[{i}]" for i in range(10)])
    # The sym_ pins face the shaper in the middle band, or in the band between
    # a macro on the west edge and the capture row, where the shaper goes then.
    west_span = len(west_names) * SIDE_PIN_PITCH
    west_centre = band_middle
    for p in placements:
        top = p[4] + p[6]
        if abs(p[3] - core_x0) < 1e-6 and p[4] < capture_y0:
            if capture_y0 - top < west_span + 2 * MACRO_CHANNEL:
                sys.exit("floorplan: no room for the sym_ pins above the west macro")
            west_centre = (top + capture_y0) / 2
    west_y = snap_down(west_centre - west_span / 2, MET3_PITCH, MET3_OFFSET)
    west_pins = [(name, 0.0, fix(west_y + index * SIDE_PIN_PITCH)) for index, name in enumerate(west_names)]

    # FIGURES
    figures = {
        "netlist": str(args.netlist),
        "cell_area_um2": round(cell_area, 1),
        "cell_area_scan_um2": round(scan_area, 1),
        "flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "die": [0.0, 0.0, fix(die_width), fix(die_height)],
        "core": [fix(core_x0), fix(core_y0), fix(core_x1), fix(core_y1)],
        "keepout": [fix(die_width - keepout_side), 0.0, fix(die_width), fix(keepout_side)],
        "keepout_guard": [fix(guard_x0), 0.0, fix(die_width), fix(guard_y1)],
        "placeable_area_um2": round(placeable_area, 1),
        "core_area_um2": round(core_width * core_height, 1),
        "utilization_placeable": round((scan_area + macro_area) / placeable_area, 4),
        "utilization_core": round((scan_area + macro_area) / (core_width * core_height), 4),
        "target_utilization": TARGET_UTILIZATION,
        "macros": [{"group": p[0], "name": p[1], "master": p[2], "x": fix(p[3]), "y": fix(p[4]),
                    "width": p[5], "height": p[6], "orientation": p[7]} for p in placements],
        "soft_blockages": [[fix(v) for v in box] for box in soft_blockages],
        "arrangement": arrangement,
        "pins": {"N": [p[0] for p in north_pins], "E": [p[0] for p in east_pins],
                 "W": [p[0] for p in west_pins]},
        "macro_pin_sides": {m: pin_sides(bodies[m], *sizes[m]) for m in (WIDE_SRAM, SHORT_SRAM)},
    }

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")

    die = figures["die"]
    core = figures["core"]
    (out / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")

    lines = ["# Generated by flow/floorplan.py from " + str(args.netlist), ""]
    lines += [
        "proc macros_matching { master pattern count } {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {",
        "      lappend found [$inst getName]",
        "    }",
        "  }",
        "  if { [llength $found] != $count } {",
        "    utl::error FLW 1 \"$pattern: [llength $found] instances of $master, the floorplan has $count\"",
        "  }",
        "  return [lsort -dictionary $found]",
        "}",
        "",
        "# Rows under a blockage are cut back, so that no tap or cell lands there.",
        "proc trim_rows { x0 y0 x1 y1 } {",
        "  set block [ord::get_db_block]",
        "  lassign [lmap v [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $v }] x0 y0 x1 y1",
        "  foreach row [$block getRows] {",
        "    set box [$row getBBox]",
        "    if { [$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0 } {",
        "      continue",
        "    }",
        "    set site [$row getSite]",
        "    set width [$site getWidth]",
        "    set name [$row getName]",
        "    set orient [$row getOrient]",
        "    set pieces {}",
        "    if { [$box xMin] < $x0 } {",
        "      lappend pieces [list [$box xMin] [expr { ($x0 - [$box xMin]) / $width }]]",
        "    }",
        "    if { [$box xMax] > $x1 } {",
        "      set start [expr { [$box xMin] + (($x1 - [$box xMin] + $width - 1) / $width) * $width }]",
        "      lappend pieces [list $start [expr { ([$box xMax] - $start) / $width }]]",
        "    }",
        "    set y [$box yMin]",
        "    odb::dbRow_destroy $row",
        "    foreach piece $pieces {",
        "      lassign $piece x sites",
        "      if { $sites > 0 } {",
        "        odb::dbRow_create $block ${name}_[incr ::trimmed_rows] $site $x $y $orient HORIZONTAL $sites $width",
        "      }",
        "    }",
        "  }",
        "}",
        "",
        "# MACROS",
    ]
    for group, (master, pattern) in MACRO_GROUPS.items():
        lines.append(f"set {group} [macros_matching {master} {{{pattern}}} {len(macros[group])}]")
    for group in MACRO_GROUPS:
        for index, p in enumerate(q for q in placements if q[0] == group):
            lines.append(f"place_macro -macro_name [lindex ${group} {index}] "
                         f"-location {{{fix(p[3])} {fix(p[4])}}} -orientation {p[7]} -exact")
    lines += [
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if { [[$inst getMaster] isBlock] } {",
        "    $inst setPlacementStatus FIRM",
        "  }",
        "}",
        "",
        "# KEEP-OUT",
    ]
    guard = figures["keepout_guard"]
    lines.append(f"create_blockage -region {{{guard[0]} {core[1]} {core[2]} {guard[3]}}}")
    lines += [
        "set block [ord::get_db_block]",
        "set tech [ord::get_db_tech]",
        "# The row above the guard goes too, since its lower rail would cross the blockage.",
        f"trim_rows {guard[0]} {core[1]} {core[2]} {fix(guard[3] + ROW_HEIGHT)}",
        "foreach layer {met1 met2 met3 met4 met5} {",
        "  odb::dbObstruction_create $block [$tech findLayer $layer] "
        + " ".join(f"[ord::microns_to_dbu {v}]" for v in guard),
        "}",
        "",
        "# CHANNEL MOUTHS",
    ]
    for box in figures["soft_blockages"]:
        lines.append(f"create_blockage -soft -region {{{' '.join(str(v) for v in box)}}}")
    lines += ["", "# PINS"]
    for name, x, y in north_pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer met2 -location {{{x} {y}}} "
                     "-pin_size {0.28 2.0} -force_to_die_boundary")
    for name, x, y in east_pins + west_pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer met3 -location {{{x} {y}}} "
                     "-pin_size {2.0 0.3} -force_to_die_boundary")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    print(f"floorplan: {len(placements)} macros, pulse tables in a {arrangement}, "
          f"die {die[2]:.2f} x {die[3]:.2f} um, cells {scan_area / 1e6:.3f} mm2 with scan, "
          f"utilization {figures['utilization_placeable']:.1%} placeable, "
          f"{figures['utilization_core']:.1%} whole core")


if __name__ == "__main__":
    main()
