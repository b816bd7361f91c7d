#!/usr/bin/env python3
# ==============================================================================
# drop_map.py   Static drop map of one rail from the sign-off IR run
# ==============================================================================
#
# Usage: drop_map.py NET.voltage.csv --net VDD --volts 0.7 --png OUT.png
#                    [--width W_UM --height H_UM] [--bin 2.0] [--zoom 3]
#
# Reads the node voltages that the sign-off command's ir check writes
# (ir/NET.voltage.csv: Instance, Terminal, Layer, X location, Y location,
# Voltage) and draws the worst drop in each bin of the outline as a small PNG,
# white for no drop and dark red for the worst drop of the map, with the
# scale printed. For VSS the drop is the rise above 0 V. Fails on a missing
# column, an unparsed line or an empty file.

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, rows):
    """rows: list of lists of (r, g, b) tuples."""
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    """White at 0, yellow at 0.5, dark red at 1."""
    f = min(max(fraction, 0.0), 1.0)
    if f < 0.5:
        g = f / 0.5
        return (255, 255, int(255 * (1 - g)))
    g = (f - 0.5) / 0.5
    return (int(255 - 115 * g), int(255 * (1 - g)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=float, default=233.712)
    parser.add_argument("--height", type=float, default=146.070)
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--zoom", type=int, default=3, help="pixels per bin")
    args = parser.parse_args()

    nx = int(args.width / args.bin) + 1
    ny = int(args.height / args.bin) + 1
    worst = [[None] * nx for _ in range(ny)]
    count = 0
    peak = (0.0, 0.0, 0.0)
    with open(args.voltages) as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"drop_map: {args.voltages} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, v = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"drop_map: unparsed line {line} of {args.voltages}")
            drop = args.volts - v if args.net == "VDD" else v
            i, j = int(x / args.bin), int(y / args.bin)
            if not (0 <= i < nx and 0 <= j < ny):
                sys.exit(f"drop_map: node at ({x}, {y}) lies outside the outline")
            if worst[j][i] is None or drop > worst[j][i]:
                worst[j][i] = drop
            if drop > peak[0]:
                peak = (drop, x, y)
            count += 1
    if not count:
        sys.exit(f"drop_map: no node in {args.voltages}")

    scale = peak[0] if peak[0] > 0 else 1.0
    rows = []
    for j in reversed(range(ny)):
        row = []
        for d in worst[j]:
            row += [(200, 200, 200) if d is None else colour(d / scale)] * args.zoom
        rows += [row] * args.zoom
    write_png(args.png, rows)
    print(f"drop_map: {args.net} {count} nodes, worst drop {peak[0] * 1000:.1f} mV "
          f"({100 * peak[0] / args.volts:.2f}% of {args.volts} V) at ({peak[1]:.1f}, {peak[2]:.1f}) um; "
          f"{nx} x {ny} bins of {args.bin} um, dark red = {peak[0] * 1000:.1f} mV, grey = no node")
    return 0


if __name__ == "__main__":
    sys.exit(main())
