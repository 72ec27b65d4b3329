#!/usr/bin/env python3
"""Hold the abstract to the committed pin order and sides, and the timing models to the port budgets."""

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

from check_floorplan import NORTH

METALS = [f"M{index}" for index in range(1, 8)]
ABOVE = re.compile(r"M8|M9|V7|V8|V9|Pad")
LOAD_FF = 4.0

# port budgets of the functional mode (ps from the mean clock arrival at the port registers)
BUDGETS = [
    ("s_axis inputs", r"s_axis_t(data|keep)\[\d+\]|s_axis_t(last|valid)", "input", "clk_core", 285),
    ("s_axis_tready", r"s_axis_tready", "output", "clk_core", 285),
    ("m_axis outputs", r"m_axis_t(data|keep)\[\d+\]|m_axis_t(last|valid)", "output", "clk_core", 285),
    ("m_axis_tready", r"m_axis_tready", "input", "clk_core", 285),
    ("escape outputs", r"esc_data\[\d+\]|esc_valid", "output", "clk_core", 355),
    ("esc_ready", r"esc_ready", "input", "clk_core", 355),
    ("ring inputs", r"ring_in_data\[\d+\]|ring_in_valid", "input", "clk_ring", 2250),
    ("ring outputs", r"ring_out_data\[\d+\]|ring_out_valid", "output", "clk_ring", 2250),
    ("scan inputs 0 to 15", r"scan_in\[([0-9]|1[0-5])\]", "input", "clk_core", 285),
    ("scan outputs 0 to 15", r"scan_out\[([0-9]|1[0-5])\]", "output", "clk_core", 285),
    ("scan input 16", r"scan_in\[16\]", "input", "clk_ring", 285),
    ("scan output 16", r"scan_out\[16\]", "output", "clk_ring", 285),
]

# clocks, the asynchronous resets and the test controls, which case analysis holds in this mode
UNTIMED = {"clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_en", "test_mode"}


class Checks:
    """A miss counts unless signoff/pending lists it as "views:" and the item's label with its
    spaces turned to underscores."""

    def __init__(self, pending=()):
        self.failed = 0
        self.pending = set(pending)

    def __call__(self, label, ok, detail=""):
        listed = not ok and "views:" + label.replace(" ", "_") in self.pending
        verdict = "ok  " if ok else "open" if listed else "FAIL"
        print(f"{verdict} {label}{': ' + detail if detail else ''}{' (listed in pending)' if listed else ''}")
        if not ok and not listed:
            self.failed += 1


# LEF

def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) == 2 and pin is not None and lef["pins"].get(words[1]) is pin:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    return lef


