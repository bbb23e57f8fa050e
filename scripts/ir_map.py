#!/usr/bin/env python3
# ============================================================================
# ir_map.py: picture of the static drop of each supply net
# ============================================================================
#
# Reads the node voltages that the sign-off IR check writes (ir/NET.voltage.csv
# under its output folder) and draws one map per net side by side: each pixel
# holds the largest drop among the nodes in its bin, VDD as the supply less
# the node voltage and VSS as the node voltage. The colour runs from dark blue
# (no drop) through green and yellow to red at the scale's top, which is the
# larger of the two nets' worst drops unless --scale-mv is given. Bins without
# a node stay grey. The legend strip under the maps runs over the same scale,
# and the figures are printed for the run record.
#
#   ir_map.py OUT_DIR SUPPLY_V PICTURE.png [--scale-mv MV] [--nets VDD VSS]
#
# The check fails on a missing file, a header without coordinates and a
# voltage, or a file without nodes.

import argparse
import csv
import struct
import sys
import zlib

PIXELS = 480
GAP = 16
LEGEND = 18


def read_nodes(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip().lower() for name in next(reader)]

        def column(*names):
            for name in names:
                if name in header:
                    return header.index(name)
            return None

        x = column("x", "x_um", "x (um)", "x location")
        y = column("y", "y_um", "y (um)", "y location")
        v = column("voltage", "v", "voltage_v", "volts", "voltage (v)")
        if x is None or y is None or v is None:
            raise SystemExit(f"ir_map: {path}: no x, y and voltage columns in {header}")
        nodes = []
        for row in reader:
            if not row:
                continue
            try:
                nodes.append((float(row[x]), float(row[y]), float(row[v])))
            except (ValueError, IndexError):
                raise SystemExit(f"ir_map: {path}: unreadable line {row}")
    if not nodes:
        raise SystemExit(f"ir_map: {path}: no nodes")
    return nodes


def colour(fraction):
    # Dark blue, blue, cyan, green, yellow, red
    stops = [(0.0, (0, 0, 96)), (0.2, (0, 64, 255)), (0.4, (0, 224, 255)),
             (0.6, (0, 200, 0)), (0.8, (255, 230, 0)), (1.0, (230, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + t * (b - a))) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("supply_v", type=float)
    parser.add_argument("picture")
    parser.add_argument("--scale-mv", type=float)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    maps = []
    for net in args.nets:
        nodes = read_nodes(f"{args.out_dir}/ir/{net}.voltage.csv")
        ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
        drops = [(x, y, (v if ground else args.supply_v - v) * 1e3) for x, y, v in nodes]
        worst = max(drops, key=lambda node: node[2])
        print(f"{net}: {len(drops)} nodes, worst drop {worst[2]:.2f} mV "
              f"({100 * worst[2] / (1e3 * args.supply_v):.3f}% of {args.supply_v} V) at "
              f"({worst[0]:.1f}, {worst[1]:.1f}) um")
        maps.append((net, drops, worst))

    x0 = min(x for _, drops, _ in maps for x, _, _ in drops)
    x1 = max(x for _, drops, _ in maps for x, _, _ in drops)
    y0 = min(y for _, drops, _ in maps for _, y, _ in drops)
    y1 = max(y for _, drops, _ in maps for _, y, _ in drops)
    span = max(x1 - x0, y1 - y0) or 1.0
    scale = args.scale_mv or max(worst[2] for _, _, worst in maps) or 1.0
    print(f"map: {x0:.0f} to {x1:.0f} um by {y0:.0f} to {y1:.0f} um, "
          f"{span / PIXELS:.2f} um a pixel, colour scale 0 to {scale:.2f} mV")

    width = len(maps) * PIXELS + (len(maps) - 1) * GAP
    height = PIXELS + GAP + LEGEND
    pixels = bytearray([255] * (width * height * 3))
    for index, (net, drops, _) in enumerate(maps):
        grid = {}
        for x, y, drop in drops:
            i = min(int((x - x0) / span * PIXELS), PIXELS - 1)
            j = min(int((y - y0) / span * PIXELS), PIXELS - 1)
            if grid.get((i, j), -1e30) < drop:
                grid[(i, j)] = drop
        left = index * (PIXELS + GAP)
        for j in range(PIXELS):
            for i in range(PIXELS):
                value = grid.get((i, j))
                rgb = (200, 200, 200) if value is None else colour(value / scale)
                offset = ((PIXELS - 1 - j) * width + left + i) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    for i in range(width):
        rgb = colour(i / (width - 1))
        for j in range(PIXELS + GAP, height):
            offset = (j * width + i) * 3
            pixels[offset:offset + 3] = bytes(rgb)
    write_png(args.picture, width, height, pixels)
    print(f"map: wrote {args.picture} ({width} x {height}), nets {' '.join(args.nets)} left to right")
    return 0


if __name__ == "__main__":
    sys.exit(main())
