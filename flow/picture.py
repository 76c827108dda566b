#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# LAYER STYLE
# name: (fill, frame, dither pattern)
STYLES = {
    "cells": (0x8fb3d9, 0x8fb3d9, 0),
    "registers": (0x3d7ab8, 0x3d7ab8, 0),
    "clock": (0xe07b00, 0xe07b00, 0),
    "macros": (0x4a5568, 0x1a202c, 0),
    "keepout": (0xc0392b, 0xc0392b, 2),
    "soft": (0xe0a030, 0xe0a030, 9),
    "pins": (0x000000, 0x000000, 0),
    "overflow": (0xff0000, 0xff0000, 0),
}
SKIPPED = re.compile(r"__(tapvpwrvgnd|fill|decap)")
CLOCK = re.compile(r"__(clkbuf|clkinv|sdlclkp|dlclkp)")
REGISTER = re.compile(r"__(s?e?df|dlx)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    shapes = {name: [] for name in STYLES}

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        master = match.group(2)
        if SKIPPED.search(master) or master not in sizes:
            continue
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macros" if master.startswith("sky130_sram") else (
            "clock" if CLOCK.search(master) else "registers" if REGISTER.search(master) else "cells")
        shapes[kind].append((x, y, x + width, y + height))

    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for entry in section.split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not rect or "PLACEMENT" not in entry:
                continue
            box = tuple(float(v) / units for v in rect.groups())
            shapes["soft" if "SOFT" in entry else "keepout"].append(box)

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if placed and "USE SIGNAL" in entry or placed and "USE CLOCK" in entry:
            x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
            half = (die[2] - die[0]) / 400
            shapes["pins"].append((x - half, y - half, x + half, y + half))
    return die, shapes


def read_congestion(path):
    boxes = []
    text = Path(path).read_text()
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        boxes.append(tuple(float(value) for value in match.groups()))
    if "violation type" in text and not boxes:
        raise SystemExit(f"picture: no box read from {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--congestion", help="global router's congestion report, drawn over the layout")
    args = parser.parse_args()

    die, shapes = read_def(args.def_file, lef_sizes(args.lef))
    shapes["overflow"] = read_congestion(args.congestion) if args.congestion else []

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cfr")
    outline = layout.layer(db.LayerInfo(1, 0))
    top.shapes(outline).insert(db.DBox(*die))
    numbers = {}
    for number, (name, boxes) in enumerate(shapes.items(), start=2):
        numbers[name] = number
        layer = layout.layer(db.LayerInfo(number, 0))
        for box in boxes:
            top.shapes(layer).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    node = lay.LayerPropertiesNode()
    node.source = f"1/0@{index + 1}"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    for name, (fill, frame, pattern) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{numbers[name]}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(*die), False)
    counts = ", ".join(f"{len(boxes)} {name}" for name, boxes in shapes.items())
    print(f"picture: {args.out}, {args.width} x {height} px, {counts}")


if __name__ == "__main__":
    main()
