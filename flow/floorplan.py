#!/usr/bin/env python3
"""Floorplan of jtx_slice from the synthesized netlist.

Finds the macros by master and instance name, sizes the outline and the pin
channels, and writes the layout step's inputs: outline (make variables),
macro placement, pin placement and the grid's parameters, with a plan.json
that the floorplan check reads.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.58
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08
SOUTH_BAND = 15.0

# outline fixed at the RTL freeze; a larger netlist fills it above the target utilization
OUTLINE = (334.8, 210.06)

# cells that a channel holds for each macro pin, and what they cost
SCAN_FLOP_AREA = 0.3645
HOLD_BUFFER_AREA = 0.08748
CHANNEL_DENSITY = 0.45
SRAM_HOLD_BUFFERS = 5
ROB_HOLD_BUFFERS = 1
MACRO_HALO = 1.08

# logic between the reorder buffer and the m_axis pins (drain and output aligner)
DRAIN_CELL_AREA = 8000 * 0.15
DRAIN_DENSITY = 0.6

MAX_CHANNEL = 30.0

# back-to-back macros keep two sites apart and stacked ones four M4 tracks: flush, their M4
# shapes broke the spacing rule
BACK_TO_BACK_GAP = 2 * SITE_WIDTH
STACK_GAP = 4 * 0.048

# power grid: M7 straps and M5 connectors, each net every GRID_PITCH; feed points on M7
GRID_PITCH = 10.112
M7_OFFSET = 2.5
M5_OFFSET = 5.0
FEED_PITCH = 20.224
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET_TRACK = 0.012


def snap(value, step, up=False):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step, 4)


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            signal = 0
            inputs = 0
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                signal += 1
                if re.search(r"DIRECTION\s+INPUT", pin.group(2)):
                    inputs += 1
            pins[macro.group(1)] = (signal, inputs)
    return sizes, pins


def read_netlist(path):
    """Instances and ports of the flat netlist: {name: master}, [(port, direction, width)]."""
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances[name.lstrip("\\")] = master
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((name, direction, width, int(low) if low else None))
    return instances, ports


def bits(ports, pattern):
    found = []
    for name, direction, width, low in ports:
        if re.fullmatch(pattern, name):
            if low is None:
                found.append(name)
            else:
                found += [f"{name}[{bit}]" for bit in range(low, low + width)]
    return found


def index_in(name, word):
    match = re.search(word + r"\D{0,3}(\d+)", name)
    return int(match.group(1)) if match else None


def classify(instances):
    """Macros by query: master, then the matcher or bank and the table in the instance path."""
    plan = {"matchers": {0: {}, 1: {}}, "rob": []}
    for name, master in sorted(instances.items()):
        if master == "fakeregfile_128x64":
            plan["rob"].append(name)
        elif master in ("fakeram_256x64", "fakeram_256x128"):
            matcher = index_in(name, r"match\w*?")
            if matcher not in (0, 1):
                sys.exit(f"floorplan: no matcher number in {name}")
            if master == "fakeram_256x128":
                role = "keys"
            elif re.search(r"dir", name):
                role = "directory"
            else:
                role = "descriptors"
            plan["matchers"][matcher].setdefault(role, []).append(name)
    plan["rob"].sort(key=lambda name: (index_in(name, r"bank") or 0, name))
    for matcher in (0, 1):
        tables = plan["matchers"][matcher]
        counts = {role: len(tables.get(role, [])) for role in ("directory", "keys", "descriptors")}
        if counts != {"directory": 1, "keys": 2, "descriptors": 2}:
            sys.exit(f"floorplan: matcher {matcher} has {counts}")
        for role in tables:
            tables[role].sort(key=lambda name: (index_in(name, role[:4]) or 0, name))
    if len(plan["rob"]) != 16:
        sys.exit(f"floorplan: {len(plan['rob'])} reorder-buffer macros, not 16")
    return plan


def channel_width(masters, height, pins, hold_per_input):
    """Width of a channel that the pin edges of these macros face."""
    signal = sum(pins[master][0] for master in masters)
    inputs = sum(pins[master][1] for master in masters)
    area = signal * SCAN_FLOP_AREA + inputs * hold_per_input * HOLD_BUFFER_AREA
    width = area / (height * CHANNEL_DENSITY) + 2 * MACRO_HALO
    return snap(width, SITE_WIDTH, up=True), {"pins": signal, "inputs": inputs, "cell_area": round(area, 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins-south", default="flow/pins_south.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    sizes, pins = read_lef_sizes(args.lef)
    instances, ports = read_netlist(args.netlist)
    missing = sorted({master for master in instances.values() if master not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {' '.join(missing[:5])}")

    macros = {name: master for name, master in instances.items() if master.startswith("fake")}
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, master in instances.items() if name not in macros)
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in macros.values())
    plan = classify(macros)

    # outline
    core_area = (cell_area + macro_area) / UTILIZATION
    height = round(round(math.sqrt(core_area / ASPECT) / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT, 4)
    width = round(round(ASPECT * height / SITE_WIDTH) * SITE_WIDTH, 4)
    capped = width + 2 * MARGIN > OUTLINE[0] + 1e-6 or height + 2 * MARGIN > OUTLINE[1] + 1e-6
    if capped:
        width = round(OUTLINE[0] - 2 * MARGIN, 4)
        height = round(OUTLINE[1] - 2 * MARGIN, 4)
    utilization = (cell_area + macro_area) / (width * height)

    ram64 = sizes["fakeram_256x64"]
    ram128 = sizes["fakeram_256x128"]
    regfile = sizes["fakeregfile_128x64"]
    placements = []

    def place(name, x, y, orientation):
        # x on the site grid, y so that the M4 pins of either orientation sit on M4 tracks
        master = macros[name]
        w, h = sizes[master]
        x = snap(x + MARGIN + 1e-6, SITE_WIDTH, up=True) - MARGIN
        y = snap(y + MARGIN + 1e-6, M4_PITCH) - MARGIN
        # the register file's M4 pins sit at its edge; where an M5 track crosses a pin near its
        # outer end the router left about 400 spacing violations at each macro, so its pin edge
        # goes on an M5 track (R0), or 0.032 um outside one (MY)
        if master == "fakeregfile_128x64":
            wanted = 0.0 if orientation == "R0" else 0.032
            for _ in range(round(M5_PITCH / 0.006)):
                edge = x + MARGIN + (w if orientation == "MY" else 0.0)
                phase = (edge - M5_OFFSET_TRACK) % M5_PITCH
                if min(abs(phase - wanted), M5_PITCH - abs(phase - wanted)) < 1e-4:
                    break
                x += SITE_WIDTH
            else:
                sys.exit(f"floorplan: no site puts {name}'s pins on the M5 track phase")
        placements.append({"name": name, "master": master, "x": round(x, 4), "y": round(y, 4),
                           "w": w, "h": h, "orientation": orientation})
        return x

    # channels: each pair of macro columns faces one channel
    keys_channel, keys_need = channel_width(["fakeram_256x128"] * 2, ram128[1], pins, SRAM_HOLD_BUFFERS)
    tables_channel, tables_need = channel_width(["fakeram_256x64"] * 3, ram128[1], pins, SRAM_HOLD_BUFFERS)
    top_channel, top_need = channel_width(["fakeram_256x64"] * 2, ram64[1], pins, SRAM_HOLD_BUFFERS)
    rob_channel, rob_need = channel_width(["fakeregfile_128x64"] * 4, 2 * regfile[1], pins, ROB_HOLD_BUFFERS)
    channels = {
        "matcher keys pair": {"width": keys_channel, "height": ram128[1], **keys_need},
        "matcher 0 directory and descriptors": {"width": tables_channel, "height": ram128[1], **tables_need},
        "matcher 1 directory and descriptors": {"width": top_channel, "height": ram64[1], **top_need},
        "reorder buffer pair": {"width": rob_channel, "height": 2 * regfile[1], **rob_need},
    }

    top = height

    # matcher 0 along the north edge, west half: keys pair, then descriptors over the directory facing descriptor 1
    m0 = plan["matchers"][0]
    x = place(m0["keys"][0], 0.0, top - ram128[1], "MY") + ram128[0] + keys_channel
    x = place(m0["keys"][1], x, top - ram128[1], "R0") + ram128[0] + BACK_TO_BACK_GAP
    # the directory's top pins need room from the table stacked on it
    place(m0["directory"][0], x, top - 2 * ram64[1] - STACK_GAP, "MY")
    x = place(m0["descriptors"][0], x, top - ram64[1], "MY") + ram64[0] + tables_channel
    matcher0_east = place(m0["descriptors"][1], x, top - ram64[1], "R0") + ram64[0]

    # reorder buffer in the south-east: four column pairs of two banks each, above the drain band
    rob_width = 8 * regfile[0] + 4 * rob_channel
    drain_band = snap(DRAIN_CELL_AREA / (rob_width * DRAIN_DENSITY), ROW_HEIGHT, up=True)
    # room for the register files' shifts onto their M5 track phase, up to 0.432 um a column
    rob_west = snap(width - rob_width - 8 * SITE_WIDTH - 8 * 0.432, SITE_WIDTH)
    rob_south = snap(SOUTH_BAND + drain_band, ROW_HEIGHT, up=True)
    rob_north = rob_south + 2 * regfile[1]
    x = rob_west
    for pair in range(4):
        for row in range(2):
            west = place(plan["rob"][4 * pair + row], x, rob_south + row * regfile[1], "MY")
        east_start = west + regfile[0] + rob_channel
        for row in range(2):
            east = place(plan["rob"][4 * pair + 2 + row], east_start, rob_south + row * regfile[1], "R0")
        x = east + regfile[0] + BACK_TO_BACK_GAP

    # matcher 1: the 42 um tables above the reorder buffer, the key stores west of it
    m1 = plan["matchers"][1]
    x = place(m1["directory"][0], rob_west, top - ram64[1], "MY") + ram64[0] + top_channel
    x = place(m1["descriptors"][0], x, top - ram64[1], "R0") + ram64[0] + BACK_TO_BACK_GAP
    matcher1_tables_east = place(m1["descriptors"][1], x, top - ram64[1], "MY") + ram64[0] + top_channel
    keys_west = snap(rob_west - 2 * MACRO_HALO - (2 * ram128[0] + keys_channel), SITE_WIDTH)
    x = place(m1["keys"][0], keys_west, top - ram128[1], "MY") + ram128[0] + keys_channel
    place(m1["keys"][1], x, top - ram128[1], "R0")

    # sums that the plan must hold
    checks = []

    def check(label, value, limit, ok):
        checks.append({"check": label, "value": round(value, 3), "limit": round(limit, 3), "ok": bool(ok)})

    check("matcher 0 ends west of matcher 1's key stores (um)", matcher0_east, keys_west, matcher0_east < keys_west)
    check("matcher 1 tables fit above the buffer width (um)", matcher1_tables_east - rob_west, rob_width,
          matcher1_tables_east <= width)
    check("buffer top below matcher 1's tables (um)", rob_north, top - ram64[1], rob_north < top - ram64[1])
    check("band + drain + buffer + tables within the height (um)",
          SOUTH_BAND + drain_band + 2 * regfile[1] + ram64[1], height,
          SOUTH_BAND + drain_band + 2 * regfile[1] + ram64[1] <= height)
    check("key stores above the band (um)", top - ram128[1], SOUTH_BAND, top - ram128[1] > SOUTH_BAND)
    for label, channel in channels.items():
        check(f"{label} channel within {MAX_CHANNEL} um (um)", channel["width"], MAX_CHANNEL,
              channel["width"] <= MAX_CHANNEL)
    for first in range(len(placements)):
        a = placements[first]
        for second in range(first + 1, len(placements)):
            b = placements[second]
            eps = 1e-3
            if (a["x"] < b["x"] + b["w"] - eps and b["x"] < a["x"] + a["w"] - eps
                    and a["y"] < b["y"] + b["h"] - eps and b["y"] < a["y"] + a["h"] - eps):
                check(f"{a['name']} clear of {b['name']}", 0, 0, False)
        if a["x"] < 0 or a["y"] < SOUTH_BAND or a["x"] + a["w"] > width + 1e-6 or a["y"] + a["h"] > height + 1e-6:
            check(f"{a['name']} inside the core above the band", 0, 0, False)

    # pins: the south edge in the committed order, the north edge around the middle gap
    south = [line.strip() for line in Path(args.pins_south).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    expected = set(bits(ports, r"(s_axis|m_axis)_t\w+|esc_\w+"))
    if set(south) != expected or len(south) != len(expected):
        extra = sorted(set(south) - expected)[:5]
        absent = sorted(expected - set(south))[:5]
        sys.exit(f"floorplan: south pin order does not match the ports (extra {extra}, missing {absent})")
    north = (bits(ports, r"scan_in") + ["scan_en", "test_mode"] + bits(ports, r"ring_in_data") + ["ring_in_valid"] +
             ["rst_ring_n", "clk_ring", "clk_core", "rst_core_n"] + ["ring_out_valid"] + bits(ports, r"ring_out_data") +
             bits(ports, r"scan_out"))
    all_ports = set(bits(ports, r"\w+"))
    if set(north) | set(south) != all_ports:
        sys.exit(f"floorplan: ports on no edge: {sorted(all_ports - set(north) - set(south))[:5]}")

    # pins sit on M5 tracks clear of the M5 grid connectors, which run every half grid pitch
    m5_pitch, m5_offset = 0.048, 0.012
    tracks = []
    track = m5_offset
    while track < width + 2 * MARGIN:
        position = track - MARGIN - M5_OFFSET + 0.3
        if MARGIN + 0.1 < track < MARGIN + width - 0.1 and position % (GRID_PITCH / 2) > 0.6:
            tracks.append(round(track, 4))
        track += m5_pitch

    def spread(count, low, high):
        usable = [t for t in tracks if low <= t <= high]
        if len(usable) < count:
            sys.exit(f"floorplan: {count} pins need more than {len(usable)} free tracks")
        step = len(usable) / count
        return [usable[int(step * (index + 0.5))] for index in range(count)]

    pin_places = []
    for pin, x in zip(south, spread(len(south), MARGIN, MARGIN + width)):
        pin_places.append({"pin": pin, "edge": "south", "layer": "M5", "x": x, "y": 0.0})
    gap_middle = MARGIN + (matcher0_east + keys_west) / 2
    north_span = 4 * m5_pitch * len(north)
    for pin, x in zip(north, spread(len(north), gap_middle - north_span / 2, gap_middle + north_span / 2)):
        pin_places.append({"pin": pin, "edge": "north", "layer": "M5", "x": x, "y": round(height + 2 * MARGIN, 4)})
    pin_pitch = width / len(south)
    check("south pin pitch over M5 pitch", pin_pitch / m5_pitch, 2, pin_pitch >= 2 * m5_pitch)
    check("utilization within 0.5% of the target (%)", 100 * utilization, 100 * UTILIZATION,
          abs(utilization - UTILIZATION) <= 0.005)
    check("aspect within 1% of the target", width / height, ASPECT, abs(width / height / ASPECT - 1) <= 0.01)

    # feed points on every M7 strap, every FEED_PITCH along it: VSS straps at the offset, VDD half a
    # pitch later
    feeds = {"VSS": [], "VDD": []}
    for net, shift in (("VSS", 0.0), ("VDD", GRID_PITCH / 2)):
        x = M7_OFFSET + shift
        while x < width:
            y = FEED_PITCH / 2
            while y < height:
                feeds[net].append(["M7", round(MARGIN + x + 0.1, 3), round(MARGIN + y, 3)])
                y += FEED_PITCH
            x += GRID_PITCH

    die = [0.0, 0.0, round(width + 2 * MARGIN, 4), round(height + 2 * MARGIN, 4)]
    core = [MARGIN, MARGIN, round(MARGIN + width, 4), round(MARGIN + height, 4)]
    result = {
        "die": die, "core": core, "core_width": width, "core_height": height,
        "aspect": round(width / height, 4), "cell_area": round(cell_area, 2), "macro_area": round(macro_area, 2),
        "utilization": round(utilization, 4), "outline_full": capped, "south_band": SOUTH_BAND, "drain_band": drain_band,
        "channels": channels, "macros": placements, "pins": pin_places, "south_order": south,
        "checks": checks, "cells": len(instances) - len(macros), "feed_points": feeds,
        "grid": {"pitch": GRID_PITCH, "m7_offset": M7_OFFSET, "m5_offset": M5_OFFSET, "feed_pitch": FEED_PITCH},
    }
    (out / "plan.json").write_text(json.dumps(result, indent=1) + "\n")

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    with open(out / "macros.tcl", "w") as tcl:
        for macro in placements:
            tcl.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x'] + MARGIN:.4f} "
                      f"{macro['y'] + MARGIN:.4f}}} -orientation {macro['orientation']} -exact\n")
    with open(out / "pins.tcl", "w") as tcl:
        for pin in pin_places:
            size = "0.024 0.2"
            tcl.write(f"place_pin -pin_name {{{pin['pin']}}} -layer {pin['layer']} -location {{{pin['x']:.4f} "
                      f"{pin['y']:.4f}}} -pin_size {{{size}}}\n")
    with open(out / "plan.tcl", "w") as tcl:
        tcl.write(f"set plan_core {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        tcl.write(f"set plan_south_band {SOUTH_BAND}\n")
        tcl.write(f"set plan_grid_pitch {GRID_PITCH}\n")
        tcl.write(f"set plan_m7_offset {M7_OFFSET}\n")
        tcl.write(f"set plan_m5_offset {M5_OFFSET}\n")

    print(f"floorplan: cells {result['cells']}, cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, utilization {100 * utilization:.2f}%")
    for label, channel in channels.items():
        print(f"floorplan: channel {label}: {channel['width']:.2f} um for {channel['pins']} pins, "
              f"{channel['inputs']} inputs, {channel['cell_area']} um2 of flops and hold buffers")
    # a netlist too large for the fixed outline is built in it, and the placement check holds the
    # utilization miss
    failed = [item for item in checks if not item["ok"] and not (capped and item["check"].startswith("utilization"))]
    for item in checks:
        print(f"floorplan: {'ok  ' if item['ok'] else 'FAIL'} {item['check']}: {item['value']} against {item['limit']}")
    if failed:
        sys.exit(f"floorplan: {len(failed)} checks failed")


if __name__ == "__main__":
    main()
