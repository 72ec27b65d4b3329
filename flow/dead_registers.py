#!/usr/bin/env python3
"""Registers of a flat netlist that reach no output port, no macro pin and no live register."""

import argparse
from collections import defaultdict

from netlist_cells import (TOP, UNITS, Netlist, group_of, is_macro, is_register, nearest_sink,
                           read_liberty, unit_of)


def live_cells(netlist):
    live = set()
    frontier = [instance for instance in netlist.instances.values() if is_macro(instance)]
    frontier += [netlist.driver[port][0] for port in netlist.outputs if port in netlist.driver]
    live.update(instance.name for instance in frontier)
    while frontier:
        following = []
        for instance in frontier:
            for source in netlist.fanin(instance):
                if source.name not in live:
                    live.add(source.name)
                    following.append(source)
        frontier = following
    return live


def constant_registers(netlist, record):
    """Registers of the netlist that the other synthesis found constant and removed."""
    constant = set()
    with open(record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6 and fields[1] == "removed" and fields[5].startswith("constant"):
                constant.add(fields[0])
    groups = defaultdict(lambda: [0, 0.0])
    for instance in netlist.instances.values():
        if is_register(instance) and instance.name.split("$")[0] in constant:
            groups[group_of(instance.name)][0] += 1
            groups[group_of(instance.name)][1] += instance.cell.area
    lines = ["", f"constant registers by {record}: {sum(bits for bits, _ in groups.values())} bits, "
             f"{sum(area for _, area in groups.values()):.1f} um2 of flops",
             f"{'register group':<56} {'unit':<24} {'bits':>5} {'flop um2':>9}"]
    for group, (bits, area) in sorted(groups.items(), key=lambda item: -item[1][1]):
        lines.append(f"{group:<56} {unit_of(group):<24} {bits:>5} {area:>9.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="dead register names, one a line")
    parser.add_argument("--constant-record", help="register record of a synthesis that drops constant registers")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_liberty(args.liberty))
    live = live_cells(netlist)

    # logic that is not live loads dead registers only, so it goes with the nearest one
    nearest = nearest_sink(netlist, lambda instance: instance.name)
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    dead_names = []
    for instance in netlist.instances.values():
        if instance.name in live:
            continue
        if is_register(instance):
            dead_names.append(instance.name)
            entry = groups[group_of(instance.name)]
            entry[0] += 1
            entry[1] += instance.cell.area
        elif instance.name in nearest:
            groups[group_of(nearest[instance.name])][2] += instance.cell.area
        else:
            groups["(loads nothing)"][2] += instance.cell.area

    units = defaultdict(lambda: [0, 0.0, 0.0])
    for group, (bits, flop_area, logic_area) in groups.items():
        unit = units[unit_of(group)] if group != "(loads nothing)" else units[TOP]
        unit[0] += bits
        unit[1] += flop_area
        unit[2] += logic_area

    registers = sum(1 for instance in netlist.instances.values() if is_register(instance))
    lines = [f"netlist {args.netlist}: {len(netlist.instances)} cells, {registers} registers",
             f"dead registers {len(dead_names)}, "
             f"{sum(entry[1] for entry in groups.values()):.1f} um2 of flops and "
             f"{sum(entry[2] for entry in groups.values()):.1f} um2 of logic before them", "",
             f"{'unit':<24} {'bits':>7} {'flop um2':>9} {'logic um2':>9}"]
    for unit in UNITS + [TOP]:
        if unit in units:
            bits, flop_area, logic_area = units[unit]
            lines.append(f"{unit:<24} {bits:>7} {flop_area:>9.1f} {logic_area:>9.1f}")
    lines += ["", f"{'register group':<56} {'unit':<24} {'bits':>5} {'flop um2':>9} {'logic um2':>9}"]
    for group, (bits, flop_area, logic_area) in sorted(groups.items(), key=lambda item: -item[1][1] - item[1][2]):
        unit = unit_of(group) if group != "(loads nothing)" else TOP
        lines.append(f"{group:<56} {unit:<24} {bits:>5} {flop_area:>9.1f} {logic_area:>9.1f}")
    if args.constant_record:
        lines += constant_registers(netlist, args.constant_record)
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print("\n".join(lines[:40]))
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(sorted(dead_names)) + "\n")


if __name__ == "__main__":
    main()
