#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py: IR drop maps of the eight tile placements
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")


def missing(report, paths):
    absent = [path for path in paths if not Path(path).exists()]
    for path in absent:
        report.item("inputs", False, f"missing file {path}")
    return bool(absent)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def supply_volts(report_json):
    # Sign-off gives the worst drop in mV and in percent of the supply it
    # analysed, which fixes that supply.
    figures = json.loads(Path(report_json).read_text()).get("figures", {})
    drop_mv, drop_pct = figures.get("ir_drop_mv"), figures.get("ir_drop_pct")
    if not drop_mv or not drop_pct:
        return None
    return drop_mv / drop_pct / 10.0


def drops(path, rail, volts):
    """(instance, x, y, drop in mV) of every terminal on a rail."""
    rows = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = volts - voltage if RAILS[rail] == "power" else voltage
            rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                         1000.0 * drop))
    return rows


def placements(def_path, block):
    found = []
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{block}\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, x, y, orient = match.groups()
                found.append((name.replace("\\", ""), int(x) / units, int(y) / units, orient))
    return found


def die_size(def_path):
    with open(def_path) as file:
        text = file.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) for value in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


def sram_power(path, cell):
    powers = []
    with open(path, newline="") as file:
        lines = (line for line in file if not line.startswith("#"))
        for row in csv.DictReader(lines, delimiter="\t"):
            if row["cell"] == cell:
                powers.append((row["instance"].replace("\\", ""), 1000.0 * float(row["total_w"])))
    return sorted(powers)


# ---------------------------------------------------------------------------
# Maps
# ---------------------------------------------------------------------------
def tile_map(rows, size, step):
    """Worst drop in each step x step um bin of the tile."""
    columns, lines = math.ceil(size[0] / step), math.ceil(size[1] / step)
    grid = [[None] * columns for _ in range(lines)]
    for _, x, y, drop in rows:
        column, line = min(int(x / step), columns - 1), min(int(y / step), lines - 1)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    return grid


def to_top(x, y, origin, orient, size):
    """A point of the tile in the top's coordinates."""
    if orient in ("FN", "S"):
        x = size[0] - x
    if orient in ("FS", "S"):
        y = size[1] - y
    return origin[0] + x, origin[1] + y


