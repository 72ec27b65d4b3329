#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path
from xml.sax.saxutils import escape

UNITS = [
    ("port registers", ("u_input", "u_output", "u_escape_port"), "#d62728"),
    ("tokenizer", ("u_tokenize",), "#ff7f0e"),
    ("dispatcher", ("u_dispatch",), "#e377c2"),
    ("join", ("u_join",), "#9467bd"),
    ("matchers", ("match",), "#2ca02c"),
    ("converters", ("convert",), "#bcbd22"),
    ("assembler", ("u_assemble",), "#1f77b4"),
    ("drain and reorder buffer", ("u_drain", "u_rob"), "#17becf"),
    ("escape queue", ("u_escape",), "#8c564b"),
    ("ring and configuration", ("u_ring", "u_config"), "#7b4173"),
]
OTHER = "#c7c7c7"
MACRO = "#34383c"
SUPPLY = {"VDD": "#b2182b", "VSS": "#2166ac"}
TABLES = [
    (r"match\[(\d+)\]\.u_match\.u_keys(\d+)\.", "key store {0}.{1}"),
    (r"match\[(\d+)\]\.u_match\.u_descriptors(\d+)\.", "descriptors {0}.{1}"),
    (r"match\[(\d+)\]\.u_match\.u_directory\.", "directory {0}"),
    (r"u_rob\.bank\[(\d+)\]\.", "ROB {0}"),
]
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEGEND_HEIGHT = 64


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
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    regions = []
    if "\nREGIONS" in text:
        block = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for name, *box in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            regions.append((name, [int(v) / units for v in box]))
    straps = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for net_block in special.split("\n    - ")[1:]:
        net = net_block.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M6|M7) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net_block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append((net, layer, int(width) / units, int(x1) / units, int(y1) / units,
                           int(x2) / units, int(y2) / units))
    return die, cells, regions, straps


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def table_of(name):
    for pattern, label in TABLES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    sys.exit(f"draw_placement: no table for macro {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--bin", type=float, default=3.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, regions, straps = read_def(args.def_path)
    feed_points = json.loads(Path(args.plan).read_text())["feed_points"]
    if not straps or not feed_points:
        sys.exit("draw_placement: no M6 or M7 straps, or no feed points")
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    px = lambda x: (x - die[0]) * scale
    py = lambda y: (die[3] - y) * scale

    # cells add their area to a bin, which takes the colour of the unit whose registers fill most of
    # it, because only registers keep their unit's name after synthesis
    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    area = [0.0] * (columns * rows)
    unit_area = [{} for _ in range(columns * rows)]
    macros = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"draw_placement: no LEF size for {master}")
        width, cell_height = sizes[master]
        if master.startswith("fake"):
            macros.append((name, x, y, width, cell_height))
            continue
        if FILL.match(master):
            continue
        index = int((y + cell_height / 2 - die[1]) / args.bin) * columns + int((x + width / 2 - die[0]) / args.bin)
        area[index] += width * cell_height
        unit = unit_of(name)
        if unit is not None:
            unit_area[index][unit] = unit_area[index].get(unit, 0.0) + width * cell_height
    if not macros:
        sys.exit("draw_placement: no macros in the DEF")

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height + LEGEND_HEIGHT}" '
           f'font-family="DejaVu Sans">',
           f'<rect x="0" y="0" width="{args.width}" height="{height + LEGEND_HEIGHT}" fill="white"/>']

    # unit regions
    side = args.bin * scale
    for index, used in enumerate(area):
        if used == 0:
            continue
        row, column = divmod(index, columns)
        density = min(1.0, used / (args.bin * args.bin))
        colour = UNITS[max(unit_area[index], key=unit_area[index].get)][2] if unit_area[index] else OTHER
        svg.append(f'<rect x="{column * side:.1f}" y="{height - (row + 1) * side:.1f}" width="{side:.1f}" '
                   f'height="{side:.1f}" fill="{colour}" fill-opacity="{0.25 + 0.6 * density:.2f}"/>')

    # macros by table
    for name, x, y, width, macro_height in macros:
        svg.append(f'<rect x="{px(x):.1f}" y="{py(y + macro_height):.1f}" width="{width * scale:.1f}" '
                   f'height="{macro_height * scale:.1f}" fill="{MACRO}" fill-opacity="0.85"/>')

    # supply straps on M6 and M7, and the feed points on M7
    for net, layer, width, x1, y1, x2, y2 in straps:
        line_width = max(1.0, width * scale)
        svg.append(f'<line x1="{px(x1):.1f}" y1="{py(y1):.1f}" x2="{px(x2):.1f}" y2="{py(y2):.1f}" '
                   f'stroke="{SUPPLY[net]}" stroke-width="{line_width:.1f}" stroke-opacity="0.45"/>')
    for net, points in feed_points.items():
        for layer, x, y in points:
            svg.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="3.5" fill="{SUPPLY[net]}" stroke="white"/>')

    # fences: the port band
    labels = []
    for name, (x1, y1, x2, y2) in regions:
        corners = [(px(x1), py(y1)), (px(x2), py(y1)), (px(x2), py(y2)), (px(x1), py(y2))]
        for (a, b), (c, d) in zip(corners, corners[1:] + corners[:1]):
            svg.append(f'<line x1="{a:.1f}" y1="{b:.1f}" x2="{c:.1f}" y2="{d:.1f}" stroke="black" stroke-width="2"/>')
        label = "port band" if name == "south_band" else name
        labels.append(("black", 0, px(x1) + 60, (py(y1) + py(y2)) / 2, label))

    for name, x, y, width, macro_height in macros:
        labels.append(("white", 270, px(x + width / 2), py(y + macro_height / 2), table_of(name)))

    # legend
    top = height + 10
    entries = [(label, colour, "rect") for label, _, colour in UNITS]
    entries += [("macro", MACRO, "rect"), ("VDD strap, feed", SUPPLY["VDD"], "circle"),
                ("VSS strap, feed", SUPPLY["VSS"], "circle")]
    per_row = 7
    column_width = args.width / per_row
    for index, (label, colour, shape) in enumerate(entries):
        x = 8 + (index % per_row) * column_width
        y = top + (index // per_row) * 24
        if shape == "rect":
            svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="14" height="14" fill="{colour}"/>')
        else:
            svg.append(f'<line x1="{x:.1f}" y1="{y + 7:.1f}" x2="{x + 14:.1f}" y2="{y + 7:.1f}" stroke="{colour}" stroke-width="2"/>')
            svg.append(f'<circle cx="{x + 7:.1f}" cy="{y + 7:.1f}" r="3.5" fill="{colour}" stroke="white"/>')
        svg.append(f'<text x="{x + 20:.1f}" y="{y + 12:.1f}" font-size="12">{escape(label)}</text>')
    svg.append("</svg>")

    # labels are drawn by ImageMagick itself, since its SVG reader drops rotated text; each is centred
    # on its point
    command = ["convert", "svg:-", "-font", "DejaVu-Sans", "-pointsize", "12", "-gravity", "center"]
    full_height = height + LEGEND_HEIGHT
    for colour, angle, x, y, text in labels:
        command += ["-fill", colour, "-annotate",
                    f"{angle}x{angle}{x - args.width / 2:+.0f}{y - full_height / 2:+.0f}", text]
    command += ["-dither", "None", "-colors", "128", f"PNG8:{args.png}"]
    subprocess.run(command, input="\n".join(svg).encode(), check=True)


if __name__ == "__main__":
    main()
