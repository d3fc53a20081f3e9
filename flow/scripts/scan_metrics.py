#!/usr/bin/env python3
"""Scan chain figures of a layout: lockup latches, branch entries, scan wire
length and the spread of the clock-gate branches.

Reads a DEF (plain or .xz) and the stitcher's scan_order.tsv. The scan wire
length is the summed length of the nets that join the chains' SI pins: routed
length where the DEF holds routing, and the Manhattan distance from the
driver's cell to each SI pin's cell otherwise (the 'hop' figure, which is
given in both cases).

The floor is the fewest branch changes that the chains of a clock can have
with every chain within the balance bound of their mean length: each branch
is entered at least once, and each chain starts one branch without a change,
so changes >= branches - chains. The script packs whole branches into the
chains (largest first, each into the chain that stays furthest below its
target) and reports the floor as reached when the packing stays within the
bound, which proves the bound tight; otherwise it reports the lower bound and
the packing's figure.

    scan_metrics.py --def LAYOUT.def[.xz] --order scan_order.tsv[.xz]
                    [--json OUT.json] [--balance 0.01] [--largest 10]
                    [--max-lockups N] [--baseline-wire UM --wire-margin 0.10]

With --max-lockups or --baseline-wire it also judges the release 1.3
targets, printing PASS or FAIL for each and exiting 1 on a FAIL: at most N
lockup latches, and a routed scan wire length no more than the margin above
the baseline's. An unrouted DEF fails the wire target.
"""

import argparse
import json
import lzma
import math
import re
import sys
from collections import OrderedDict, defaultdict


def open_text(path):
    if path.endswith(".xz"):
        return lzma.open(path, "rt")
    return open(path)


def read_order(path):
    rows = []
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["chain", "position", "kind", "instance", "clock", "branch"]
        if header != expected:
            raise SystemExit("scan_metrics: %s: header %s, expected %s" % (path, header, expected))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit("scan_metrics: %s:%d: %d fields, expected 6" % (path, number, len(fields)))
            chain, position, kind, instance, clock, branch = fields
            if kind not in ("flop", "first_stage", "lockup"):
                raise SystemExit("scan_metrics: %s:%d: unknown kind %s" % (path, number, kind))
            rows.append((int(chain), int(position), kind, instance, clock, branch))
    if not rows:
        raise SystemExit("scan_metrics: %s holds no chain" % path)
    return rows


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def route_length(text):
    """Length in DEF units of one net's ROUTED/NEW segments (RECT patches and vias add none)."""
    total = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        body = segment.split("RECT")[0]
        x = y = None
        for match in POINT.finditer(body):
            px, py = match.group(1), match.group(2)
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total