class Nearest:
    """Nearest of a set of points, by buckets of a fixed size."""

    def __init__(self, points, bucket=5.0):
        self.bucket = bucket
        self.buckets = {}
        for point in points:
            key = (int(point[0] // bucket), int(point[1] // bucket))
            self.buckets.setdefault(key, []).append(point)

    def value(self, x, y):
        column, line = int(x // self.bucket), int(y // self.bucket)
        best = None
        for reach in range(0, 1000):
            for key in ((column + i, line + j) for i in range(-reach, reach + 1) for j in range(-reach, reach + 1)
                        if max(abs(i), abs(j)) == reach):
                for px, py, value in self.buckets.get(key, ()):
                    distance = (px - x) ** 2 + (py - y) ** 2
                    if best is None or distance < best[0]:
                        best = (distance, value)
            # Points one ring further out can still be nearer than the best.
            if best is not None and math.sqrt(best[0]) <= reach * self.bucket:
                return best[1]
        return None if best is None else best[1]


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
def colour(value, limit):
    if value is None:
        return (40, 40, 40)
    ratio = max(0.0, min(1.0, value / limit))
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 150, 200)), (0.6, (60, 190, 60)), (0.8, (240, 220, 0)),
             (1.0, (220, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, panels, limit, scale=3):
    """Panels one above the other, north up, with a scale bar on the right."""
    width = max(len(panel[0]) for panel in panels) * scale
    rows = []
    for index, panel in enumerate(panels):
        if index:
            rows.extend([[(255, 255, 255)] * width] * (2 * scale))
        for line in reversed(panel):
            pixels = [colour(value, limit) for value in line for _ in range(scale)]
            pixels += [(255, 255, 255)] * (width - len(pixels))
            rows.extend([pixels] * scale)
    height = len(rows)
    bar = [colour(limit * (height - 1 - line) / max(height - 1, 1), limit) for line in range(height)]
    raw = b"".join(b"\x00" + bytes(channel for pixel in row + [(255, 255, 255)] * 4 + [bar[line]] * 12
                                   for channel in pixel)
                   for line, row in enumerate(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width + 16, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def span(worst):
    low, high = worst[0], worst[1]
    return f"{low:.2f}" if high <= low else f"{low:.2f} to {high:.2f}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off folder of the engine")
    parser.add_argument("--tile", required=True, help="sign-off folder of the tile")
    parser.add_argument("--power", help="instance power table; default: the engine's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", default="nfa_tile")
    parser.add_argument("--sram", default="fakeram7_256x32")
    parser.add_argument("--sram-mw", type=float, default=2.0)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--step", type=float, default=1.0, help="map bin in um")
    arguments = parser.parse_args()

    top, tile, out = Path(arguments.top), Path(arguments.tile), Path(arguments.out)
    report = Report()

    # SRAM power as counted
    power = Path(arguments.power or top / "power" / "instances.tsv")
    srams = []
    if not missing(report, [power]):
        srams = sram_power(power, arguments.sram)
        report.item("sram count", len(srams) == 8, f"{len(srams)} instances of {arguments.sram} in {power}")
        for name, milliwatts in srams:
            verdict = "below" if milliwatts < arguments.sram_mw else "at least"
            report.item("sram power", milliwatts >= arguments.sram_mw,
                        f"{name}: {milliwatts:.3f} mW, {verdict} {arguments.sram_mw:.1f} mW")

    # Inputs of the maps
    inputs = [top / "report.json", tile / "report.json", top / "layout" / "final.def", tile / "layout" / "final.def"]
    inputs += [level / "ir" / f"{rail}.voltage.csv" for level in (top, tile) for rail in RAILS]
    if missing(report, inputs):
        print(f"ir: {report.failed} failed")
        return 1

    volts = supply_volts(top / "report.json")
    tile_volts = supply_volts(tile / "report.json")
    if volts is None or tile_volts is None or abs(volts - tile_volts) > 1e-3:
        report.item("supply", False, f"no common supply in the two reports ({volts}, {tile_volts})")
        print(f"ir: {report.failed} failed")
        return 1
    limit = arguments.limit_pct / 100.0 * volts * 1000.0
    print(f"      supply {volts:.3f} V, limit {arguments.limit_pct:.1f} % = {limit:.2f} mV on each rail")

    size = die_size(tile / "layout" / "final.def")
    tiles = placements(top / "layout" / "final.def", arguments.block)
    if len(tiles) != 8:
        report.item("placements", False, f"{len(tiles)} placements of {arguments.block} in the engine, not 8")
        print(f"ir: {report.failed} failed")
        return 1

    maps = {}
    top_pins = {}
    own = {}
    engine = {}
    for rail in RAILS:
        rows = drops(tile / "ir" / f"{rail}.voltage.csv", rail, volts)
        maps[rail] = tile_map(rows, size, arguments.step)
        own[rail] = max(row[3] for row in rows)
        pins = {}
        engine[rail] = 0.0
        for instance, x, y, drop in drops(top / "ir" / f"{rail}.voltage.csv", rail, volts):
            pins.setdefault(instance, []).append((x, y, drop))
            engine[rail] = max(engine[rail], drop)
        top_pins[rail] = pins

    # One map per placement
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    for name, x, y, orient in tiles:
        match = re.search(r"\[(\d+)\]", name)
        label = f"tile{match.group(1)}" if match else re.sub(r"\W+", "_", name)
        bins = {}
        worst = {}
        panels = []
        for rail in RAILS:
            pins = top_pins[rail].get(name)
            if not pins:
                report.item(f"{label} {rail}", False, f"no {rail} pins of {name} in the engine's drop map")
                continue
            nearest = Nearest(pins)
            total = [[None] * len(values) for values in maps[rail]]
            for line, values in enumerate(maps[rail]):
                for column, value in enumerate(values):
                    if value is None:
                        continue
                    point = to_top((column + 0.5) * arguments.step, (line + 0.5) * arguments.step,
                                   (x, y), orient, size)
                    outside = nearest.value(*point)
                    total[line][column] = value + outside
                    bins.setdefault(point, {})[rail] = (value, outside, value + outside)
            peak = max(value for values in total for value in values if value is not None)
            at_pins = [pin[2] for pin in pins]
            worst[rail] = (min(at_pins), max(at_pins), peak)
            report.item(f"{label} {rail}", peak <= limit,
                        f"engine {span(worst[rail])} mV at the pins, worst with the tile's own {peak:.2f} mV "
                        f"({100.0 * peak / volts / 1000.0:.2f} %), at most {limit:.2f} mV")

            # Panels are drawn as the tile is placed, north up.
            if orient in ("FN", "S"):
                total = [list(reversed(values)) for values in total]
            if orient in ("FS", "S"):
                total = list(reversed(total))
            panels.append(total)
        if len(worst) != len(RAILS):
            continue

        with open(out / f"{label}.csv", "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["x_um", "y_um"] + [f"{rail}_{part}_mv" for rail in RAILS for part in ("tile", "top", "total")])
            for (px, py), values in sorted(bins.items()):
                writer.writerow([f"{px:.3f}", f"{py:.3f}"] + [f"{value:.3f}" if rail in values else ""
                                                              for rail in RAILS for value in values.get(rail, (0, 0, 0))])
        write_png(out / f"{label}.png", panels, limit)
        summary.append((label, name, orient, x, y, worst))

    # Summary table
    with open(out / "summary.txt", "w") as file:
        file.write(f"Supply {volts:.3f} V, limit {arguments.limit_pct:.1f} % = {limit:.2f} mV on each rail.\n")
        file.write(f"Engine alone: VDD {engine['VDD']:.2f} mV, VSS {engine['VSS']:.2f} mV. "
                   f"Tile alone: VDD {own['VDD']:.2f} mV, VSS {own['VSS']:.2f} mV.\n\n")
        file.write(f"{'Placement':<10} {'Instance':<18} {'Orient':<7} {'Origin (um)':<20} "
                   f"{'VDD at pins (mV)':<18} {'VDD worst':<10} {'VSS at pins (mV)':<18} {'VSS worst':<10}\n")
        for label, name, orient, x, y, worst in summary:
            vdd, vss = worst["VDD"], worst["VSS"]
            file.write(f"{label:<10} {name:<18} {orient:<7} {f'({x:.2f}, {y:.2f})':<20} "
                       f"{span(vdd):<18} {vdd[2]:<10.2f} {span(vss):<18} {vss[2]:<10.2f}\n")
        file.write(f"\n{'SRAM':<34} {'Power (mW)':<10}\n")
        for sram, milliwatts in srams:
            file.write(f"{sram:<34} {milliwatts:<10.3f}\n")

    print(f"ir: maps and summary in {out}, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
