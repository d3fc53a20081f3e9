#!/usr/bin/env python3
"""Hold the spare-cell clusters of a placed or routed DEF to the metal-fix plan."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import Def, Lef, PHYSICAL_ONLY, MACRO  # noqa: E402

REACH_UM = 25.0
AREA_SHARE = (0.01, 0.02)
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9_]+?)_(\d+)$")
# each cluster must make a small fix on its own
KINDS = {"inv": 1, "buf": 1, "nand2": 1, "nor2": 1, "aoi21": 1, "oai21": 1, "ao22": 1, "xor2": 1,
         "flop": 2, "tie_low": 1, "tie_high": 1}
TIE_OUTPUTS = {"tie_low": "L", "tie_high": "H"}
FLOP_CELL = re.compile(r"^SDFH")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="placed or routed DEF")
    parser.add_argument("--clusters", type=int, required=True, help="cluster count that the flow places")
    parser.add_argument("--floorplan-def", help="design at the start of placement, for utilization")
    parser.add_argument("--reference", help="DEF written when the spares were placed, which they must still match")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    arguments = parser.parse_args()

    lef_folder = Path(arguments.flow_home) / "platforms" / "asap7" / "lef"
    lef = Lef()
    for path in [lef_folder / "asap7_tech_1x_201209.lef", lef_folder / f"{MACRO}.lef"] + [
            lef_folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
            Path(path) for path in arguments.lef]:
        lef.read(path)
    design = Def(arguments.design)
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    # clusters and their contents
    clusters = defaultdict(list)
    for name, component in design.components.items():
        match = SPARE.match(name)
        if name.startswith("spare_") and not match:
            report("names", False, f"{name} does not read spare_CLUSTER_KIND_INDEX")
            continue
        if match:
            clusters[match.group(1)].append((name, match.group(2), component))
    unplaced = [name for members in clusters.values() for name, _, component in members
                if component["location"] is None]
    if unplaced:
        report("placed", False, f"{len(unplaced)} spare cells have no place, first {unplaced[0]}")
        return 1

    incomplete = []
    for cluster, members in sorted(clusters.items()):
        kinds = Counter(kind for _, kind, _ in members)
        missing = [f"{need - kinds[kind]} {kind}" for kind, need in KINDS.items() if kinds[kind] < need]
        if missing:
            incomplete.append(f"spare_{cluster} lacks {', '.join(missing)}")
    report("clusters", len(clusters) == arguments.clusters and not incomplete,
           f"{len(clusters)} complete clusters of {arguments.clusters} planned" if not incomplete
           else f"{len(clusters)} clusters, {'; '.join(incomplete[:3])}")

    # fixed in place
    loose = [name for members in clusters.values() for name, _, component in members
             if component["status"] != "FIXED"]
    report("fixed", not loose, f"every spare cell is fixed" if not loose
           else f"{len(loose)} spare cells are not fixed, first {loose[0]}")

    # unchanged since they were placed
    if arguments.reference:
        reference = Def(arguments.reference)
        changed = []
        placed = {name: component for name, component in reference.components.items() if SPARE.match(name)}
        for name, component in placed.items():
            now = design.components.get(name)
            if now is None:
                changed.append(f"{name} removed")
            elif (now["cell"], now["location"], now["orient"]) != (
                    component["cell"], component["location"], component["orient"]):
                changed.append(f"{name} now {now['cell']} at {now['location']} {now['orient']}")
        added = sorted(set(name for members in clusters.values() for name, _, _ in members) - set(placed))
        changed += [f"{name} added" for name in added]
        report("unchanged", bool(placed) and not changed,
               f"{len(placed)} spare cells keep their cell, place and orientation since placement" if placed and not changed
               else f"no spare cell in {arguments.reference}" if not placed
               else f"{len(changed)} spare cells changed, first {'; '.join(changed[:3])}")

    # ties and open outputs
    pin_nets = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_nets[(inst, pin)] = net
    net_drivers = defaultdict(list)
    for (inst, pin), net in pin_nets.items():
        match = SPARE.match(inst)
        if match and TIE_OUTPUTS.get(match.group(2)) == pin:
            net_drivers[net].append(inst)
    floating = []
    driven = []
    for members in clusters.values():
        for name, kind, component in members:
            pins = lef.macros[component["cell"]]["pins"]
            for pin, data in pins.items():
                if data["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = pin_nets.get((name, pin))
                if data["direction"] == "INPUT":
                    if net is None or not net_drivers.get(net):
                        floating.append(f"{name}/{pin}")
                elif kind not in TIE_OUTPUTS and net is not None:
                    driven.append(f"{name}/{pin} on {net}")
    report("ties", not floating, "every spare input is tied through a tie cell" if not floating
           else f"{len(floating)} spare inputs not on a tie cell, first {', '.join(floating[:3])}")
    report("outputs", not driven, "every spare output is open" if not driven
           else f"{len(driven)} spare outputs are connected, first {', '.join(driven[:3])}")

    # area
    spare_area = sum(lef.macros[component["cell"]]["size"][0] * lef.macros[component["cell"]]["size"][1]
                     for members in clusters.values() for _, _, component in members)
    logic = {name: component for name, component in design.components.items()
             if name not in {member[0] for members in clusters.values() for member in members}
             and component["location"] is not None and not NOT_LOGIC.match(component["cell"])
             and lef.macros.get(component["cell"], {}).get("class") != "BLOCK"}
    logic_area = sum(lef.macros[component["cell"]]["size"][0] * lef.macros[component["cell"]]["size"][1]
                     for component in logic.values())
    share = spare_area / logic_area if logic_area else 0.0
    spare_count = sum(len(members) for members in clusters.values())
    flops = sum(1 for members in clusters.values() for _, _, component in members
                if FLOP_CELL.match(component["cell"]))
    report("area", AREA_SHARE[0] <= share <= AREA_SHARE[1],
           f"{spare_count} cells ({flops} flops), {spare_area:.1f} um2, {100 * share:.2f}% of "
           f"{logic_area:.0f} um2 of logic cells (bound {100 * AREA_SHARE[0]:.0f} to {100 * AREA_SHARE[1]:.0f}%)")

    # reach
    cluster_centres = {}
    for cluster, members in clusters.items():
        boxes = [design.box(name, lef) for name, _, _ in members]
        cluster_centres[cluster] = centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                           max(box[2] for box in boxes), max(box[3] for box in boxes)))
    worst = (0.0, None, None)
    for name, component in logic.items():
        point = centre(design.box(name, lef))
        nearest = min(((math.dist(point, spot), cluster) for cluster, spot in cluster_centres.items()),
                      default=(math.inf, None))
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    distance, cell, cluster = worst
    if cell is None:
        report("reach", False, "no logic cell or no cluster to measure")
    else:
        x, y = centre(design.box(cell, lef))
        report("reach", distance <= REACH_UM,
               f"every logic cell within {distance:.1f} um of a cluster centre (limit {REACH_UM:.0f}); "
               f"farthest {cell} at ({x:.1f}, {y:.1f}) um, from spare_{cluster}")

    # utilization at the start of placement, without and with the spares
    if arguments.floorplan_def:
        start = Def(arguments.floorplan_def)
        core = start.core(lef)
        own = sum(lef.macros[component["cell"]]["size"][0] * lef.macros[component["cell"]]["size"][1]
                  for name, component in start.components.items()
                  if not PHYSICAL_ONLY.match(component["cell"]) and not name.startswith("spare_"))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        print(f"note utilization: {100 * own / core_area:.2f}% without the spares, "
              f"{100 * (own + spare_area) / core_area:.2f}% with them, at the start of placement")

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
