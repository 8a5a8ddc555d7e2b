#!/usr/bin/env python3
"""Map of detailed-router violations over the die, as a PNG, without an imaging library.

Usage: drc_map.py DEF MACRO_LEF OUT.png REPORT [REPORT ...]

Each report (the router's -output_drc file of one pass) gets a panel side by side: the die in
grey, the macros' outlines from the DEF's placement and the LEF's SIZE in blue, and each 20 um
square shaded from white to red by its count of violations (full red at 10 or more). A report
without any 'bbox =' line, or a DEF without DIEAREA, stops the script with an error.
"""
import re
import struct
import sys
import zlib

BIN_UM = 20.0
SCALE = 0.25  # pixels per um


def die_and_macros(def_file, lef_file):
    text = open(def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not die:
        sys.exit('drc_map: no DIEAREA in ' + def_file)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    lef = open(lef_file).read()
    macro = re.search(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', lef, re.S)
    name, mw, mh = macro.group(1), float(macro.group(2)), float(macro.group(3))
    boxes = []
    for m in re.finditer(r'- \S+ ' + re.escape(name) + r'.*?\( (-?\d+) (-?\d+) \) (\w+)', text, re.S):
        x, y, orient = int(m.group(1)) / units, int(m.group(2)) / units, m.group(3)
        w, h = (mh, mw) if orient in ('E', 'W', 'FE', 'FW') else (mw, mh)
        boxes.append((x, y, x + w, y + h))
    return width, height, boxes


def counts(report):
    bins = {}
    found = 0
    for m in re.finditer(r'bbox = \(([\d.]+), ([\d.]+)\)', open(report).read()):
        key = (int(float(m.group(1)) // BIN_UM), int(float(m.group(2)) // BIN_UM))
        bins[key] = bins.get(key, 0) + 1
        found += 1
    if not found:
        sys.exit('drc_map: no violation box in ' + report)
    return bins


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main(def_file, lef_file, out, reports):
    die_w, die_h, macros = die_and_macros(def_file, lef_file)
    panel_w, panel_h, gap = int(die_w * SCALE), int(die_h * SCALE), 10
    width = len(reports) * panel_w + (len(reports) - 1) * gap
    pixels = bytearray([255] * width * panel_h * 3)

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < panel_h:
            i = ((panel_h - 1 - py) * width + px) * 3
            pixels[i:i + 3] = bytes(rgb)

    for index, report in enumerate(reports):
        x0 = index * (panel_w + gap)
        for py in range(panel_h):
            for px in range(panel_w):
                put(x0 + px, py, (235, 235, 235))
        for (bx, by), n in counts(report).items():
            level = min(n, 10) / 10.0
            rgb = (255, int(235 * (1 - level)), int(235 * (1 - level)))
            for py in range(int(by * BIN_UM * SCALE), int((by + 1) * BIN_UM * SCALE)):
                for px in range(int(bx * BIN_UM * SCALE), int((bx + 1) * BIN_UM * SCALE)):
                    put(x0 + px, py, rgb)
        for (ax, ay, bx, by) in macros:
            for px in range(int(ax * SCALE), int(bx * SCALE) + 1):
                put(x0 + px, int(ay * SCALE), (0, 0, 200))
                put(x0 + px, int(by * SCALE), (0, 0, 200))
            for py in range(int(ay * SCALE), int(by * SCALE) + 1):
                put(x0 + int(ax * SCALE), py, (0, 0, 200))
                put(x0 + int(bx * SCALE), py, (0, 0, 200))
    write_png(out, pixels, width, panel_h)


if __name__ == '__main__':
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
