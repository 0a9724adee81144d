#!/usr/bin/env python3
"""Routing congestion map"""

import argparse
import csv
import re
import struct
import sys
import zlib


def read_layout(def_file):
    text = open(def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    sizes = {'fakeram_256x64': (16.72, 42.0), 'fakeram7_256x256': (33.25, 84.0), 'fakeram7_256x34': (8.93, 42.0), 'fakeregfile_128x64': (8.36, 33.6)}
    macros = []
    for name, master, x, y in re.findall(r'- (\S+) (fake\S+) .*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)', text):
        width, height = sizes[master]
        macros.append((name, master, int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, macros


def regions(die, macros):
    """Name the strips between and around the macros"""
    rows = sorted((m[2], m[4], m[5]) for m in macros if m[1] == 'fakeram7_256x256')
    if rows:
        return row_regions(die, macros, rows)
    banks = sorted({(m[2], m[4]) for m in macros if m[1] == 'fakeram_256x64'})
    tags = sorted((m[2], m[4]) for m in macros if m[1] == 'fakeram7_256x34')
    bank_top = max(m[5] for m in macros if m[1] == 'fakeram_256x64')
    core = (2.16, 2.16, die[2] - 2.16, die[3] - 2.16)
    return [
        ('west strip', (core[0], core[1], banks[0][0], core[3])),
        ('band over the banks', (banks[0][0], bank_top, core[2], core[3])),
        ('bank channel 1', (banks[0][1], core[1], banks[1][0], bank_top)),
        ('tag channel', (tags[0][1], core[1], tags[1][0], bank_top)),
        ('bank channel 2', (banks[2][1], core[1], banks[3][0], bank_top)),
    ]


def row_regions(die, macros, rows):
    """Name the strips of a floorplan with row macros"""
    tags = sorted((m[2], m[4]) for m in macros if m[1] == 'fakeram7_256x34')
    row_top = max(row[2] for row in rows)
    core = (2.16, 2.16, die[2] - 2.16, die[3] - 2.16)
    return [
        ('west strip', (core[0], core[1], tags[0][0], core[3])),
        ('band over the rows', (rows[0][0], row_top, core[2], core[3])),
        ('tag channel', (tags[0][1], core[1], tags[1][0], row_top)),
        ('data channel', (rows[0][1], core[1], rows[1][0], row_top)),
    ]


def colour(value):
    stops = [(0, (20, 30, 90)), (40, (40, 150, 200)), (70, (90, 200, 90)), (90, (240, 220, 60)), (100, (220, 40, 30))]
    value = max(0.0, min(100.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('csv')
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--scale', type=float, default=5.0, help='pixels per um')
    args = parser.parse_args()

    die, macros = read_layout(args.def_file)
    cells = []
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row['x0']), float(row['y0']), float(row['x1']), float(row['y1']), float(row['value (%)'])))
    if not cells:
        sys.exit('congestion: no gcells in ' + args.csv)

    # Summarize by region
    print('congestion: region, gcells, mean %, max %, gcells over 90 %')
    for name, (x0, y0, x1, y1) in regions(die, macros):
        inside = [c[4] for c in cells if x0 <= (c[0] + c[2]) / 2 < x1 and y0 <= (c[1] + c[3]) / 2 < y1]
        if not inside:
            sys.exit('congestion: no gcell in ' + name)
        print('congestion: %-20s %6d %6.1f %6.1f %6d' % (name, len(inside), sum(inside) / len(inside), max(inside),
                                                        sum(1 for v in inside if v > 90)))
    print('congestion: whole block %d gcells, max %.1f %%' % (len(cells), max(c[4] for c in cells)))

    # Paint the gcells, then the macro outlines
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, rgb):
        for py in range(max(0, int(height - y1 * args.scale)), min(height, int(height - y0 * args.scale) + 1)):
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(rgb)

    for x0, y0, x1, y1, value in cells:
        fill(x0, y0, x1, y1, colour(value))
    for _, _, x0, y0, x1, y1 in macros:
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            fill(edge[0], edge[1], edge[2] + 0.2, edge[3] + 0.2, (255, 255, 255))
    write_png(args.png, width, height, pixels)
    print('congestion: wrote %s, %d x %d pixels' % (args.png, width, height))


if __name__ == '__main__':
    main()
