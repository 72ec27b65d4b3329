#!/usr/bin/env python3
"""Hold the built platform views to the seven-layer stack."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
STACK = [f"M{level}" for level in range(1, 8)]


def lef_layers(text):
    """Layer blocks of a technology LEF, in order: name -> (type, block text)."""
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1[ \t]*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
        layers[match.group(1)] = (kind.group(1) if kind else "", match.group(0))
    return layers


def rule_values(block, keyword):
    # first value of each plain statement (LEF58 strings and tables left aside)
    return re.findall(rf"^\s*{keyword}\s+([\d.]+(?:\s+[\d.]+)?)\s*;", block, re.M)


def above_stack(kit_layers):
    names = list(kit_layers)
    top = names.index(STACK[-1])
    return {name for name in names[top + 1:] if kit_layers[name][0] in ("ROUTING", "CUT")}


def word_pattern(names):
    return re.compile(r"(?<![\w.])(" + "|".join(sorted(names)) + r")(?![\w])")


class Check:
    def __init__(self):
        self.faults = []

    def fail(self, where, text):
        self.faults.append(f"{where}: {text}")


def check_tech(check, tech, kit_tech, removed):
    text = tech.read_text()
    kit_layers = lef_layers(kit_tech.read_text())
    layers = lef_layers(text)

    for name in layers:
        if name in removed:
            check.fail(tech.name, f"layer {name} lies above M7")
    routing = [name for name, (kind, _) in layers.items() if kind == "ROUTING"]
    if routing != STACK:
        check.fail(tech.name, f"routing layers are {' '.join(routing)}, not M1 to M7")

    for name in STACK:
        if name not in layers:
            check.fail(tech.name, f"{name} is missing")
            continue
        block = layers[name][1]
        stock = kit_layers[name][1]
        for keyword in ("PITCH", "WIDTH", "SPACING", "MINWIDTH", "AREA"):
            if rule_values(block, keyword) != rule_values(stock, keyword):
                check.fail(tech.name, f"{name} {keyword} {rule_values(block, keyword)} differs from the kit's {rule_values(stock, keyword)}")
        if block != stock:
            check.fail(tech.name, f"{name} block differs from the kit's")
    for name in layers:
        if name not in removed and name in kit_layers and layers[name][1] != kit_layers[name][1]:
            if name not in STACK:
                check.fail(tech.name, f"{name} block differs from the kit's")

    pattern = word_pattern(removed)
    for match in re.finditer(r"^(VIA|VIARULE)\s+(\S+).*?^END\s+\2[ \t]*$", text, re.M | re.S):
        named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M))
        if named & removed:
            check.fail(tech.name, f"{match.group(1)} {match.group(2)} reaches {' '.join(sorted(named & removed))}")
    leftover = {m.group(1) for m in pattern.finditer(re.sub(r"#.*", "", text))}
    if leftover:
        check.fail(tech.name, f"still names {' '.join(sorted(leftover))}")


def check_words(check, path, removed, skip_comments=True):
    if not path.exists():
        check.fail(path.name, "missing")
        return
    text = path.read_text()
    if skip_comments:
        text = "\n".join(line.split("#")[0] for line in text.splitlines())
    found = {m.group(1) for m in word_pattern(removed).finditer(text)}
    if found:
        check.fail(path.name, f"names {' '.join(sorted(found))}")


def check_tracks(check, path, removed):
    layers = re.findall(r"^\s*make_tracks\s+(\S+)", path.read_text(), re.M)
    for name in sorted(set(layers) - set(STACK)):
        check.fail(path.name, f"tracks on {name}")
    for name in STACK:
        if name not in layers:
            check.fail(path.name, f"no tracks on {name}")
    kit = re.findall(r"^\s*make_tracks\s+(M[1-7])\s+(.*)$", (KIT / "openRoad/make_tracks.tcl").read_text(), re.M)
    built = re.findall(r"^\s*make_tracks\s+(M[1-7])\s+(.*)$", path.read_text(), re.M)
    if kit != built:
        check.fail(path.name, "M1 to M7 tracks differ from the kit's")


def check_rcx(check, path):
    text = path.read_text()
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count.group(1)) != len(STACK):
        check.fail(path.name, f"LayerCount is {count.group(1) if count else 'missing'}, not {len(STACK)}")
    for line in re.findall(r"^Metal .*$", text, re.M):
        levels = [int(word) for word in re.findall(r"\d+", line)]
        if any(level > len(STACK) for level in levels):
            check.fail(path.name, f"section '{line.strip()}' reaches above M7")
            break


def check_lyt(check, path, tech, removed):
    text = path.read_text()
    mapping = re.search(r"<lefdef>.*?layer_map\(([^)]*)\)", text, re.S)
    names = {entry.strip("'").split(" ")[0].split(".")[0] for entry in mapping.group(1).split(";")} if mapping else set()
    if names & removed:
        check.fail(path.name, f"layer map holds {' '.join(sorted(names & removed))}")
    for connection in re.findall(r"<connection>([^<]*)</connection>", text):
        if set(connection.split(",")) & removed:
            check.fail(path.name, f"connection {connection}")
    lef = re.search(r"<lef-files>([^<]*)</lef-files>", text)
    if not lef or Path(lef.group(1)).resolve() != tech.resolve():
        check.fail(path.name, "does not read the seven-layer technology LEF")


def check_config(check, path):
    text = path.read_text()
    for name in ("MAX_ROUTING_LAYER",):
        value = re.search(rf"^export {name}\s*\??=\s*(\S+)", text, re.M)
        if not value or value.group(1) not in STACK:
            check.fail(path.name, f"{name} is {value.group(1) if value else 'unset'}")
    if not re.search(r"^export TECH_LEF\s*=\s*\$\(PLATFORM_DIR\)/lef/", text, re.M):
        check.fail(path.name, "TECH_LEF is not the platform's own")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default="build/kit/asap7")
    parser.add_argument("--tech", help="technology LEF to check in place of the platform's")
    parser.add_argument("--extra", nargs="*", default=[], help="further files that must name no layer above M7")
    args = parser.parse_args()

    platform = Path(args.platform)
    kit_tech = KIT / "lef/asap7_tech_1x_201209.lef"
    removed = above_stack(lef_layers(kit_tech.read_text()))
    tech = Path(args.tech) if args.tech else platform / "lef/asap7_tech_1x_201209.lef"

    check = Check()
    check_tech(check, tech, kit_tech, removed)
    check_tracks(check, platform / "openRoad/make_tracks.tcl", removed)
    check_words(check, platform / "fastroute.tcl", removed)
    check_words(check, platform / "setRC.tcl", removed)
    check_rcx(check, platform / "rcx_patterns.rules")
    check_lyt(check, platform / "KLayout/asap7.lyt", platform / "lef/asap7_tech_1x_201209.lef", removed)
    check_config(check, platform / "config.mk")
    for grid in sorted((platform / "openRoad/pdn").glob("*.tcl")):
        check_words(check, grid, removed)
    for lef in sorted((platform / "lef").glob("*.lef")):
        if lef.name != tech.name:
            check_words(check, lef, removed)
    for extra in args.extra:
        check_words(check, Path(extra), removed)

    for fault in check.faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if check.faults else "PASS"
    print(f"stack check {verdict}: {tech}, {len(check.faults)} faults, layers above M7 in the kit: {' '.join(sorted(removed))}")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
