#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

UNITS = [
    ("u_tokenize", (230, 120, 40)),
    ("u_dispatch", (200, 60, 160)),
    ("u_join", (140, 90, 200)),
    ("match", (40, 160, 80)),
    ("convert", (160, 200, 40)),
    ("u_assemble", (40, 120, 220)),
    ("u_rob", (40, 120, 220)),
    ("u_drain", (20, 190, 200)),
    ("u_escape", (220, 200, 40)),
    ("u_input", (230, 60, 60)),
    ("u_output", (230, 60, 60)),
    ("u_ring", (120, 120, 120)),
    ("u_config", (120, 120, 120)),
]
OTHER = (190, 190, 190)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    return units, [v / units for v in die], cells


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--bin", type=float, default=4.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, die, cells = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1

    # cells add their area to a bin of BIN um; a bin takes the colour of the unit whose registers
    # fill most of it, because only registers keep their unit's name after synthesis
    bin_size = args.bin
    columns = int((die[2] - die[0]) / bin_size) + 1
    rows = int((die[3] - die[1]) / bin_size) + 1
    area = [0.0] * (columns * rows)
    unit_area = [{} for _ in range(columns * rows)]
    macros = []
    for name, master, x, y, orient in cells:
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if cell_height > 1.0:
            macros.append((x, y, cell_width, cell_height))
            continue
        index = int((die[3] - y - cell_height / 2) / bin_size) * columns + int((x + cell_width / 2 - die[0]) / bin_size)
        weight = cell_width * cell_height
        area[index] += weight
        colour = colour_of(name)
        if colour != OTHER:
            unit_area[index][colour] = unit_area[index].get(colour, 0.0) + weight

    pixels = []
    for row in range(height):
        for column in range(width):
            index = int(row / scale / bin_size) * columns + int(column / scale / bin_size)
            if area[index] == 0:
                pixels.extend(BACKGROUND)
                continue
            density = min(1.0, area[index] / (bin_size * bin_size))
            colour = max(unit_area[index], key=unit_area[index].get) if unit_area[index] else OTHER
            for channel in range(3):
                pixels.append(int(BACKGROUND[channel] + (colour[channel] - BACKGROUND[channel]) * (0.3 + 0.7 * density)))
    for x, y, macro_width, macro_height in macros:
        left = int((x - die[0]) * scale)
        right = int((x + macro_width - die[0]) * scale)
        top = int((die[3] - y - macro_height) * scale)
        bottom = int((die[3] - y) * scale)
        for row in range(max(0, top), min(height, bottom)):
            for column in range(max(0, left), min(width, right)):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = MACRO
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
