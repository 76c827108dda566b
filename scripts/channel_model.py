#!/usr/bin/env python3
"""Routing demand and supply of the register channel and the middle band at their worst lines."""
import argparse
import json
import math
import sys
from pathlib import Path

ROW_HEIGHT = 2.72
HORIZONTAL = ("met1", "met3")
MST_PIN_LIMIT = 200


class ModelError(Exception):
    pass


def read_gcells(path):
    cells = {}
    xs, ys = {}, {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:3] != ["layer", "direction", "x_index"]:
            raise ModelError(f"{path}: not a gcell dump")
        for number, line in enumerate(stream, 2):
            words = line.split()
            if len(words) != 8:
                raise ModelError(f"{path}:{number}: cannot read '{line.strip()}'")
            i, j = int(words[2]), int(words[3])
            cells[(words[0], i, j)] = (float(words[6]), float(words[7]))
            xs[i] = int(words[4]) / 1000.0
            ys[j] = int(words[5]) / 1000.0
    if not cells:
        raise ModelError(f"{path}: no gcells")
    return cells, xs, ys


def read_nets(path):
    nets = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) < 2 or (len(words) - 2) % 2:
                raise ModelError(f"{path}:{number}: cannot read '{line.strip()}'")
            values = [int(v) / 1000.0 for v in words[2:]]
            points = list(zip(values[0::2], values[1::2]))
            if len(points) >= 2:
                nets.append((words[0], points))
    return nets


def spanning_edges(points):
    # Rectilinear minimum spanning tree (Prim); a net's route crosses a line about once per edge
    # that spans it.
    points = points[:MST_PIN_LIMIT]
    count = len(points)
    inside = [False] * count
    distance = [math.inf] * count
    parent = [-1] * count
    distance[0] = 0.0
    edges = []
    for _ in range(count):
        u = min((distance[k], k) for k in range(count) if not inside[k])[1]
        inside[u] = True
        if parent[u] >= 0:
            edges.append((points[parent[u]][0], points[u][0]))
        for v in range(count):
            if not inside[v]:
                d = abs(points[u][0] - points[v][0]) + abs(points[u][1] - points[v][1])
                if d < distance[v]:
                    distance[v] = d
                    parent[v] = u
    return edges


class Band:
    """A horizontal band between macro rows; pins beyond it enter through the gaps between macros."""

    def __init__(self, name, y0, y1, north_macros, south_macros, core):
        self.name, self.y0, self.y1 = name, y0, y1
        self.core = core
        self.north = sorted(north_macros)
        self.south = sorted(south_macros)

    @staticmethod
    def mouths(macros, core):
        edges = [core[0]] + [v for m in macros for v in (m[0], m[1])] + [core[2]]
        gaps = [(edges[k], edges[k + 1]) for k in range(0, len(edges), 2) if edges[k + 1] > edges[k]]
        return [(a + b) / 2 for a, b in gaps]

    def project(self, point):
        x, y = point
        if self.y0 - 3.0 <= y <= self.y1 + 3.0:
            return point
        macros = self.north if y > self.y1 else self.south
        edge_y = self.y1 if y > self.y1 else self.y0
        for x0, x1 in macros:
            if x0 <= x <= x1:
                mouths = self.mouths(macros, self.core)
                return (min(mouths, key=lambda m: abs(m - x)), edge_y)
        return (x, edge_y)

    def touches(self, points):
        return any(self.y0 - 3.0 <= y <= self.y1 + 3.0 for _, y in points)


def analyse(band, cells, supply_cells, xs, ys, nets, x_range):
    rows = sorted(j for j, y in ys.items() if y + 3.45 >= band.y0 and y < band.y1)
    edges = []
    net_count = 0
    for name, points in nets:
        if band.touches(points):
            net_count += 1
            edges.extend(spanning_edges([band.project(p) for p in points]))
    lines = []
    for i in sorted(xs):
        x = xs[i] + (xs.get(i + 1, xs[i]) - xs[i])
        if not (x_range[0] < x < x_range[1]):
            continue
        capacity = blocked = used = over = 0.0
        for layer in HORIZONTAL:
            for j in rows:
                c, u = cells[(layer, i, j)]
                _, b = supply_cells[(layer, i, j)]
                capacity += c
                blocked += b
                used += u - b
                over += max(0.0, u - c)
        demand = sum(1 for a, b in edges if min(a, b) < x <= max(a, b))
        lines.append({"x": round(x, 2), "supply": capacity - blocked, "wire": used, "demand": demand,
                      "overflow": over})
    return net_count, lines