def check_lef(lef, order, check):
    check("abstract gives the outline", lef["size"] is not None)
    if lef["size"] is None:
        return
    width, height = lef["size"]
    print(f"     outline {width} x {height} um")
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}

    # pin sides and the committed south order
    south, north, elsewhere = [], [], []
    for name, pin in signals.items():
        boxes = [box for _, box in pin["shapes"]]
        if not boxes:
            elsewhere.append(name)
        elif all(box[1] <= 0.5 for box in boxes):
            south.append(((boxes[0][0] + boxes[0][2]) / 2, name))
        elif all(box[3] >= height - 0.5 for box in boxes):
            north.append(name)
        else:
            elsewhere.append(name)
    south_names = [name for _, name in sorted(south)]
    wrong = [index for index, (found, wanted) in enumerate(zip(south_names, order)) if found != wanted]
    check("south edge carries the committed order", south_names == order,
          f"{len(south_names)} pins against {len(order)}" +
          (f", first difference at place {wrong[0]}: {south_names[wrong[0]]} for {order[wrong[0]]}" if wrong else ""))
    misplaced = [name for name in north if not NORTH.fullmatch(name)]
    check("ring, clock, reset and scan pins on the north edge", not misplaced and not elsewhere,
          ", ".join((misplaced + elsewhere)[:4]))
    layers = sorted({layer for pin in signals.values() for layer, _ in pin["shapes"]})
    single = [name for name, pin in signals.items() if len(pin["shapes"]) != 1]
    check("every signal pin one shape on M1 to M7", not single and set(layers) <= set(METALS),
          f"{len(signals)} pins on {', '.join(layers)}" + (f", {len(single)} with other than one shape" if single else ""))

    # supply pins on vertical M7 straps at an even pitch
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None:
            check(f"{net} pin", False, "missing")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        straps = sorted(pin["shapes"], key=lambda shape: shape[1][0])
        tall = all(box[3] - box[1] >= 0.9 * height for _, box in straps)
        centres = [(box[0] + box[2]) / 2 for _, box in straps]
        gaps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        even = len(set(gaps)) <= 1
        check(f"{net} pin on M7 straps across the block at an even pitch",
              pin["use"] == use and layers == {"M7"} and tall and even and len(straps) > 1,
              f"{len(straps)} straps of {straps[0][1][2] - straps[0][1][0]:.3f} um, pitch "
              f"{', '.join(str(gap) for gap in sorted(set(gaps)))} um, first at x {centres[0]:.3f}" if straps else "none")

    # obstructions
    cover = {layer: any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)
             for layer, boxes in lef["obs"].items()}
    check("obstructions cover M1 to M7 whole", all(cover.get(layer) for layer in METALS),
          ", ".join(layer for layer in METALS if not cover.get(layer)))
    outside = [layer for layer, boxes in lef["obs"].items()
               if any(box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height for box in boxes)]
    check("obstructions within the outline", not outside, ", ".join(outside))
    used = set(lef["obs"]) | {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]}
    above = sorted(layer for layer in used if ABOVE.fullmatch(layer))
    check("nothing above M7", not above, ", ".join(above))


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, at):
    """Statements from at to the closing brace: (name, args, children) for groups, (name, value, None) otherwise."""
    body = []
    while at < len(items) and items[at] != "}":
        name = items[at]
        if items[at + 1] == ":":
            end = items.index(";", at)
            body.append((name, " ".join(items[at + 2:end]).strip('"'), None))
            at = end + 1
            continue
        close = items.index(")", at)
        args = [item.strip('"') for item in items[at + 2:close] if item != ","]
        if items[close + 1] == "{":
            children, at = parse_group(items, close + 2)
            body.append((name, args, children))
            at += 1
        else:
            body.append((name, args, None))
            at = close + 2 if items[close + 1] == ";" else close + 1
    return body, at


def attribute(group, name):
    return next((value for key, value, children in group if key == name and children is None), None)


def groups(group, name):
    return [(args, children) for key, args, children in group if key == name and children is not None]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, templates, name, group):
        template = templates.get(name, {})
        self.variables = template.get("variables", [])
        self.indices = [numbers(attribute_args(group, f"index_{i + 1}") or template.get(f"index_{i + 1}", []))
                        for i in range(len(self.variables))]
        rows = attribute_args(group, "values") or []
        self.values = [numbers([row]) for row in rows]

    def at(self, **point):
        """Linear interpolation, clamped, at the given variables (0 where not given)."""
        if not self.variables:
            return self.values[0][0]
        coords = [point.get(variable, 0.0) for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0] if len(self.values) == 1 else
                               [row[0] for row in self.values], coords[0])
        rows = [interpolate(self.indices[1], row, coords[1]) for row in self.values]
        return interpolate(self.indices[0], rows, coords[0])


