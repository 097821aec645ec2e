#!/usr/bin/env python3
# usage: congestion_picture.py PLACED.def CONGESTION.rpt OUT.png [PIXELS_PER_UM]
# cells in grey by density, macros dark grey, gcells over capacity red on the
# vertical layers, blue on the horizontal ones and magenta on both

import re
import struct
import sys
import zlib


def read_def(path):
    die = None
    units = 1000.0
    macros = []
    cells = []
    sizes = {}
    section = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
                if line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                master = match.group(2)
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                if master == "fakeram7_64x256":
                    macros.append((master, x, y))
                else:
                    cells.append((x, y))
    return die, macros, cells


def read_report(path):
    boxes = []
    kind = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                kind = "vertical" if "Vertical" in line else "horizontal"
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and kind:
                boxes.append((kind, [float(value) for value in match.groups()]))
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(name, data):
        body = name + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_path, report_path, png_path = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
    die, macros, cells = read_def(def_path)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1

    # cell density per pixel
    density = [[0] * width for _ in range(height)]
    for x, y in cells:
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            density[row][column] += 1
    peak = max(max(row) for row in density) or 1
    image = [[[255, 255, 255] for _ in range(width)] for _ in range(height)]
    for row in range(height):
        for column in range(width):
            shade = 255 - int(120 * min(1.0, density[row][column] / (0.6 * peak)))
            image[row][column] = [shade, shade, shade]

    # the DEF gives no macro size, and every memory here is a fakeram7_64x256
    for master, x, y in macros:
        size = (33.25, 46.8)
        for row in range(max(0, height - 1 - int((y + size[1] - die[1]) * scale)), min(height, height - int((y - die[1]) * scale))):
            for column in range(max(0, int((x - die[0]) * scale)), min(width, int((x + size[0] - die[0]) * scale))):
                image[row][column] = [90, 90, 90]

    # congestion
    marks = {}
    for kind, (x1, y1, x2, y2) in read_report(report_path):
        for row in range(max(0, height - 1 - int((y2 - die[1]) * scale)), min(height, height - int((y1 - die[1]) * scale))):
            for column in range(max(0, int((x1 - die[0]) * scale)), min(width, int((x2 - die[0]) * scale) + 1)):
                marks.setdefault((row, column), set()).add(kind)
    for (row, column), kinds in marks.items():
        if kinds == {"vertical"}:
            image[row][column] = [220, 30, 30]
        elif kinds == {"horizontal"}:
            image[row][column] = [40, 60, 220]
        else:
            image[row][column] = [200, 40, 200]

    write_png(png_path, width, height, [[value for pixel in row for value in pixel] for row in image])
    vertical = sum(1 for kinds in marks.values() if "vertical" in kinds)
    print(f"{png_path}: {width} x {height} pixels, {vertical} of {width * height} pixels over on vertical layers")


if __name__ == "__main__":
    main()
