#!/usr/bin/env python3
"""Power and area by cell group, from a sign-off run's per-instance power table.

Reads power/instances.tsv and report.json of a sign-off run, and the cells'
sizes from the LEF files given. Groups cells by instance name:

    lockup      scan_lockup_*          scan lockup latches
    clock_tree  clkbuf_*, clk_trunk_*  clock-tree buffers and the trunk
    hold        hold<N>                hold buffers from timing repair
    spare       spare_*                spare cells
    physical    FILLER*, TAP*, PHY_EDGE*   fill, taps and row ends (no logic)
    macro       cells without a LEF size here that the report counts as macros
    other       the rest of the logic

Cell count and cell area count every group but 'physical' and 'macro', as the
sign-off run's placed_cells and cell_area_um2 do; the script fails where its
sums differ from those figures by more than a rounding step, and where a cell
has no size in the LEF files.

    power_accounting.py --run build/signoff/NAME --lef A.lef [--lef B.lef ...] [--json OUT]
"""

import argparse
import gzip
import json
import re
import sys
from collections import OrderedDict

GROUPS = [
    ("lockup", re.compile(r"^scan_lockup_")),
    ("clock_tree", re.compile(r"^(clkbuf_|clk_trunk_)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("spare", re.compile(r"^spare_")),
    ("physical", re.compile(r"^(FILLER|TAP|PHY_EDGE)")),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                elif fields[0] == "SIZE" and macro is not None and len(fields) >= 4:
                    sizes[macro] = float(fields[1]) * float(fields[3])
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    if not sizes:
        raise SystemExit("power_accounting: no cell sizes in %s" % " ".join(paths))
    return sizes


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.search(name):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cell name of a macro")
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.run + "/report.json") as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "leakage_power_mw", "internal_power_mw",
              "switching_power_mw", "cell_area_um2", "placed_cells"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise SystemExit("power_accounting: %s/report.json lacks %s" % (args.run, ", ".join(missing)))

    totals = OrderedDict((g, OrderedDict([("cells", 0), ("area_um2", 0.0), ("internal_mw", 0.0),
                                          ("switching_mw", 0.0), ("leakage_mw", 0.0), ("total_mw", 0.0)]))
                         for g in [g for g, _ in GROUPS] + ["macro", "other"])
    masters = {}
    unsized = set()
    rows = 0
    with open(args.run + "/power/instances.tsv") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit("power_accounting: unexpected header %s" % header)
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit("power_accounting: instances.tsv:%d has %d fields" % (number, len(fields)))
            name, cell = fields[0], fields[1]
            values = [float(v) for v in fields[2:]]
            group = group_of(name)
            if cell in args.macro:
                group = "macro"
            if group not in ("macro",) and cell not in sizes:
                unsized.add(cell)
                continue
            entry = totals[group]
            entry["cells"] += 1
            entry["area_um2"] += sizes.get(cell, 0.0)
            for key, value in zip(("internal_mw", "switching_mw", "leakage_mw", "total_mw"), values):
                entry[key] += value * 1e3
            if group in ("lockup", "clock_tree", "hold"):
                masters.setdefault(group, OrderedDict())
                masters[group][cell] = masters[group].get(cell, 0) + 1
            rows += 1
    if unsized:
        raise SystemExit("power_accounting: no LEF size for %s" % ", ".join(sorted(unsized)))

    logic = [g for g in totals if g not in ("physical", "macro")]
    cells = sum(totals[g]["cells"] for g in logic)
    area = sum(totals[g]["area_um2"] for g in logic)
    power = sum(totals[g]["total_mw"] for g in totals)
    checks = [
        ("placed_cells", cells, figures["placed_cells"], 0.5),
        ("cell_area_um2", area, figures["cell_area_um2"], 0.05),
        ("power_mw", power, figures["power_mw"], 0.01),
    ]
    for name, ours, theirs, step in checks:
        if abs(ours - theirs) > step:
            raise SystemExit("power_accounting: %s sums to %.3f here, %.3f in the report" % (name, ours, theirs))

    result = OrderedDict()
    result["run"] = args.run
    result["figures"] = OrderedDict((name, figures[name]) for name in needed)
    result["power_less_macro_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    result["groups"] = totals
    result["masters"] = masters
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=1)
            stream.write("\n")

    f = figures
    print("power accounting: %s" % args.run)
    print("  power %.3f mW: macro %.3f, clock %.3f, sequential %.3f, combinational %.3f; "
          "internal %.3f, switching %.3f, leakage %.3f" % (
              f["power_mw"], f["macro_power_mw"], f["clock_power_mw"], f["sequential_power_mw"],
              f["combinational_power_mw"], f["internal_power_mw"], f["switching_power_mw"],
              f["leakage_power_mw"]))
    print("  power less macros %.3f mW; cells %d, cell area %.1f um2 (sums match the report)" % (
        result["power_less_macro_mw"], cells, area))
    print("  group       cells   area_um2  total_mw  internal  switching  leakage")
    for group, entry in totals.items():
        print("  %-10s %6d %10.1f %9.4f %9.4f %10.4f %8.4f" % (
            group, entry["cells"], entry["area_um2"], entry["total_mw"], entry["internal_mw"],
            entry["switching_mw"], entry["leakage_mw"]))
    for group, counts in masters.items():
        print("  %s cells: %s" % (group, ", ".join("%s %d" % item for item in sorted(counts.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