def attribute_args(group, name):
    return next((args for key, args, children in group if key == name and children is None), None)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    x = min(max(x, index[0]), index[-1])
    upper = min(max(bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_liberty(path):
    items = tokens(Path(path).read_text())
    body, _ = parse_group(items, 0)
    name, args, library = body[0]
    if name != "library":
        sys.exit(f"check_views: {path} is not a Liberty library")
    templates = {}
    for args_, children in groups(library, "lu_table_template"):
        templates[args_[0]] = {"variables": [attribute(children, f"variable_{i}") for i in (1, 2, 3)
                                             if attribute(children, f"variable_{i}")]}
        for i in (1, 2, 3):
            if attribute_args(children, f"index_{i}"):
                templates[args_[0]][f"index_{i}"] = attribute_args(children, f"index_{i}")
    cells = groups(library, "cell")
    model = {"name": args[0], "cells": [cell_args[0] for cell_args, _ in cells], "pins": {}}
    if not cells:
        return model
    cell = cells[0][1]
    model["area"] = attribute(cell, "area")
    model["leakage"] = attribute(cell, "cell_leakage_power")
    buses = [pin for _, bus in groups(cell, "bus") for pin in groups(bus, "pin")]
    for pin_args, pin in groups(cell, "pin") + buses:
        entry = {"direction": attribute(pin, "direction"), "clock": attribute(pin, "clock") == "true",
                 "capacitance": float(attribute(pin, "capacitance") or 0), "arcs": []}
        for _, timing in groups(pin, "timing"):
            arc = {"related": attribute(timing, "related_pin"), "type": attribute(timing, "timing_type"),
                   "tables": {}}
            for key, table_args, children in timing:
                if children is not None:
                    arc["tables"][key] = Table(templates, table_args[0] if table_args else "scalar", children)
            entry["arcs"].append(arc)
        model["pins"][pin_args[0]] = entry
    return model


def arc_values(pin, clock, kind, tables, **point):
    return [arc["tables"][table].at(**point) for arc in pin["arcs"]
            if arc["related"] == clock and arc["type"] == kind for table in tables if table in arc["tables"]]


def read_clocks(sdc):
    clocks = {}
    text = Path(sdc).read_text()
    for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text):
        clocks[name] = {"period": float(period)}
    for side, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks (\w+)\]", text):
        clocks[name][side] = float(value)
    return clocks


