#!/usr/bin/env python3
# Peak-load IR map

import csv
import os
import re
import struct
import sys
import zlib

ir_dir, out_dir = sys.argv[1], sys.argv[2]
bin_um = 2.0
pixels_per_bin = 8
os.makedirs(out_dir, exist_ok=True)


def supply_volts(net):
    with open(os.path.join(ir_dir, net + ".log")) as log:
        found = re.search(r"Supply voltage\s*:\s*(\S+)", log.read())
    if not found:
        sys.exit("ir_map: no supply voltage in %s.log" % net)
    return float(found.group(1))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue at no drop, through green and yellow, to red at the worst drop
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


# Take the worst drop in each square of the die
# Both rails' drops are given as a share of the VDD supply.
supply_mv = supply_volts("VDD") * 1000.0
maps = {}
for net in ("VDD", "VSS"):
    volts = supply_volts(net)
    worst = {}
    with open(os.path.join(ir_dir, net + ".voltage.csv")) as table:
        for row in csv.DictReader(table):
            key = (int(float(row["X location"]) // bin_um), int(float(row["Y location"]) // bin_um))
            drop = abs(volts - float(row["Voltage"])) * 1000.0
            worst[key] = max(worst.get(key, 0.0), drop)
    maps[net] = (volts, worst)
    print("ir_map: %s worst drop %.1f mV over %d squares" % (net, max(worst.values()), len(worst)))

# Write each rail as a table and a picture on one colour scale
scale = max(max(worst.values()) for _, worst in maps.values())
for net, (volts, worst) in maps.items():
    table_path = os.path.join(out_dir, "cmp_unit_ir_%s.csv" % net)
    with open(table_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["x_um", "y_um", "drop_mv", "drop_pct"])
        for (column, row), drop in sorted(worst.items()):
            writer.writerow(["%.1f" % (column * bin_um), "%.1f" % (row * bin_um), "%.2f" % drop,
                             "%.3f" % (100.0 * drop / supply_mv)])
    columns = max(key[0] for key in worst) + 1
    rows = max(key[1] for key in worst) + 1
    image = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            rgb = colour(worst[(column, row)] / scale) if (column, row) in worst else [255, 255, 255]
            line.extend(rgb * pixels_per_bin)
        image.extend([line] * pixels_per_bin)
    picture_path = os.path.join(out_dir, "cmp_unit_ir_%s.png" % net)
    write_png(picture_path, columns * pixels_per_bin, rows * pixels_per_bin, image)
    print("ir_map: wrote %s and %s, colour scale 0 to %.1f mV" % (table_path, picture_path, scale))
