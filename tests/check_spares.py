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
KINDS = {"inv": 3, "buf": 3, "nand2": 3, "nor2": 3, "aoi21": 1, "oai21": 1, "ao22": 2, "xor2": 2,
         "flop": 2, "tie_low": 1, "tie_high": 1}
TIE_OUTPUTS = {"tie_low": "L", "tie_high": "H"}
FLOP_CELL = re.compile(r"^SDFH")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
EDIT_COLUMNS = ["instance", "pin", "from", "to", "function"]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def farthest(points, cluster_centres):
    worst = (0.0, None, None)
    for name, point in points:
        nearest = min(((math.dist(point, spot), cluster) for cluster, spot in cluster_centres.items()),
                      default=(math.inf, None))
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    return worst


def read_edit_list(path):
    """Spare pins that the ECO moves, as (instance, pin): (from, to), and the lines that did not parse."""
    moves = {}
    problems = []
    header = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return moves, [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            header = fields
            if fields != EDIT_COLUMNS:
                problems.append(f"line {number} of {path} is not the header {' '.join(EDIT_COLUMNS)}")
            continue
        if len(fields) != len(EDIT_COLUMNS) or not all(fields[:4]):
            problems.append(f"line {number} of {path} does not read {', '.join(EDIT_COLUMNS)}")
            continue
        instance, pin, source, target = fields[:4]
        if not instance.startswith("spare_"):
            continue
        if (instance, pin) in moves:
            problems.append(f"line {number} of {path} moves {instance}/{pin} a second time")
        moves[(instance, pin)] = (source, target)
    if header is None:
        problems.append(f"{path} has no header and no rows")
    return moves, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="placed or routed DEF")
    parser.add_argument("--clusters", type=int, required=True, help="cluster count that the flow places")
    parser.add_argument("--floorplan-def", help="design at the start of placement, for utilization")
    parser.add_argument("--reference", help="DEF written when the spares were placed, which they must still match")
    parser.add_argument("--used", metavar="EDIT_LIST",
                        help="ECO edit list (instance, pin, from, to, function) naming the spares it connects")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    arguments = parser.parse_args()

    if arguments.used:
        moves, problems = read_edit_list(arguments.used)
        if problems:
            print(f"FAIL used: {'; '.join(problems[:3])}")
            return 1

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
    if not arguments.used:
        report("ties", not floating, "every spare input is tied through a tie cell" if not floating
               else f"{len(floating)} spare inputs not on a tie cell, first {', '.join(floating[:3])}")
        report("outputs", not driven, "every spare output is open" if not driven
               else f"{len(driven)} spare outputs are connected, first {', '.join(driven[:3])}")
    else:
        # spares that the edit list connects, and only those
        spares = {name: (cluster, kind, component) for cluster, members in clusters.items()
                  for name, kind, component in members}

        def untouched(name, pin, direction):
            cluster, kind, _ = spares[name]
            if direction == "INPUT" or kind == "tie_low":
                return f"spare_{cluster}_tie_low"
            return None

        def signal_pins(name):
            pins = lef.macros[spares[name][2]["cell"]]["pins"]
            return [(pin, data["direction"]) for pin, data in pins.items() if data["use"] in ("SIGNAL", "CLOCK")]

        listed = sorted({instance for instance, _ in moves})
        problems = []
        for name in sorted(spares):
            if name not in listed and any(pin_nets.get((name, pin)) not in (None, untouched(name, pin, direction))
                                          for pin, direction in signal_pins(name)):
                problems.append(f"{name} is connected but not in the edit list")
        for name in listed:
            if not SPARE.match(name):
                problems.append(f"{name} in the edit list does not read spare_CLUSTER_KIND_INDEX")
            elif name not in spares:
                problems.append(f"{name} is in the edit list but not in the layout")
        for (name, pin), (source, target) in sorted(moves.items()):
            if name not in spares:
                continue
            direction = dict(signal_pins(name)).get(pin)
            if direction is None:
                problems.append(f"{name} has no signal pin {pin}")
                continue
            start = untouched(name, pin, direction)
            if source != (start or "-"):
                problems.append(f"the edit list moves {name}/{pin} from {source}, but it starts on {start or 'no net'}")
            net = pin_nets.get((name, pin))
            if net != (None if target == "-" else target):
                where = f"is still on {net}" if net == start and net else f"is on {net}" if net else "is open"
                problems.append(f"{name}/{pin} {where}, the edit list moves it to {target}")
        used = {name for name in listed if name in spares}
        report("used", not problems,
               f"{len(used)} spares connected as the edit list has them, {len(moves)} spare pins moved" if not problems
               else "; ".join(problems[:3]) + (f" (and {len(problems) - 3} more)" if len(problems) > 3 else ""))

        # every other spare pin as placed
        off_tie = []
        driven = []
        for name in sorted(spares):
            for pin, direction in signal_pins(name):
                start = untouched(name, pin, direction)
                net = pin_nets.get((name, pin))
                if (name, pin) in moves or net == start:
                    continue
                if direction == "INPUT":
                    off_tie.append(f"{name}/{pin} on {net or 'no net'}")
                else:
                    driven.append(f"{name}/{pin} on {net or 'no net'}")
        report("ties", not off_tie,
               "every input of an unused spare, and every unlisted input of a used one, is on its cluster's "
               "tie-low net" if not off_tie
               else f"{len(off_tie)} spare inputs off their cluster's tie-low net, first {', '.join(off_tie[:3])}")
        report("outputs", not driven, "every spare output that the edit list does not name is as placed" if not driven
               else f"{len(driven)} spare outputs not in the edit list are connected, first {', '.join(driven[:3])}")

        left = Counter(kind for name, (_, kind, _) in spares.items() if name not in used)
        taken = Counter(spares[name][1] for name in used)
        by_kind = [", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) for counts in (left, taken)]
        print(f"note spares left: {sum(left.values())} of {len(spares)} unused ({by_kind[0]}), {len(used)} used"
              + (f" ({by_kind[1]})" if used else ""))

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
    points = [(name, centre(design.box(name, lef))) for name in logic]
    distance, cell, cluster = farthest(points, cluster_centres)
    if cell is None:
        report("reach", False, "no logic cell or no cluster to measure")
    else:
        x, y = centre(design.box(cell, lef))
        report("reach", distance <= REACH_UM,
               f"every logic cell within {distance:.1f} um of a cluster centre (limit {REACH_UM:.0f}); "
               f"farthest {cell} at ({x:.1f}, {y:.1f}) um, from spare_{cluster}")

    # reach to the kinds that the edit list used up in a cluster, as a figure
    if arguments.used:
        spent = defaultdict(list)
        for cluster, members in sorted(clusters.items()):
            for kind in sorted({kind for _, kind, _ in members}):
                if all(name in used for name, member_kind, _ in members if member_kind == kind):
                    spent[kind].append(f"spare_{cluster}")
        if not spent:
            print("note reach by kind: no cluster has used up a kind of spare")
        for kind, emptied in spent.items():
            holding = {cluster: spot for cluster, spot in cluster_centres.items()
                       if any(kind == member_kind and name not in used for name, member_kind, _ in clusters[cluster])}
            distance, cell, cluster = farthest(points, holding)
            if cell is None:
                print(f"note reach {kind}: no cluster has an unused {kind} left")
                continue
            x, y = centre(design.box(cell, lef))
            print(f"note reach {kind}: every logic cell within {distance:.1f} um of a cluster centre with an unused "
                  f"{kind} ({kind} used up in {', '.join(emptied)}); farthest {cell} at ({x:.1f}, {y:.1f}) um, "
                  f"from spare_{cluster}")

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
