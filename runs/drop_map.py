"""Usage: python3 runs/drop_map.py IR_FOLDER OUTPUT.png [--nominal 0.7]

Draws the static drop that sign-off wrote (IR_FOLDER/VDD.voltage.csv and
VSS.voltage.csv) as two maps side by side, VDD on the left, each instance
terminal binned on a square grid and the worst value of each bin shown.
"""
import argparse
import csv
import os
import struct
import sys
import zlib

# COLOUR SCALE
# Dark blue at no drop through green and yellow to red at the scale's top.
STOPS = [(0.0, (20, 30, 110)), (0.33, (30, 150, 90)), (0.66, (240, 220, 40)), (1.0, (200, 20, 20))]
BACKGROUND = (255, 255, 255)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drop(path, nominal, supply):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        try:
            x_column = header.index("X location")
            y_column = header.index("Y location")
            v_column = header.index("Voltage")
        except ValueError:
            sys.exit(f"drop_map: {path} has no X location, Y location and Voltage columns")
        for row in reader:
            if not row:
                continue
            voltage = float(row[v_column])
            drop = nominal - voltage if supply == "VDD" else voltage
            points.append((float(row[x_column]), float(row[y_column]), drop))
    if not points:
        sys.exit(f"drop_map: {path} holds no terminal")
    return points


def bin_points(points, width, height, pixels):
    size = max(width, height) / pixels
    columns = int(width / size) + 1
    rows = int(height / size) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(int(x / size), columns - 1)
        row = min(int(y / size), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    data = bytearray()
    for row in image:
        data.append(0)
        for pixel in row:
            data.extend(pixel)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(data), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("output")
    parser.add_argument("--nominal", type=float, default=0.7)
    parser.add_argument("--bins", type=int, default=100, help="bins along the longer side")
    parser.add_argument("--zoom", type=int, default=5, help="pixels a bin")
    options = parser.parse_args()

    maps = {}
    for supply in ("VDD", "VSS"):
        path = os.path.join(options.folder, f"{supply}.voltage.csv")
        if not os.path.isfile(path):
            sys.exit(f"drop_map: {path} is missing")
        maps[supply] = read_drop(path, options.nominal, supply)
    every = maps["VDD"] + maps["VSS"]
    width = max(x for x, _, _ in every)
    height = max(y for _, y, _ in every)
    worst = max(drop for _, _, drop in every)
    if worst <= 0:
        sys.exit("drop_map: no terminal shows any drop")

    # IMAGE
    # One scale for both supplies, so the two maps compare directly.
    panels = []
    for supply in ("VDD", "VSS"):
        grid = bin_points(maps[supply], width, height, options.bins)
        panel = []
        for row in reversed(grid):
            pixels = [BACKGROUND if value is None else colour(value / worst) for value in row for _ in range(options.zoom)]
            panel.extend([pixels] * options.zoom)
        panels.append(panel)
        peak = max(drop for _, _, drop in maps[supply])
        print(f"drop_map: {supply} worst {peak * 1000:.2f} mV ({peak / options.nominal * 100:.3f}%)")
    gap = [BACKGROUND] * 8
    image = [left + gap + right for left, right in zip(*panels)]
    legend_width = len(image[0])
    image.append([BACKGROUND] * legend_width)
    for _ in range(12):
        image.append([colour(index / (legend_width - 1)) for index in range(legend_width)])
    write_png(options.output, image)
    print(f"drop_map: {options.output}, {width:.1f} x {height:.1f} um, scale 0 to {worst * 1000:.2f} mV")


if __name__ == "__main__":
    main()
