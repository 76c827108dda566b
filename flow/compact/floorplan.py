#!/usr/bin/env python3
import argparse
import importlib.util
import json
import sys
from pathlib import Path

# Release 1.0's generator supplies the kit grid, the LEF and netlist readers and the row trimming.
RELEASE_GENERATOR = Path(__file__).resolve().parent.parent / "floorplan.py"
spec = importlib.util.spec_from_file_location("release_floorplan", RELEASE_GENERATOR)
release = importlib.util.module_from_spec(spec)
spec.loader.exec_module(release)

SITE_WIDTH = release.SITE_WIDTH
ROW_HEIGHT = release.ROW_HEIGHT
CORE_MARGIN_X = release.CORE_MARGIN_X
CORE_MARGIN_Y = release.CORE_MARGIN_Y
WIDE_SRAM = release.WIDE_SRAM
SHORT_SRAM = release.SHORT_SRAM
snap_down, snap_up, fix = release.snap_down, release.snap_up, release.fix
top_edge_below, top_edge_above = release.top_edge_below, release.top_edge_above

# SLOT
DIE_WIDTH_MAX = 2300.0
DIE_HEIGHT_MAX = 2000.0

# BANDS AND CHANNELS
# Derived in the plan, section "Release 1.5: the compact derivative", and set on the congestion
# map of the runs in runs/compact.rst.
REGISTER_CHANNEL = 124.0    # north pins, register port, bridge, capture read mux
READ_BAND = 41.0            # port-1 read registers under the two south tables
DATAPATH_BAND = 346.0       # generators, error unit, detector, shaper between the tables and row M
CANCEL_STRIP = 196.0        # cancellation and FIFO between the guard and the delay line
WEST_CHANNEL = 60.0         # west-side pins of table 2, which stands off the core edge
ROW_M_SPLIT = 0.7           # share of row M's free width west of the fourth capture buffer
ROW_N_WEST_CHANNEL = 60.0   # between the first two capture buffers; the rest goes east
MACRO_CHANNEL = 60.0
ADDRESS_ZONE = release.ADDRESS_ZONE
CHANNEL_MOUTH = release.CHANNEL_MOUTH
BLOCKED_CHANNEL = 200.0     # channels up to this width carry wires only, outside the address zone
MACRO_RING = 16.0           # kept free of cells around every macro
MACRO_CORNER = 30.0         # kept free of cells around every macro corner
TOP_APRON = 30.0            # kept free of cells over the north mouth of each channel in row N

# PINS
MET2_PITCH, MET2_OFFSET = release.MET2_PITCH, release.MET2_OFFSET
MET3_PITCH, MET3_OFFSET = release.MET3_PITCH, release.MET3_OFFSET
NORTH_PIN_PITCH = release.NORTH_PIN_PITCH
SIDE_PIN_PITCH = release.SIDE_PIN_PITCH


def read_keepout(path):
    data = json.loads(Path(path).read_text())
    if data.get("corner") != "south-east":
        sys.exit(f"floorplan: keep-out corner {data.get('corner')} is not south-east")
    return float(data["side_um"]), float(data["guard_um"])


