#!/usr/bin/env python3
"""Figures of the routed design from its DEF: cells, threshold flavours, utilization at the
floorplan and after routing, the clock latencies that the timing sessions wrote, and the M6 and M7
track table (tracks under the supply grid and tracks that carry signal wire)."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_tracks(lef, tracks_tcl, layers):
    """Direction from the technology LEF, pitch and offset from the track file."""
    found = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer in layers and words and words[0] == "DIRECTION":
            found.setdefault(layer, {})["direction"] = words[1]
    for line in Path(tracks_tcl).read_text().splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in found:
            axis = "y" if found[words[1]]["direction"] == "HORIZONTAL" else "x"
            options = dict(zip(words[2::2], words[3::2]))
            found[words[1]]["pitch"] = float(options[f"-{axis}_pitch"])
            found[words[1]]["offset"] = float(options[f"-{axis}_offset"])
    for name, info in found.items():
        if "pitch" not in info:
            sys.exit(f"final_figures: no tracks for {name}")
    return found


def read_floorplan_log(path):
    """Cells and macros of the synthesized netlist over the core, as the floorplan step reports them."""
    text = Path(path).read_text()
    core = re.search(r"IFP-0102\] Core area:\s+([\d.]+) um\^2", text)
    cells = re.search(r"IFP-0103\] Total instances area:\s+([\d.]+) um\^2", text)
    if not core or not cells:
        sys.exit(f"final_figures: no core or instance area in {path}")
    return float(cells.group(1)), float(core.group(1))


def read_latency(path):
    lines = Path(path).read_text().splitlines()
    if not any(line.startswith("parasitics_") for line in lines):
        sys.exit(f"final_figures: no parasitics line in {path}")
    flops = [line for line in lines if re.match(r"latency_\S+_flops pins=[1-9]", line)]
    if not flops:
        sys.exit(f"final_figures: no flop latency in {path}")
    return lines


def segments(text, layers):
    """Wire segments (layer, width or None, points) of a ROUTED or NEW clause."""
    for clause in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        words = clause.split()
        if not words or words[0] not in layers:
            continue
        width = None
        if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            width = int(words[1])
        body = clause.split("RECT")[0].split("VIA")[0]
        points = []
        for x, y in POINT.findall(body):
            last = points[-1] if points else (None, None)
            points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
        shape = re.search(r"\+ SHAPE (\w+)", clause)
        if len(points) >= 2:
            yield words[0], width, points, shape.group(1) if shape else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--latency", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_area, start_core = read_floorplan_log(args.floorplan_log)
    latency = [line for path in args.latency for line in read_latency(path)]
    sizes = read_sizes(args.lef)
    layers = read_tracks(args.tech, args.tracks, {"M6", "M7"})
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # cells
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    logic = fill = macros = 0
    logic_area = macro_area = 0.0
    flavours = {"SL": 0, "L": 0, "R": 0}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        if master not in sizes:
            sys.exit(f"final_figures: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += 1
            macro_area += width * height
        elif FILL.match(master):
            fill += 1
        else:
            logic += 1
            logic_area += width * height
            flavour = FLAVOUR.search(master)
            if not flavour:
                sys.exit(f"final_figures: no threshold flavour in {master}")
            flavours[flavour.group(1)] += 1
    row_height = round(0.27 * units)
    rows = [[int(v) for v in row] for row in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    core_width = (max(x + count * step for x, y, count, step in rows) - min(row[0] for row in rows)) / units
    core_height = (max(row[1] for row in rows) + row_height - min(row[1] for row in rows)) / units
    core_area = core_width * core_height

    # tracks: a track under a supply strap is the grid's, one that any signal segment runs on is a signal's
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    table = []
    for layer, info in sorted(layers.items()):
        pitch = round(info["pitch"] * units)
        offset = round(info["offset"] * units)
        horizontal = info["direction"] == "HORIZONTAL"
        span = die[3] - die[1] if horizontal else die[2] - die[0]
        total = (span - offset) // pitch + 1
        grid = set()
        for seg_layer, width, points, shape in segments(special, {layer}):
            # straps only: the short patches of the via stacks take no whole track
            if shape != "STRIPE":
                continue
            half = (width or 0) // 2
            for a, b in zip(points, points[1:]):
                if (a[1] == b[1]) != horizontal or a == b:
                    continue
                centre = a[1] if horizontal else a[0]
                # a track is the grid's when a wire on it would come within half a pitch of the strap
                first = -(-(centre - half - pitch // 2 - offset) // pitch)
                last = (centre + half + pitch // 2 - offset) // pitch
                grid.update(range(first, last + 1))
        signal = set()
        length = 0
        for seg_layer, width, points, shape in segments(nets, {layer}):
            for a, b in zip(points, points[1:]):
                length += abs(a[0] - b[0]) + abs(a[1] - b[1])
                if (a[1] == b[1]) == horizontal and a != b:
                    signal.add(round(((a[1] if horizontal else a[0]) - offset) / pitch))
        table.append((layer, info["direction"].lower(), total, len(grid), len(signal - grid), length / units))

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        f"logic_cells {logic}",
        f"macros {macros}",
        f"fill_tap_decap_cells {fill}",
        f"slvt_share_pct {100.0 * flavours['SL'] / logic:.1f}",
        f"lvt_share_pct {100.0 * flavours['L'] / logic:.1f}",
        f"rvt_share_pct {100.0 * flavours['R'] / logic:.1f}",
        f"logic_area_um2 {logic_area:.1f}",
        f"start_utilization_pct {100.0 * start_area / start_core:.2f}",
        f"final_utilization_pct {100.0 * (logic_area + macro_area) / core_area:.2f}",
    ]
    lines += latency
    for layer, direction, total, grid, signal, length in table:
        lines.append(f"tracks_{layer} total={total} grid={grid} signal={signal} free={total - grid - signal} "
                     f"signal_wire_um={length:.0f} direction={direction}")
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
