#!/usr/bin/env python3
"""SLVT cells must stay at or under 28% of the standard cells (SoC leakage budget)."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SHARE = 0.28
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\b")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?(\S+)")
# spare cells are counted apart, so that the share is the design's own
SPARE = re.compile(r"^spare_")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    flavours = Counter()
    spares = Counter()
    for line in path.open():
        if path.suffix == ".def":
            match = COMPONENT.match(line)
            if not match:
                continue
            name, cell, flavour = match.groups()
        else:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, flavour, name = match.groups()
        if PHYSICAL_ONLY.match(cell):
            continue
        if SPARE.match(name):
            spares[flavour] += 1
        else:
            flavours[flavour] += 1
    return flavours, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="final netlist (.v) or DEF")
    arguments = parser.parse_args()

    flavours, spares = count(arguments.design)
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"FAIL vt: no standard cells found in {arguments.design}")
    share = flavours["SL"] / total
    mix = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "R", "SL", "SRAM") if flavours[flavour])
    verdict = "PASS" if share <= SLVT_SHARE else "FAIL"
    print(f"{verdict} vt: SLVT {100 * share:.1f}% of {total} cells (limit {100 * SLVT_SHARE:.0f}%); {mix}")
    spare_total = sum(spares.values())
    if spare_total:
        spare_mix = ", ".join(f"{flavour} {spares[flavour]}" for flavour in ("L", "R", "SL") if spares[flavour])
        print(f"note vt: {spare_total} spare cells ({spare_mix}) left out; with them SLVT is "
              f"{100 * (flavours['SL'] + spares['SL']) / (total + spare_total):.1f}% of {total + spare_total}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