def read_east_pins(path):
    pins = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0].isdigit():
            pins.append((fields[1], fields[2], float(fields[3])))
    if not pins:
        sys.exit(f"floorplan: no east pins in {path}")
    return pins


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--keepout", required=True)
    parser.add_argument("--east-pins", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    sizes, bodies = release.read_lef_sizes([args.cell_lef] + args.macro_lef)
    instances = release.read_netlist(args.netlist)
    keepout_side, keepout_guard = read_keepout(args.keepout)

    # MEASURED AREAS
    cell_area = 0.0
    scan_area = 0.0
    macros = {group: [] for group in release.MACRO_GROUPS}
    for master, name in instances:
        if master.startswith(release.CELL_PREFIX):
            width, height = sizes[master]
            cell_area += width * height
            width, height = sizes[release.scan_twin(master, sizes)]
            scan_area += width * height
            continue
        for group, (macro, pattern) in release.MACRO_GROUPS.items():
            if master == macro and release.glob_match(pattern, name):
                macros[group].append(name)
                break
        else:
            if master in (WIDE_SRAM, SHORT_SRAM):
                sys.exit(f"floorplan: {master} {name} belongs to no macro group")
    for group in macros:
        macros[group].sort()
    if [len(macros[g]) for g in ("capture", "pulse", "delay")] != [4, 3, 1]:
        sys.exit(f"floorplan: the arrangement is for 4 capture buffers, 3 tables and a delay line, not {macros}")
    wide_w, wide_h = sizes[WIDE_SRAM]
    short_w, short_h = sizes[SHORT_SRAM]
    macro_area = 7 * wide_w * wide_h + short_w * short_h

    # OUTLINE
    core_width = snap_down(DIE_WIDTH_MAX - 2 * CORE_MARGIN_X, SITE_WIDTH)
    core_height = snap_down(DIE_HEIGHT_MAX - 2 * CORE_MARGIN_Y, ROW_HEIGHT)
    die_width = core_width + 2 * CORE_MARGIN_X
    die_height = core_height + 2 * CORE_MARGIN_Y
    core_x0, core_y0 = CORE_MARGIN_X, CORE_MARGIN_Y
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height

    # KEEP-OUT
    # Release 1.0's square and guard, measured from the die's south-east corner; the guard is
    # widened to whole sites and rows.
    keepout = (die_width - keepout_side, 0.0, die_width, keepout_side)
    guard_x0 = snap_down(die_width - keepout_side - keepout_guard, SITE_WIDTH, core_x0)
    guard_y1 = snap_up(keepout_side + keepout_guard, ROW_HEIGHT, core_y0)
    placeable_area = core_width * core_height - (core_x1 - guard_x0) * (guard_y1 - core_y0)

    placements = []

    def place(group, index, master, x0, top, orientation):
        width, height = sizes[master]
        placements.append((group, macros[group][index], master, x0, top - height, width, height, orientation))

    # SOUTH TABLES
    # Tables 0 and 1 stand west of the guard, mirrored, so that port 0 with its address, select,
    # write and data pins faces the generators north of them and only the port-1 read registers
    # sit south. The two channels share what the guard leaves.
    south_top = top_edge_above(core_y0 + READ_BAND + wide_h)
    south_channels = guard_x0 - core_x0 - 2 * wide_w
    table_channel = snap_down(south_channels / 2, SITE_WIDTH)
    if table_channel < MACRO_CHANNEL:
        sys.exit(f"floorplan: {south_channels:.1f} um of channel west of the guard for two tables")
    place("pulse", 0, WIDE_SRAM, core_x0, south_top, "MX")
    place("pulse", 1, WIDE_SRAM, core_x0 + wide_w + table_channel, south_top, "MX")

    # ROW M
    # Table 2 serves generator 4 on port 0, which faces the datapath band south of it. The
    # fourth capture buffer writes from that band too. The delay line stands over the guard,
    # mirrored, with its read port facing the cancellation between it and the guard.
    row_m_top = top_edge_above(south_top + DATAPATH_BAND + wide_h)
    delay_top = top_edge_above(guard_y1 + CANCEL_STRIP + short_h)
    delay_x0 = core_x1 - short_w
    table_x0 = snap_up(core_x0 + WEST_CHANNEL, SITE_WIDTH, core_x0)
    place("pulse", 2, WIDE_SRAM, table_x0, row_m_top, "R0")
    capture_x0 = snap_down(table_x0 + wide_w + (delay_x0 - wide_w - table_x0 - wide_w) * ROW_M_SPLIT,
                           SITE_WIDTH, core_x0)
    place("capture", 3, WIDE_SRAM, capture_x0, row_m_top, "R0")
    place("delay", 0, SHORT_SRAM, delay_x0, delay_top, "MX")

    # ROW N
    # Three capture buffers under the register channel, port 1 facing north.
    row_n_top = top_edge_below(core_y1 - REGISTER_CHANNEL)
    west_channel = snap_up(ROW_N_WEST_CHANNEL, SITE_WIDTH)
    for index, x0 in enumerate((core_x0, core_x0 + wide_w + west_channel, core_x1 - wide_w)):
        place("capture", index, WIDE_SRAM, x0, row_n_top, "R0")
    row_n = [p for p in placements if p[0] == "capture" and p[4] + p[6] == row_n_top]

    boxes = [(p[3], p[4], p[3] + p[5], p[4] + p[6]) for p in placements]
    for i, a in enumerate(boxes):
        if a[0] < core_x0 - 1e-6 or a[2] > core_x1 + 1e-6 or a[1] < core_y0 - 1e-6 or a[3] > core_y1 + 1e-6:
            sys.exit(f"floorplan: {placements[i][1]} leaves the core")
        if a[0] < die_width and a[2] > guard_x0 and a[1] < guard_y1:
            sys.exit(f"floorplan: {placements[i][1]} reaches into the keep-out guard")
        for b in boxes[i + 1:]:
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < MACRO_CHANNEL - 1e-6:
                sys.exit(f"floorplan: {gap:.1f} um between two macros")

    # CHANNEL BLOCKAGES
    # Channels up to BLOCKED_CHANNEL wide carry wires only, except in the 200 um at the end of
    # each macro where the address pins of both ports sit (the bottom for R0, the top for MX) and
    # for the 40 um mouth at each end. Horizontal channels between stacked macros stay open.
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
            if not (0 < gap <= BLOCKED_CHANNEL + 1e-6):
                continue
            pieces = [(max(left[1], right[1]), min(left[3], right[3]))]
            for low, high in left_open + right_open:
                pieces = [part for y0, y1 in pieces
                          for part in ((y0, min(y1, low)), (max(y0, high), y1))]
            for y0, y1 in pieces:
                if y1 - y0 > ROW_HEIGHT:
                    soft_blockages.append((left[2], y0, right[0], y1))

    # The register channel's nets enter row N's channels from the north, so cells are kept off
    # their mouths there.
    for left, right in zip(row_n, row_n[1:]):
        top = left[4] + left[6]
        soft_blockages.append((left[3] + left[5] - TOP_APRON / 2, top, right[3] + TOP_APRON / 2,
                               min(top + TOP_APRON, core_y1)))

    # MACRO EDGES
    # Every overflowed gcell edge on the first derivative layouts lay along a macro edge or at a
    # macro corner, where the macros' pins and rings leave fewer tracks, so cells are kept off a
    # ring around each macro and off a square around each corner.
    for p in placements:
        x0, y0, x1, y1 = p[3], p[4], p[3] + p[5], p[4] + p[6]
        r = MACRO_RING
        for box in ((x0 - r, y0 - r, x1 + r, y0), (x0 - r, y1, x1 + r, y1 + r),
                    (x0 - r, y0, x0, y1), (x1, y0, x1 + r, y1)):
            box = (max(box[0], core_x0), max(box[1], core_y0), min(box[2], core_x1), min(box[3], core_y1))
            if box[2] - box[0] > 1 and box[3] - box[1] > 1:
                soft_blockages.append(box)
    c = MACRO_CORNER
    for p in placements:
        x0, y0, x1, y1 = p[3], p[4], p[3] + p[5], p[4] + p[6]
        for cx, cy in ((x0, y0), (x1, y0), (x0, y1), (x1, y1)):
            box = (max(cx - c, core_x0), max(cy - c, core_y0), min(cx + c, core_x1), min(cy + c, core_y1))
            if box[2] - box[0] > 1 and box[3] - box[1] > 1:
                soft_blockages.append(box)

    # CLOCK PIN
    # clk_core enters from the north at the point whose longest Manhattan reach to the far sink
    # corners is least: the south-west and south-east corners of the table band and the east end
    # of the strip over the guard.
    far_sinks = [(core_x0, core_y0), (guard_x0, core_y0), (core_x1, guard_y1)]
    candidates = [core_x0 + i * MET2_PITCH for i in range(int(core_width / MET2_PITCH))]
    clock_x = min(candidates, key=lambda x: (max(manhattan((x, die_height), s) for s in far_sinks), x))
    clock_x = snap_down(clock_x, MET2_PITCH, MET2_OFFSET)
    clock_reach = max(manhattan((clock_x, die_height), s) for s in far_sinks)

    # NORTH PINS
    reg_names = (["reg_req", "reg_we"] + [f"reg_addr[{i}]" for i in range(12)]
                 + [f"reg_wdata[{i}]" for i in range(32)] + [f"reg_rdata[{i}]" for i in range(32)]
                 + ["reg_ack"])
    control_east = ["rst_core_n", "test_mode", "scan_en"]
    scan_names = [name for i in range(8) for name in (f"scan_in[{i}]", f"scan_out[{i}]")]
    north = [("clk_core", clock_x)]

    # The register port sits over the wide channel of row N, so that the bridge's nets to the
    # datapath take that channel and leave the narrow one to the macros' own pins. The test and
    # core pins stand west of clk_core.
    middle = (row_n[1][3] + row_n[1][5] + row_n[2][3]) / 2
    group = ["clk_reg", "rst_reg_n"] + reg_names
    first = snap_down(middle - (len(group) - 1) * NORTH_PIN_PITCH / 2, MET2_PITCH, MET2_OFFSET)
    for index, name in enumerate(group):
        north.append((name, first + index * NORTH_PIN_PITCH))
    for index, name in enumerate(control_east + [None] * 3 + scan_names):
        if name:
            north.append((name, clock_x - (index + 1) * NORTH_PIN_PITCH))
    xs = sorted(x for _, x in north)
    if any(b - a < NORTH_PIN_PITCH - 1e-6 for a, b in zip(xs, xs[1:])):
        sys.exit("floorplan: north pins overlap")
    if min(x for _, x in north) < core_x0 or max(x for _, x in north) > core_x1:
        sys.exit("floorplan: north pins run past the core")
    north_pins = [(name, fix(x), fix(die_height)) for name, x in north]

    # EAST PINS
    # Release 1.0's order and heights above the south edge; the keep-out is unchanged, so the
    # predistorter sees the same interface from the south-east corner.
    east_list = read_east_pins(args.east_pins)
    east_pins = [(name, fix(die_width), fix(y)) for name, layer, y in east_list]
    if min(y for _, _, y in east_pins) <= guard_y1:
        sys.exit("floorplan: east pins reach the keep-out guard")
    east_bottom = min(p[4] for p in placements if p[3] + p[5] > core_x1 - 1 and p[4] > guard_y1)
    if max(y for _, _, y in east_pins) >= east_bottom:
        sys.exit("floorplan: east pins run past the bottom of the macro over the guard")

    # WEST PINS
    # The sym_ pins face the shaper, in the middle of the datapath band.
    west_names = (["sym_valid", "sym_ready"] + [f"sym_ring[{i}]" for i in range(2)]
                  + [f"sym_i[{i}]" for i in range(10)] + [f"sym_q[{i}]" for i in range(10)])
    band_low = south_top
    band_high = row_m_top - wide_h
    west_span = len(west_names) * SIDE_PIN_PITCH
    west_y = snap_down((band_low + band_high) / 2 - west_span / 2, MET3_PITCH, MET3_OFFSET)
    west_pins = [(name, 0.0, fix(west_y + index * SIDE_PIN_PITCH)) for index, name in enumerate(west_names)]

    # FIGURES
    figures = {
        "netlist": str(args.netlist),
        "cell_area_um2": round(cell_area, 1),
        "cell_area_scan_um2": round(scan_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "die": [0.0, 0.0, fix(die_width), fix(die_height)],
        "core": [fix(core_x0), fix(core_y0), fix(core_x1), fix(core_y1)],
        "keepout": [fix(v) for v in keepout],
        "keepout_guard": [fix(guard_x0), 0.0, fix(die_width), fix(guard_y1)],
        "placeable_area_um2": round(placeable_area, 1),
        "core_area_um2": round(core_width * core_height, 1),
        "utilization_placeable": round((scan_area + macro_area) / placeable_area, 4),
        "utilization_core": round((scan_area + macro_area) / (core_width * core_height), 4),
        "channels": {"tables": fix(table_channel), "row_n_west": fix(row_n[1][3] - row_n[0][3] - wide_w),
                     "row_n_east": fix(row_n[2][3] - row_n[1][3] - wide_w), "west": fix(table_x0 - core_x0),
                     "row_m_west": fix(capture_x0 - table_x0 - wide_w),
                     "row_m_east": fix(delay_x0 - capture_x0 - wide_w),
                     "register": fix(core_y1 - row_n_top),
                     "datapath_band": fix(row_m_top - wide_h - south_top),
                     "cancel_strip": fix(east_bottom - guard_y1),
                     "read_band": fix(south_top - wide_h - core_y0)},
        "clock_pin_x": fix(clock_x),
        "clock_reach_um": round(clock_reach, 1),
        "macros": [{"group": p[0], "name": p[1], "master": p[2], "x": fix(p[3]), "y": fix(p[4]),
                    "width": p[5], "height": p[6], "orientation": p[7]} for p in placements],
        "soft_blockages": [[fix(v) for v in box] for box in soft_blockages],
        "arrangement": "compact",
        "pins": {"N": [p[0] for p in north_pins], "E": [p[0] for p in east_pins],
                 "W": [p[0] for p in west_pins]},
    }
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        "# Generated by flow/compact/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:g}' for v in figures['die'])}\n"
        f"export CORE_AREA = {' '.join(f'{v:g}' for v in figures['core'])}\n")

    lines = ["# Generated by flow/compact/floorplan.py from " + str(args.netlist), ""]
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
    for group, (master, pattern) in release.MACRO_GROUPS.items():
        lines.append(f"set {group} [macros_matching {master} {{{pattern}}} {len(macros[group])}]")
    for p in placements:
        index = macros[p[0]].index(p[1])
        lines.append(f"place_macro -macro_name [lindex ${p[0]} {index}] "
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
    core = figures["core"]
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
        "# CHANNELS",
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

    print(f"floorplan: die {figures['die'][2]:.2f} x {figures['die'][3]:.2f} um "
          f"({figures['die'][2] * figures['die'][3]:.0f} um2), cells {scan_area / 1e6:.3f} mm2 with scan, "
          f"utilization {figures['utilization_placeable']:.1%} placeable, {figures['utilization_core']:.1%} "
          f"whole core; channels {figures['channels']}; clk_core at x {clock_x:.2f}, reach {clock_reach:.0f} um")


if __name__ == "__main__":
    main()