def size(args):
    # The channel gets whole rows, enough that the worst line of every layout keeps the free
    # share; its supply grows by the measured supply per row. The band gives up the same height.
    models = [json.loads(Path(path).read_text()) for path in args.model]
    for model in models:
        channel = model["channel"]
        if channel["predicted_overflow"] <= 0 < channel["recorded_overflow"]:
            print(f"channel_model: {model['label']} recorded overflow that the model does not predict")
            return 1
    rows = 0
    for model in models:
        for band_name in ("channel",):
            band = model[band_name]
            for line in band["lines"]:
                per_row = line["supply"] / band["height_rows"]
                rows = max(rows, math.ceil(line["demand"] / ((1.0 - args.free) * per_row) - 1e-9))
    core_top = models[0]["channel"]["y1"]
    pitch, offset = args.top_edge_pitch, args.top_edge_offset
    capture_top = offset + math.floor((core_top - rows * ROW_HEIGHT - offset) / pitch + 1e-9) * pitch
    shift = models[0]["channel"]["y0"] - capture_top
    print(f"register channel: {rows} whole rows with {args.free:.0%} of the tracks free at the worst line; "
          f"capture row top edge {capture_top:.2f} um, {shift:.2f} um south, channel "
          f"{core_top - capture_top:.2f} um")
    result = {"channel_rows": rows, "capture_top": round(capture_top, 3), "shift_um": round(shift, 3),
              "free_share": args.free, "layouts": {}}
    for model in models:
        entry = {}
        for band_name, height in (("channel", core_top - capture_top),
                                  ("band", model["band"]["height_um"] - shift)):
            band = model[band_name]
            scale = height / band["height_um"]
            worst = max(band["lines"], key=lambda line: line["demand"] / (line["supply"] * scale))
            entry[band_name] = {"height_um": round(height, 2), "worst_x": worst["x"],
                                "supply": round(worst["supply"] * scale, 1), "demand": worst["demand"],
                                "used_share": round(worst["demand"] / (worst["supply"] * scale), 3)}
            print(f"  {model['label']} {band_name}: {height:.2f} um, worst line x {worst['x']}: supply "
                  f"{worst['supply'] * scale:.0f}, demand {worst['demand']}, "
                  f"{worst['demand'] / (worst['supply'] * scale):.0%} used")
            if worst["demand"] > (1.0 - args.free) * worst["supply"] * scale + 1e-9:
                print(f"channel_model: {model['label']} {band_name} keeps less than {args.free:.0%} free")
                return 1
        result["layouts"][model["label"]] = entry
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "size":
        parser = argparse.ArgumentParser()
        parser.add_argument("--model", nargs="+", required=True)
        parser.add_argument("--free", type=float, default=0.1)
        parser.add_argument("--top-edge-pitch", type=float, default=6.9)
        parser.add_argument("--top-edge-offset", type=float, default=0.8)
        parser.add_argument("--json")
        return size(parser.parse_args(sys.argv[2:]))
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--gcells", required=True, help="gcell dump of the routed placement")
    parser.add_argument("--supply", required=True, help="gcell dump routed with every net left out")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the layout")
    parser.add_argument("--channel", help="channel.json whose capture row place replaces the floorplan's")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    try:
        cells, xs, ys = read_gcells(args.gcells)
        supply_cells, _, _ = read_gcells(args.supply)
        nets = read_nets(args.nets)
    except (OSError, ModelError) as error:
        print(f"channel_model: {error}")
        return 2
    plan = json.loads(Path(args.floorplan).read_text())
    if args.channel:
        top = json.loads(Path(args.channel).read_text())["capture_top_um"]
        for macro in plan["macros"]:
            if macro["group"] == "capture":
                macro["y"] = round(top - macro["height"], 3)
    core = plan["core"]
    boxes = {g: [(m["x"], m["x"] + m["width"], m["y"], m["y"] + m["height"]) for m in plan["macros"] if m["group"] == g]
             for g in ("capture", "pulse", "delay")}
    capture_y0 = min(b[2] for b in boxes["capture"])
    capture_y1 = max(b[3] for b in boxes["capture"])
    south_top = max(b[3] for b in boxes["pulse"] + boxes["delay"])
    bands = [
        Band("channel", capture_y1, core[3], [], [(b[0], b[1]) for b in boxes["capture"]], core),
        Band("band", south_top, capture_y0, [(b[0], b[1]) for b in boxes["capture"]],
             [(b[0], b[1]) for b in boxes["pulse"] + boxes["delay"]], core),
    ]

    figures = {"label": args.label}
    for band in bands:
        count, lines = analyse(band, cells, supply_cells, xs, ys, nets, (core[0] + 20.0, core[2] - 20.0))
        height_rows = (band.y1 - band.y0) / ROW_HEIGHT
        worst = max(lines, key=lambda line: line["demand"] / line["supply"])
        predicted = sum(max(0.0, line["demand"] - line["supply"]) for line in lines)
        recorded = sum(line["overflow"] for line in lines)
        figures[band.name] = {
            "y0": round(band.y0, 2), "y1": round(band.y1, 2), "height_um": round(band.y1 - band.y0, 2),
            "height_rows": round(height_rows, 2), "nets": count, "worst_x": worst["x"],
            "worst_supply": worst["supply"], "worst_demand": worst["demand"], "worst_wire": worst["wire"],
            "supply_per_row": round(worst["supply"] / height_rows, 3),
            "predicted_overflow": predicted, "recorded_overflow": recorded,
            "max_demand": max(line["demand"] for line in lines),
            "lines": lines,
        }
        f = figures[band.name]
        print(f"{args.label} {band.name}: {f['height_um']} um ({f['height_rows']} rows), {count} nets; "
              f"worst line x {f['worst_x']}: supply {f['worst_supply']:.0f}, demand {f['worst_demand']}, "
              f"wire {f['worst_wire']:.0f}; supply per row {f['supply_per_row']}; "
              f"overflow predicted {predicted:.0f}, recorded {recorded:.0f}")
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
