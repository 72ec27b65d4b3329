#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.58
ASPECT = 1.6
TOP_LAYER = 7
NORTH = re.compile(r"(ring_\w+|clk_core|clk_ring|rst_core_n|rst_ring_n|scan_\w+|test_mode)(\[\d+\])?")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[unescape(name)] = (master, int(x) / units, int(y) / units, orientation)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        if name and place:
            pins[unescape(name.group(1))] = (layer.group(1) if layer else "", int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[unescape(head.group(1))] = [(unescape(inst), pin) for inst, pin in connections]

    layers = set(re.findall(r"\b(?:NEW\s+|ROUTED\s+|FIXED\s+|\+\s+LAYER\s+)M(\d+)\b", text))
    groups = {}
    for entry in section(text, "GROUPS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(.*?)(?:\+\s+REGION\s+(\S+))?\s*$", entry, re.S)
        if match:
            groups[match.group(1)] = ([unescape(n) for n in match.group(2).split()], match.group(3))
    regions = {}
    for entry in section(text, "REGIONS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            regions[match.group(1)] = [int(v) / units for v in match.groups()[1:]]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "layers": layers,
            "groups": groups, "regions": regions}


class Check:
    """A miss counts unless signoff/pending lists the key given with it."""

    def __init__(self, pending=()):
        self.failed = 0
        self.passed = 0
        self.pending = set(pending)

    def __call__(self, label, ok, detail="", key=None):
        listed = not ok and key is not None and key in self.pending
        verdict = "ok  " if ok else "PEND" if listed else "FAIL"
        print(f"{verdict} {label}{': ' + detail if detail else ''}{' (listed in pending as ' + key + ')' if listed else ''}")
        if ok:
            self.passed += 1
        elif not listed:
            self.failed += 1


def trace_chains(design):
    """Follow each chain from scan_in[i] through buffers, inverters and SI pins to scan_out[i]."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    masters = {name: entry[0] for name, entry in design["components"].items()}

    def reach(net):
        # SI pins and ports behind a net, through buffers and inverters placed by the flow
        scan_inputs, ports, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    scan_inputs.append(inst)
                elif pin == "A" and masters.get(inst, "").startswith(("BUF", "INV")):
                    stack.append(pin_net.get((inst, "Y")))
        return scan_inputs, ports

    chains = {}
    for index in range(17):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = []
        ended = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            scan_inputs, ports = reach(net)
            if f"scan_out[{index}]" in ports and flops:
                ended = True
                break
            if len(scan_inputs) != 1:
                break
            flops.append(scan_inputs[0])
            net = pin_net.get((scan_inputs[0], "QN"))
        chains[index] = (flops, ended)
    return chains


def clock_of(design, inst, pin_net, drivers):
    net = pin_net.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        ports = [pin for owner, pin in design["nets"][net] if owner == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        net = pin_net.get((driver, "CLK")) or pin_net.get((driver, "A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pins-south", default="flow/pins_south.txt")
    parser.add_argument("--platform-config", default="build/kit/asap7/config.mk")
    parser.add_argument("--flow-config", default="flow/config.mk")
    parser.add_argument("--stitched", action="store_true", help="the chains must be stitched")
    parser.add_argument("--pending", help="signoff/pending, whose starting_utilization row a utilization miss may stand under")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    design = read_def(args.def_file)
    pending = []
    if args.pending:
        pending = [line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip()]
    check = Check(pending)

    # outline and utilization at the floorplan
    x0, y0, x1, y1 = plan["core"]
    width, height = x1 - x0, y1 - y0
    check("die matches the plan", [round(v, 3) for v in design["die"]] == [round(v, 3) for v in plan["die"]],
          f"{design['die']}")
    utilization = (plan["cell_area"] + plan["macro_area"]) / (width * height)
    check("utilization at the floorplan is 58%", abs(utilization - UTILIZATION) <= 0.005, f"{100 * utilization:.2f}%",
          key="starting_utilization")
    check("aspect is 1.6", abs(width / height / ASPECT - 1) <= 0.01, f"{width / height:.3f}")

    # macros: R0 or MY only, inside the core, above the band
    macros = {name: entry for name, entry in design["components"].items() if entry[0] in MACROS}
    check("26 macros placed", len(macros) == 26, f"{len(macros)}")
    wrong = [f"{name} {ORIENTATIONS.get(entry[3], entry[3])}" for name, entry in macros.items() if entry[3] not in ("N", "FN")]
    check("macros R0 or MY", not wrong, ", ".join(wrong[:4]))
    low = [name for name, entry in macros.items() if entry[2] < y0 + plan["south_band"]]
    check("no macro in the south band", not low, ", ".join(low[:4]))

    # keep-out: the south band holds port registers and their buffers only
    band_top = y0 + plan["south_band"]
    members = set()
    region_ok = False
    for name, (insts, region) in design["groups"].items():
        members |= set(insts)
        box = design["regions"].get(region)
        region_ok |= bool(box) and abs(box[3] - band_top) < 0.01 and abs(box[1] - y0) < 0.01
    check("south band fence spans the first 15 um", region_ok)
    intruders = [name for name, entry in design["components"].items()
                 if entry[2] < band_top - 0.01 and name not in members and not entry[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    check("only port registers and buffers in the band", not intruders, f"{len(intruders)} others, such as {intruders[:3]}")

    # pins: sides and the committed south order
    order = [line.strip() for line in Path(args.pins_south).read_text().splitlines() if line.strip()]
    pins = design["pins"]
    south = sorted((entry[1], name) for name, entry in pins.items() if entry[2] <= design["die"][1] + 0.5)
    north = [name for name, entry in pins.items() if entry[2] >= design["die"][3] - 0.5]
    check("south edge carries the committed order", [name for _, name in south] == order,
          f"{len(south)} pins against {len(order)}")
    misplaced = [name for name in north if not NORTH.fullmatch(name)] + \
                [name for name in pins if NORTH.fullmatch(name) and name not in north]
    check("ring, clock, reset and scan pins on the north edge", not misplaced, ", ".join(misplaced[:4]))
    check("every pin on the south or north edge", len(south) + len(north) == len(pins), f"{len(pins)} pins")

    # routing layers: settings and drawn shapes
    settings = Path(args.platform_config).read_text() + Path(args.flow_config).read_text()
    top = re.findall(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*M(\d+)", settings, re.M)
    bottom = re.findall(r"^export\s+MIN_ROUTING_LAYER\s*\??=\s*M(\d+)", settings, re.M)
    check("routing layers M2 to M7 for signals", top and int(top[-1]) == TOP_LAYER and bottom and int(bottom[-1]) == 2,
          f"M{bottom[-1] if bottom else '?'} to M{top[-1] if top else '?'}")
    above = sorted(level for level in design["layers"] if int(level) > TOP_LAYER)
    check("no shape above M7", not above, " ".join(f"M{level}" for level in above))

    # scan: every flop but the synchronizers, 17 chains, balanced, each in one clock domain
    flops = {name for name, entry in design["components"].items() if re.match(r"(SDFH|DFFHQN)", entry[0])}
    plain = [name for name in flops if not design["components"][name][0].startswith("SDFH")]
    unsynced = [name for name in plain if not re.search(r"_sync\.stage[12]", name)]
    check("every flop but the synchronizers is a scan flop", not unsynced, ", ".join(unsynced[:3]))
    if args.stitched:
        chains = trace_chains(design)
        pin_net = {}
        drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net
                if inst != "PIN" and pin in OUTPUT_PINS:
                    drivers[net] = inst
        broken = [index for index, (_, ended) in chains.items() if not ended]
        check("17 chains from scan_in to scan_out", not broken, f"broken: {broken}")
        lengths = [len(chains[index][0]) for index in range(17)]
        core = lengths[:16]
        check("chains 0 to 15 balanced within one flop", max(core) - min(core) <= 1, f"lengths {lengths}")
        stitched = set(flop for flops_in, _ in chains.values() for flop in flops_in)
        check("every scan flop on a chain", stitched == flops - set(plain), f"{len(stitched)} of {len(flops) - len(plain)}")
        domains = defaultdict(set)
        for index, (chain, _) in chains.items():
            for flop in chain:
                domains[index].add(clock_of(design, flop, pin_net, drivers))
        mixed = [index for index in range(17) if domains[index] != ({"clk_ring"} if index == 16 else {"clk_core"})]
        check("chains 0 to 15 on clk_core, chain 16 on clk_ring", not mixed,
              "; ".join(f"{index}: {sorted(map(str, domains[index]))}" for index in mixed[:3]))
        ends = [index for index, (chain, _) in chains.items() if chain and re.search(r"_sync\.stage1", chain[-1])]
        check("no chain ends on a synchronizer's first stage", not ends, f"{ends}")

    print(f"{check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
