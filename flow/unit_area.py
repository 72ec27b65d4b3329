#!/usr/bin/env python3
"""Cells and area of jtx_slice by unit, from a netlist whose cell names carry their unit."""

import argparse
from collections import defaultdict

from netlist_cells import TOP, UNITS, Netlist, cell_class, nearest_sink, read_liberty, unit_of

CLASSES = ["AO32", "AO33x/OA33x", "AO22x/OA22x", "xor/adder", "buffer/inverter", "clock gate", "other"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_liberty(args.liberty))

    # cells named by the top alone go to the unit of the nearest register that they load
    nearest = nearest_sink(netlist, lambda instance: unit_of(instance.name))
    rows = defaultdict(lambda: defaultdict(float))
    moved = defaultdict(float)
    for instance in netlist.instances.values():
        unit = unit_of(instance.name)
        kind = cell_class(instance.cell)
        if unit == TOP and kind not in ("flop", "macro") and instance.name.startswith("_"):
            unit = nearest.get(instance.name, TOP)
            if unit == "port":
                unit = TOP
            if unit != TOP:
                moved[unit] += instance.cell.area
        row = rows[unit]
        area = instance.cell.area
        row["cells"] += 1
        row["area"] += area
        if kind == "macro":
            row["macros"] += 1
            row["macro area"] += area
        elif kind == "flop":
            row["flops"] += 1
            row["flop area"] += area
            row["enable"] += "$_DFFE" in instance.name or "$_SDFFE" in instance.name
        else:
            row[kind] += area

    columns = ["cells", "area", "macro area", "logic area", "flops", "flop area", "enable"] + CLASSES
    lines = [f"netlist {args.netlist}", "", f"{'unit':<24} " + " ".join(f"{column:>15}" for column in columns)]
    total = defaultdict(float)
    for unit in UNITS + [TOP]:
        row = rows.get(unit)
        if not row:
            continue
        row["logic area"] = row["area"] - row["macro area"]
        for column in columns:
            total[column] += row[column]
        lines.append(format_row(unit, row, columns))
    lines.append(format_row("total", total, columns))
    lines.append("")
    for unit, area in sorted(moved.items()):
        lines.append(f"{unit}: {area:.1f} um2 of top-level cells by the registers that they load")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


def format_row(unit, row, columns):
    cells = [f"{row[column]:>15.0f}" if column in ("cells", "flops", "enable") else f"{row[column]:>15.1f}"
             for column in columns]
    return f"{unit:<24} " + " ".join(cells)


if __name__ == "__main__":
    main()
