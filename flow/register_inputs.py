#!/usr/bin/env python3
"""Area of a flat netlist by register group: the flops, the logic that loads them, their hold
multiplexers and clock gates, and the AND-OR select cells among that logic."""

import argparse
from collections import defaultdict

from netlist_cells import (TOP, UNITS, Netlist, cell_class, group_of, is_macro, is_register,
                           nearest_sink, read_liberty, unit_of)

AND_OR = ("AO32", "AO33x/OA33x", "AO22x/OA22x")
COLUMNS = ["flops", "flop area", "logic area", "total area", "gated", "enable", "hold", "hold area",
           "feedback", "and-or area", "tied area"]


def input_nets(instance):
    return [net for pin, nets in instance.pins.items() if pin in instance.cell.inputs for net in nets]


def only_load(netlist, instance):
    loads = list(netlist.fanout(instance))
    return loads[0][0] if len(loads) == 1 else None


def hold_mux(netlist, flop):
    """The cell before D, or one cell further, that takes the register's own output as QN or
    through an inverter; its area counts where it and that inverter serve this register alone."""
    output = flop.pins["QN"][0]
    inverters = [load for load, _ in netlist.loads.get(output, []) if load.cell.name.startswith("INV")]
    own = {output} | {inverter.pins["Y"][0] for inverter in inverters}
    if flop.pins["D"][0] not in netlist.driver:
        return None, 0.0
    first = netlist.driver[flop.pins["D"][0]][0]
    for mux in [first] + list(netlist.fanin(first)):
        if not own.intersection(input_nets(mux)):
            continue
        area = mux.cell.area if only_load(netlist, mux) in (flop, first) else 0.0
        for inverter in inverters:
            if inverter.pins["Y"][0] in input_nets(mux) and only_load(netlist, inverter) is mux:
                area += inverter.cell.area
        return mux, area
    return None, 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=40)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_liberty(args.liberty))
    groups = defaultdict(lambda: defaultdict(float))

    # registers behind the design's clock gates
    gated = set()
    gates = defaultdict(lambda: [0, 0])
    for gate in netlist.instances.values():
        if cell_class(gate.cell) == "clock gate":
            loads = [load for load, _ in netlist.loads.get(gate.pins["GCLK"][0], [])]
            gated.update(load.name for load in loads if is_register(load))
            gates[unit_of(gate.name)][0] += 1
            gates[unit_of(gate.name)][1] += sum(1 for load in loads if is_macro(load))

    # flops, enable cells and hold multiplexers
    for flop in netlist.instances.values():
        if not is_register(flop):
            continue
        mux, area = hold_mux(netlist, flop)
        enable = "$_DFFE" in flop.name or "$_SDFFE" in flop.name
        row = groups[group_of(flop.name)]
        row["flops"] += 1
        row["flop area"] += flop.cell.area
        row["gated"] += flop.name in gated
        row["enable"] += enable
        if mux and enable:
            row["hold"] += 1
            row["hold area"] += area
        elif mux:
            row["feedback"] += 1

    # logic by the nearest register, macro or port that it loads
    nearest = nearest_sink(netlist, lambda instance: group_of(instance.name))
    for instance in netlist.instances.values():
        kind = cell_class(instance.cell)
        if kind in ("flop", "macro"):
            continue
        row = groups[nearest.get(instance.name, "(loads nothing)")]
        row["logic area"] += instance.cell.area
        if kind in AND_OR:
            row["and-or area"] += instance.cell.area
            nets = input_nets(instance)
            if len(set(nets)) < len(nets):
                row["tied area"] += instance.cell.area
    for row in groups.values():
        row["total area"] = row["flop area"] + row["logic area"]

    units = defaultdict(lambda: defaultdict(float))
    for group, row in groups.items():
        for column in COLUMNS:
            units[unit_of(group)][column] += row[column]
            units["total"][column] += row[column]

    header = " ".join(f"{column:>11}" for column in COLUMNS)
    lines = [f"netlist {args.netlist}: {len(netlist.instances)} cells, logic counted with the nearest "
             "register, macro or port that it loads",
             "gated: behind a clock gate of the design; enable: an enable cell of synthesis; hold: an enable "
             "cell whose D comes through a cell that takes its own output; feedback: such a cell before a register "
             "without enable (counters, state); tied: AND-OR cells with two inputs on one net", "",
             f"{'unit':<24} {header} {'gates':>6} {'macros':>6}"]
    for unit in UNITS + [TOP, "total"]:
        if unit in units:
            gate_count, macro_count = gates[unit] if unit != "total" else map(sum, zip(*gates.values()))
            lines.append(f"{unit:<24} {format_row(units[unit])} {gate_count:>6} {macro_count:>6}")
    for title, column in (("register groups by area", "total area"),
                          ("register groups by hold multiplexer area", "hold area"),
                          ("register groups by AND-OR select area", "and-or area")):
        lines += ["", title, f"{'group':<56} {'unit':<24} {header}"]
        for group, row in sorted(groups.items(), key=lambda item: -item[1][column])[:args.groups]:
            lines.append(f"{group:<56} {unit_of(group):<24} {format_row(row)}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


def format_row(row):
    return " ".join(f"{row[column]:>11.1f}" if "area" in column else f"{row[column]:>11.0f}"
                    for column in COLUMNS)


if __name__ == "__main__":
    main()
