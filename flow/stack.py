#!/usr/bin/env python3
"""Build the seven-layer ASAP7 platform: the installed kit without M8, M9 and the vias above M7."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

TOP_METAL = 7
REMOVED = {"M8", "M9", "V7", "V8", "V9", "Pad"}

# files rewritten for the stack; everything else is linked from the kit
REWRITTEN = {
    "lef/asap7_tech_1x_201209.lef",
    "openRoad/make_tracks.tcl",
    "fastroute.tcl",
    "setRC.tcl",
    "rcx_patterns.rules",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "config.mk",
}


def strip_tech_lef(text):
    """Drop every LAYER, VIA and VIARULE block that names a removed layer."""
    out = []
    block = None
    for line in text.splitlines(keepends=True):
        if block is None:
            start = re.match(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if start and not line.rstrip().endswith(";"):
                block = {"kind": start.group(1), "name": start.group(2), "lines": [line]}
                continue
            out.append(line)
            continue
        block["lines"].append(line)
        if re.match(r"^\s*END\s+" + re.escape(block["name"]) + r"\s*$", line):
            body = "".join(block["lines"])
            named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if block["kind"] == "LAYER":
                named.add(block["name"])
            if not named & REMOVED:
                out.append(body)
            block = None
    if block is not None:
        sys.exit(f"stack: unterminated block {block['name']} in technology LEF")
    return "".join(out)


def strip_tracks(text):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in REMOVED:
            continue
        kept.append(line)
    return "".join(kept)


def strip_rc(text):
    kept = []
    for line in text.splitlines(keepends=True):
        named = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if named and named.group(1) in REMOVED:
            continue
        kept.append(line)
    return "".join(kept)


def strip_fastroute(text):
    # the kit's file takes its layers from MIN/MAX_ROUTING_LAYER; pin them to the stack
    text = text.replace("$::env(MAX_ROUTING_LAYER)", f"M{TOP_METAL}")
    if re.search(r"M[89]\b", text):
        sys.exit("stack: fastroute settings name a removed layer")
    return text


def rcx_header(line):
    match = re.match(r"^Metal (\d+) (OVERUNDER|RESOVER|DIAGUNDER|OVER|UNDER)(.*)$", line.rstrip())
    if not match:
        return None
    metal = int(match.group(1))
    rest = [int(word) for word in re.findall(r"\d+", match.group(3))]
    return metal, match.group(2), rest


def strip_rcx(text):
    """Rewrite the extraction rules for M1 to M7 alone.

    Sections are cut at each 'Metal N ...' line. A section survives when its
    own metal and every metal it is measured against are in the stack. The top
    metal keeps no UNDER or DIAGUNDER table and no OVERUNDER section, as the
    top layer of any kit's rules does.
    """
    lines = text.splitlines()
    head = []
    sections = []
    tail = []
    current = None
    for line in lines:
        if line.startswith("END DensityModel"):
            tail.append(line)
            current = None
            continue
        if line.startswith("Metal "):
            current = [line]
            sections.append(current)
        elif current is None:
            head.append(line)
        else:
            current.append(line)

    out = []
    for line in head:
        if line.startswith("LayerCount"):
            line = f"LayerCount {TOP_METAL}"
        out.append(line)

    for section in sections:
        metal, kind, rest = rcx_header(section[0])
        if metal > TOP_METAL or any(level > TOP_METAL for level in rest):
            continue
        if metal == TOP_METAL and not rest and kind in ("UNDER", "DIAGUNDER"):
            out += [section[0], "WIDTH Table 0 entries: ", ""]
            continue
        if metal == TOP_METAL and kind == "OVERUNDER":
            continue
        out += section
    out += tail
    return "\n".join(out) + "\n"


def strip_lyt(text, tech_lef):
    def keep_mapping(match):
        entries = match.group(1).split(";")
        kept = [entry for entry in entries
                if entry.strip("'").split(" ")[0].split(".")[0] not in REMOVED]
        return "layer_map(" + ";".join(kept) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", keep_mapping, text)
    kept = []
    for line in text.splitlines(keepends=True):
        connection = re.search(r"<connection>([^<]*)</connection>", line)
        if connection and set(connection.group(1).split(",")) & REMOVED:
            continue
        symbol = re.search(r"<symbols>(\w+)=", line)
        if symbol and symbol.group(1) in REMOVED:
            continue
        kept.append(line)
    text = "".join(kept)
    return re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)


def strip_lyp(text):
    """Drop the display entries of removed layers (GDS layers 75 to 95)."""
    removed_numbers = {"75", "80", "85", "90", "95"}

    def keep(match):
        source = re.search(r"<source>(\d+)/", match.group(0))
        return "" if source and source.group(1) in removed_numbers else match.group(0)

    return re.sub(r"\n <properties>.*?</properties>", keep, text, flags=re.S)


def strip_config(text):
    # routing stays on the stack whatever a design asks
    text = re.sub(r"^export MAX_ROUTING_LAYER\s*\?=.*$", f"export MAX_ROUTING_LAYER        = M{TOP_METAL}", text, flags=re.M)
    return text


def link_tree(kit, out):
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit).as_posix()
        if source.is_dir() or relative in REWRITTEN:
            continue
        target = out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.is_symlink() or target.exists():
            target.unlink()
        os.symlink(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/kit/asap7")
    args = parser.parse_args()

    kit = Path(args.kit).resolve()
    out = Path(args.out).absolute()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    link_tree(kit, out)

    def rewrite(relative, transform, *extra):
        text = (kit / relative).read_text()
        target = out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(transform(text, *extra))

    tech_lef = out / "lef/asap7_tech_1x_201209.lef"
    rewrite("lef/asap7_tech_1x_201209.lef", strip_tech_lef)
    rewrite("openRoad/make_tracks.tcl", strip_tracks)
    rewrite("fastroute.tcl", strip_fastroute)
    rewrite("setRC.tcl", strip_rc)
    rewrite("rcx_patterns.rules", strip_rcx)
    rewrite("KLayout/asap7.lyt", strip_lyt, str(tech_lef))
    rewrite("KLayout/asap7.lyp", strip_lyp)
    rewrite("config.mk", strip_config)
    print(f"stack: seven-layer platform in {out}")


if __name__ == "__main__":
    main()