def read_def(path, wanted_pins):
    """Cell origins and sizes are not needed: a cell's origin stands for its pins.
    Returns units, {instance: (master, x, y)}, {net: (pins, routed_length or None)} for nets
    with a pin in wanted_pins."""
    units = None
    cells = {}
    nets = {}
    section = None
    net_text = []
    with open_text(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    name, master = fields[1], fields[2]
                    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", stripped)
                    if match:
                        cells[name] = (master, int(match.group(1)), int(match.group(2)))
                    else:
                        cells[name] = (master, None, None)
                continue
            if section == "nets":
                if stripped.startswith("- ") and net_text:
                    parse_net(net_text, wanted_pins, nets)
                    net_text = []
                net_text.append(stripped)
                if stripped.endswith(";"):
                    parse_net(net_text, wanted_pins, nets)
                    net_text = []
    if units is None:
        raise SystemExit("scan_metrics: %s has no UNITS DISTANCE MICRONS" % path)
    if not cells:
        raise SystemExit("scan_metrics: %s has no COMPONENTS" % path)
    return units, cells, nets


def parse_net(lines, wanted_pins, nets):
    text = " ".join(lines)
    name = text.split()[1]
    head = text.split("+", 1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not any(pin in wanted_pins for _, pin in pins):
        return
    routed = route_length(text) if "ROUTED" in text else None
    nets[name] = (pins, routed)


def bounding(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def pack_floor(sizes, chains, balance):
    """Largest-first packing of whole branches into chains; returns the chain lengths."""
    total = sum(sizes)
    mean = total / chains
    loads = [0] * chains
    for size in sorted(sizes, reverse=True):
        index = min(range(chains), key=lambda i: (loads[i], i))
        loads[index] += size
    within = all(abs(load - mean) <= balance * mean for load in loads)
    return loads, mean, within


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--json")
    parser.add_argument("--balance", type=float, default=0.01)
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--max-lockups", type=int)
    parser.add_argument("--baseline-wire", type=float, help="baseline scan wire length, um")
    parser.add_argument("--wire-margin", type=float, default=0.10)
    args = parser.parse_args()

    rows = read_order(args.order)
    units, cells, nets = read_def(args.def_path, {"SI", "D"})

    chains = OrderedDict()
    for row in sorted(rows, key=lambda r: (r[0], r[1])):
        chains.setdefault(row[0], []).append(row)
    missing = [r[3] for r in rows if r[3] not in cells]
    if missing:
        raise SystemExit("scan_metrics: %d chain instances are not in the DEF, first %s" % (len(missing), missing[0]))
    lockups_in_def = sum(1 for name, cell in cells.items() if name.startswith("scan_lockup_"))
    lockups_in_order = sum(1 for r in rows if r[2] == "lockup")
    if lockups_in_def != lockups_in_order:
        raise SystemExit("scan_metrics: %d lockup latches in the DEF, %d in the order" % (lockups_in_def, lockups_in_order))

    # per chain: flops, lockups, branch entries, hop length
    chain_rows = []
    hop_total = 0
    branch_members = defaultdict(list)
    branch_clock = {}
    for index, members in chains.items():
        flops = [r for r in members if r[2] != "lockup"]
        clock = flops[0][4]
        segments = 1
        for previous, current in zip(flops, flops[1:]):
            if current[5] != previous[5]:
                segments += 1
        hop = 0
        for previous, current in zip(members, members[1:]):
            _, ax, ay = cells[previous[3]]
            _, bx, by = cells[current[3]]
            hop += abs(ax - bx) + abs(ay - by)
        hop_total += hop
        for r in flops:
            branch_members[r[5]].append(r[3])
            branch_clock[r[5]] = r[4]
        chain_rows.append(OrderedDict([
            ("chain", index), ("clock", clock), ("flops", len(flops)),
            ("lockups", sum(1 for r in members if r[2] == "lockup")),
            ("branch_entries", segments), ("branches", len({r[5] for r in flops})),
            ("hop_um", round(hop / units, 1)),
        ]))

    # SI nets (the scan wire figure), and the nets into lockup latches besides
    chain_cells = {r[3] for r in rows}
    lockup_cells = {r[3] for r in rows if r[2] == "lockup"}
    si_nets = {name: value for name, value in nets.items()
               if any(pin == "SI" and inst in chain_cells for inst, pin in value[0])}
    lockup_nets = {name: value for name, value in nets.items() if name not in si_nets
                   and any(pin == "D" and inst in lockup_cells for inst, pin in value[0])}

    def summed(selected, what):
        values = [value[1] for value in selected.values()]
        if values and all(v is not None for v in values):
            return sum(values) / units
        if any(v is not None for v in values):
            unrouted = sum(1 for v in values if v is None)
            raise SystemExit("scan_metrics: %d of %d %s have no routing" % (unrouted, len(values), what))
        return None

    routed = summed(si_nets, "SI nets")
    routed_lockup = summed(lockup_nets, "lockup input nets") if lockup_nets else 0.0
    si_pins = sum(1 for value in si_nets.values() for inst, pin in value[0] if pin == "SI" and inst in chain_cells)
    flops_total = sum(1 for r in rows if r[2] != "lockup")
    if si_pins != flops_total:
        raise SystemExit("scan_metrics: %d SI pins on the chain nets, %d chain flops" % (si_pins, flops_total))
    if len(lockup_nets) != lockups_in_order:
        raise SystemExit("scan_metrics: %d nets into lockup latches, %d latches" % (len(lockup_nets), lockups_in_order))

    # branches and the floor
    domains = OrderedDict()
    for index, members in chains.items():
        clock = members[0][4]
        domains.setdefault(clock, {"chains": 0})
        domains[clock]["chains"] += 1
    floor_rows = []
    for clock, info in domains.items():
        sizes = [len(m) for b, m in branch_members.items() if branch_clock[b] == clock]
        loads, mean, within = pack_floor(sizes, info["chains"], args.balance)
        bound = len(sizes) - info["chains"]
        entries = sum(r["branch_entries"] for r in chain_rows if r["clock"] == clock)
        changes = entries - info["chains"]
        floor_rows.append(OrderedDict([
            ("clock", clock), ("chains", info["chains"]), ("flops", sum(sizes)),
            ("branches", len(sizes)), ("largest_branch", max(sizes)),
            ("branch_changes", changes), ("floor", bound),
            ("floor_reached_by_packing", within),
            ("packed_min", min(loads)), ("packed_max", max(loads)), ("mean", round(mean, 1)),
        ]))

    largest = []
    for branch, names in sorted(branch_members.items(), key=lambda item: (-len(item[1]), item[0]))[:args.largest]:
        points = [cells[n][1:] for n in names]
        x0, y0, x1, y1 = bounding(points)
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        radius = sum(abs(p[0] - cx) + abs(p[1] - cy) for p in points) / len(points)
        entered = sum(1 for members in chains.values()
                      for previous, current in zip([None] + [r for r in members if r[2] != "lockup"],
                                                   [r for r in members if r[2] != "lockup"])
                      if current[5] == branch and (previous is None or previous[5] != branch))
        largest.append(OrderedDict([
            ("branch", branch), ("clock", branch_clock[branch]), ("flops", len(names)),
            ("entries", entered),
            ("width_um", round((x1 - x0) / units, 1)), ("height_um", round((y1 - y0) / units, 1)),
            ("mean_distance_um", round(radius / units, 1)),
        ]))

    result = OrderedDict([
        ("def", args.def_path), ("order", args.order),
        ("chains", len(chains)), ("lockups", lockups_in_order),
        ("branch_changes", sum(r["branch_entries"] - 1 for r in chain_rows)),
        ("scan_wire_um", None if routed is None else round(routed, 1)),
        ("scan_wire_source", "routed" if routed is not None else "none (unrouted DEF)"),
        ("lockup_input_wire_um", None if routed is None else round(routed_lockup, 1)),
        ("hop_um", round(hop_total / units, 1)),
        ("si_nets", len(si_nets)),
        ("per_chain", chain_rows), ("floor", floor_rows), ("largest_branches", largest),
    ])
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=1)
            stream.write("\n")

    print("scan metrics: %d chains, %d lockup latches, %d branch changes" %
          (result["chains"], result["lockups"], result["branch_changes"]))
    print("  scan wire length (nets joining SI pins, %d nets): %s um (%s); nets into lockup latches: %s um" %
          (result["si_nets"], result["scan_wire_um"], result["scan_wire_source"], result["lockup_input_wire_um"]))
    print("  chain hops, cell origin to cell origin: %.1f um" % result["hop_um"])
    print("  chain clock  flops lockups entries branches   hop_um")
    for r in chain_rows:
        print("  %5d %-5s %6d %7d %7d %8d %8.1f" % (r["chain"], r["clock"], r["flops"], r["lockups"],
                                                 r["branch_entries"], r["branches"], r["hop_um"]))
    for r in floor_rows:
        print("  %s: %d flops, %d branches (largest %d) in %d chains: %d branch changes, floor %d (%s; packed %d to %d, mean %.1f)" %
              (r["clock"], r["flops"], r["branches"], r["largest_branch"], r["chains"], r["branch_changes"],
               r["floor"], "reached by whole-branch packing within the bound" if r["floor_reached_by_packing"]
               else "lower bound; whole-branch packing misses the bound",
               r["packed_min"], r["packed_max"], r["mean"]))
    print("  largest branches: flops, entries, width x height um, mean distance from centroid um")
    for r in largest:
        print("    %-60s %5d %4d %6.1f x %5.1f %6.1f" % (r["branch"], r["flops"], r["entries"],
                                                      r["width_um"], r["height_um"], r["mean_distance_um"]))
    failed = False
    if args.max_lockups is not None:
        ok = result["lockups"] <= args.max_lockups
        failed |= not ok
        print("%s lockups: %d lockup latches (target at most %d)" % (
            "PASS" if ok else "FAIL", result["lockups"], args.max_lockups))
    if args.baseline_wire is not None:
        bound = args.baseline_wire * (1 + args.wire_margin)
        if routed is None:
            ok = False
            print("FAIL scan_wire: the DEF holds no routing, so the scan wire length is unknown")
        else:
            ok = routed <= bound
            print("%s scan_wire: %.1f um, %+.1f%% on the baseline's %.1f um (target at most %.1f um, %+.0f%%)" % (
                "PASS" if ok else "FAIL", routed, 100 * (routed / args.baseline_wire - 1), args.baseline_wire,
                bound, 100 * args.wire_margin))
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
