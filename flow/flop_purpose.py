#!/usr/bin/env python3
"""Sort the flops of the flat synthesized netlist into register groups and purposes."""
import argparse
import collections
import re
import sys

PURPOSES = ("pipe", "buffer", "state")

UNITS = (
    ("u_tokenize.classify.", "classifier"),
    ("u_tokenize.unescape.", "tokenizer.unescape"),
    ("u_tokenize.token_scan.", "tokenizer.token_scan"),
    ("u_tokenize.item_select.", "tokenizer.item_select"),
    ("u_tokenize.item_check.", "tokenizer.item_check"),
    ("u_dispatch.", "dispatcher"),
    ("match[].", "key matchers"),
    ("convert[].", "number converters"),
    ("u_join.", "join"),
    ("u_assemble.u_writer.", "assembler.writer"),
    ("u_assemble.", "assembler"),
    ("u_rob.", "reorder buffer"),
    ("u_drain.", "drain"),
    ("u_escape.", "escape queue"),
    ("u_ring", "ring nodes"),
    ("u_config.", "configuration"),
)


def group_of(line):
    name = line.strip().lstrip("\\")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of(group):
    for prefix, unit in UNITS:
        if group.startswith(prefix):
            return unit
    return "ports"


def read_table(path):
    rules = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        pattern, purpose, note = (line.rstrip("\n").split("\t") + [""])[:3]
        if purpose not in PURPOSES:
            sys.exit(f"{path}: unknown purpose {purpose!r} for {pattern}")
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        rules.append((regex, pattern, purpose, note))
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", help="one flop instance name a line")
    parser.add_argument("table", help="group pattern, purpose and note, tab separated")
    parser.add_argument("--groups", help="write the classified groups here")
    args = parser.parse_args()

    bits = collections.Counter(group_of(line) for line in open(args.flops) if line.strip())
    rules = read_table(args.table)

    rows = []
    unmatched = []
    used = set()
    for group in sorted(bits):
        rule = next((rule for rule in rules if rule[0].match(group)), None)
        if rule is None:
            unmatched.append(group)
            continue
        used.add(rule[1])
        rows.append((unit_of(group), group, bits[group], rule[2], rule[3]))
    if unmatched:
        sys.exit("no rule for: " + ", ".join(unmatched))
    unused = [rule[1] for rule in rules if rule[1] not in used]
    if unused:
        sys.exit("rules that match nothing: " + ", ".join(unused))

    if args.groups:
        with open(args.groups, "w") as out:
            out.write("unit\tgroup\tbits\tpurpose\tnote\n")
            for row in rows:
                out.write("\t".join(str(field) for field in row) + "\n")

    table = collections.defaultdict(collections.Counter)
    for unit, _, count, purpose, _ in rows:
        table[unit][purpose] += count
    total = collections.Counter()
    print(f"{'unit':24}" + "".join(f"{purpose:>9}" for purpose in PURPOSES) + f"{'total':>9}")
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        total.update(table[unit])
        print(f"{unit:24}" + "".join(f"{table[unit][purpose]:9}" for purpose in PURPOSES)
              + f"{sum(table[unit].values()):9}")
    print(f"{'total':24}" + "".join(f"{total[purpose]:9}" for purpose in PURPOSES) + f"{sum(total.values()):9}")
    print(f"{'share':24}" + "".join(f"{100 * total[purpose] / sum(total.values()):8.1f}%" for purpose in PURPOSES))


if __name__ == "__main__":
    main()
