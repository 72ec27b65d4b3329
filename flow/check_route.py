#!/usr/bin/env python3
"""Hold the routed design to its targets: no router violation, no open, no negative setup or hold
slack in the flow's own timing, and at most 35% of the logic cells in SLVT, unless signoff/pending
lists the miss under its key."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def last_figure(text, label):
    found = re.findall(rf"^{label} (-?[0-9.]+)$", text, re.M)
    if not found:
        sys.exit(f"check_route: no '{label}' line in the log")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the last stage before fill (ECO)")
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--drc", required=True, help="router report of the final database")
    parser.add_argument("--figures", required=True, help="figures of the routed design")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    log = Path(args.log).read_text()
    final_log = Path(args.final_log).read_text()
    drc = Path(args.drc).read_text()
    routed = Path(args.figures).read_text()
    pending = pending_keys(args.pending)

    wiring = re.findall(r"^wiring faults: (\d+)$", final_log, re.M)
    if not wiring:
        sys.exit("check_route: no wiring fault count in the final log")
    figures = {
        "routed_drc": (drc.count("violation type:"), "router violations"),
        "routed_opens": (int(wiring[-1]), "wiring faults"),
        "routed_setup_wns": (last_figure(log, "worst slack max"), "worst setup slack (ps)"),
        "routed_hold_wns": (last_figure(log, "worst slack min"), "worst hold slack (ps)"),
        "slvt_share": (last_figure(routed, "slvt_share_pct"), "SLVT share of logic cells (%)"),
    }
    failed = 0
    for key, (value, label) in figures.items():
        if key in ("routed_drc", "routed_opens"):
            bad = value > 0
        elif key == "slvt_share":
            bad = value > 35
        else:
            bad = value < 0
        if not bad:
            verdict = "ok  "
        elif key in pending:
            verdict = "open"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"check_route: {verdict} {label}: {value:g}" + (" (listed in pending)" if verdict == "open" else ""))
    if failed:
        sys.exit(f"check_route: {failed} routed target(s) missed and not listed in pending")


if __name__ == "__main__":
    main()
