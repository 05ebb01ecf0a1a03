#!/usr/bin/env python3
# =============================================================================
# ir_map.py
# Static drop of one rail: worst point, rows, map
# =============================================================================
#
# Run with: python3 scripts/ir_map.py --voltage DIR/ir/VSS.voltage.csv
#             --net VSS --supply 1.2 --png FILE [--rows 5]
#
# Reads the pin voltages that signoff's IR check writes, and gives the worst
# drop with its place, the worst rows of cells, and a map of the drop in
# 10 um tiles as a PNG (blue none, red the worst).

import argparse
import csv
import struct
import sys
import zlib

ROW_HEIGHT = 3.78
TILE = 10.0
SCALE = 3


def read_points(path, net, supply):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"FAIL {path}: header lacks {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"FAIL {path}:{number}: unreadable line {row}")
            drop = supply - voltage if net.startswith("VDD") else voltage
            points.append((x, y, drop, row["Instance"]))
    if not points:
        sys.exit(f"FAIL {path}: no pin voltages")
    return points


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--rows", type=int, default=5)
    arguments = parser.parse_args()

    points = read_points(arguments.voltage, arguments.net, arguments.supply)
    worst = max(points, key=lambda point: point[2])
    print(f"{arguments.net}: {len(points)} pins, worst drop {worst[2] * 1000:.2f} mV "
          f"({worst[2] / arguments.supply * 100:.2f} %) at {worst[0]:.1f} {worst[1]:.1f} um ({worst[3]})")

    # Worst rows
    rows = {}
    for x, y, drop, _ in points:
        key = round(y / ROW_HEIGHT * 2) / 2
        if key not in rows or drop > rows[key][0]:
            rows[key] = (drop, x, y)
    print(f"worst {arguments.rows} rails by their worst pin:")
    for drop, x, y in sorted(rows.values(), reverse=True)[:arguments.rows]:
        print(f"  rail at y {y:8.2f} um  {drop * 1000:6.2f} mV  at x {x:8.1f} um")

    # Map in tiles, north up
    x0 = min(point[0] for point in points)
    y0 = min(point[1] for point in points)
    columns = int((max(point[0] for point in points) - x0) // TILE) + 1
    lines = int((max(point[1] for point in points) - y0) // TILE) + 1
    tiles = [[None] * columns for _ in range(lines)]
    for x, y, drop, _ in points:
        column = int((x - x0) // TILE)
        line = int((y - y0) // TILE)
        if tiles[line][column] is None or drop > tiles[line][column]:
            tiles[line][column] = drop
    top = worst[2] if worst[2] > 0 else 1.0
    pixels = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            drop = tiles[line][column]
            pixel = (255, 255, 255) if drop is None else colour(max(drop, 0.0) / top)
            row.extend([pixel] * SCALE)
        pixels.extend([row] * SCALE)
    write_png(arguments.png, columns * SCALE, lines * SCALE, pixels)
    print(f"map: {columns} x {lines} tiles of {TILE:.0f} um, red {top * 1000:.2f} mV, in {arguments.png}")


if __name__ == "__main__":
    main()