def check_liberty(path, model, clocks, check):
    corner = model["name"].rsplit("_", 1)[-1]
    check(f"{corner}: one cell jtx_slice", model["cells"] == ["jtx_slice"], ", ".join(model["cells"]))
    if model["cells"] != ["jtx_slice"]:
        return
    check(f"{corner}: area and leakage", bool(model["area"]) and bool(model["leakage"]),
          f"{model['area']} um2, {float(model['leakage'] or 0) / 1e9:.3f} mW")

    # insertion delay of each clock at an ideal edge on its pin, earliest and latest register
    insertion = {}
    for clock, limits in clocks.items():
        pin = model["pins"].get(clock, {})
        early = arc_values(pin, None, "min_clock_tree_path", ["cell_rise"]) if pin else []
        late = arc_values(pin, None, "max_clock_tree_path", ["cell_rise"]) if pin else []
        period = arc_values(pin, clock, "minimum_period", ["rise_constraint"]) if pin else []
        ok = pin.get("clock") and early and late
        if ok:
            insertion[clock] = (min(early), max(late))
        check(f"{corner}: {clock} insertion delay", bool(ok),
              f"{min(early):.1f} to {max(late):.1f} ps" if ok else "no clock tree paths")
        if period:
            check(f"{corner}: {clock} minimum period within {limits['period']:g} ps", max(period) <= limits["period"],
                  f"{max(period):.1f} ps")

    # every port is budgeted or named as untimed
    budgeted = {}
    for name in model["pins"]:
        matches = [entry for entry in BUDGETS if re.fullmatch(entry[1], name)]
        if matches:
            budgeted[name] = matches[0]
    stray = sorted(set(model["pins"]) - set(budgeted) - UNTIMED)
    check(f"{corner}: every port has a budget or is a clock, reset or test control", not stray, ", ".join(stray[:4]))

    # each budget group: the worst port against the period, from the insertion that makes it hardest
    for label, _, direction, clock, budget in BUDGETS:
        ports = [name for name, entry in budgeted.items() if entry[0] == label]
        if not ports or clock not in insertion:
            check(f"{corner}: {label}", False, "no ports" if not ports else f"no insertion delay of {clock}")
            continue
        early, late = insertion[clock]
        limit = clocks[clock]["period"] - clocks[clock]["setup"]
        hold = clocks[clock]["hold"]
        worst_setup, worst_hold, missing = None, None, []
        for name in ports:
            pin = model["pins"][name]
            if pin["direction"] != direction:
                missing.append(f"{name} is {pin['direction']}")
                continue
            if direction == "input":
                setup = arc_values(pin, clock, "setup_rising", ["rise_constraint", "fall_constraint"])
                holds = arc_values(pin, clock, "hold_rising", ["rise_constraint", "fall_constraint"])
                if not setup or not holds:
                    missing.append(name)
                    continue
                late_sum = budget + max(setup) + late
                early_margin = early - max(holds) - hold
                setup_text = f"{name} {budget} + setup {max(setup):.1f} + insertion {late:.1f} = {late_sum:.1f}"
                hold_text = f"{name} insertion {early:.1f} - hold {max(holds):.1f} - {hold:g} = {early_margin:.1f}"
            else:
                load = {"total_output_net_capacitance": pin["capacitance"] + LOAD_FF}
                delays = arc_values(pin, clock, "rising_edge", ["cell_rise", "cell_fall"], **load)
                if not delays:
                    missing.append(name)
                    continue
                late_sum = max(delays) - early + budget
                early_margin = min(delays) - late - hold
                setup_text = f"{name} clock to output {max(delays):.1f} - insertion {early:.1f} + {budget} = {late_sum:.1f}"
                hold_text = f"{name} clock to output {min(delays):.1f} - insertion {late:.1f} - {hold:g} = {early_margin:.1f}"
            if worst_setup is None or late_sum > worst_setup[0]:
                worst_setup = (late_sum, setup_text)
            if worst_hold is None or early_margin < worst_hold[0]:
                worst_hold = (early_margin, hold_text)
        check(f"{corner}: {label} have their arcs on {clock}", not missing, ", ".join(missing[:4]))
        if worst_setup:
            check(f"{corner}: {label} within the {clock} period", worst_setup[0] <= limit,
                  f"{worst_setup[1]} against {limit:g} ps")
            check(f"{corner}: {label} hold", worst_hold[0] >= 0, f"{worst_hold[1]} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--pins-south", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints, for the periods and uncertainties")
    parser.add_argument("--pending", help="signoff/pending, whose views: rows a miss may stand under")
    args = parser.parse_args()

    pending = []
    if args.pending:
        pending = [line.split()[0] for line in Path(args.pending).read_text().splitlines()
                   if line.strip() and not line.startswith("#")]
    check = Checks(pending)
    order = [line.strip() for line in Path(args.pins_south).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    lef = read_lef(args.lef)
    print(f"abstract {args.lef}")
    check_lef(lef, order, check)

    clocks = read_clocks(args.sdc)
    if set(clocks) != {"clk_core", "clk_ring"} or not all({"period", "setup", "hold"} <= set(c) for c in clocks.values()):
        sys.exit(f"check_views: periods and uncertainties of clk_core and clk_ring not found in {args.sdc}")
    signals = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for path in args.liberty:
        print(f"timing model {path}")
        model = read_liberty(path)
        check(f"{model['name']}: ports equal the abstract's signal pins", set(model["pins"]) == signals,
              f"{len(model['pins'])} ports, {len(signals)} pins")
        check_liberty(path, model, clocks, check)

    if not args.liberty:
        check("timing models given", False)
    if check.failed:
        print(f"view check FAIL: {check.failed} failed")
        sys.exit(1)
    print("view check PASS")


if __name__ == "__main__":
    main()
