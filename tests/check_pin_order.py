#!/usr/bin/env python3
"""Hold the pins of a DEF to the pin order file: edge, order from west to east, and layer."""

import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
COLUMNS = ["edge", "order", "port", "bits", "layers", "place"]
EDGES = ("south", "north")
PLACE = re.compile(r"spread|centre [0-9.]+|from [0-9.]+")
SHOWN = 4


class OrderError(Exception):
    pass


def read_order(path):
    """Pins of each edge from west to east, and the layers each pin may use."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise OrderError(f"the first line is not the column names {' '.join(COLUMNS)}")
    rows = {edge: [] for edge in EDGES}
    ports = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise OrderError(f"line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        edge, order, port, bits, layers, place = fields
        if edge not in EDGES:
            raise OrderError(f"line {number}: edge '{edge}' is not one of {', '.join(EDGES)}")
        if not order.isdigit():
            raise OrderError(f"line {number}: order '{order}' is not a number")
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", port):
            raise OrderError(f"line {number}: '{port}' is not a port name")
        if port in ports:
            raise OrderError(f"line {number}: {port} is listed twice")
        ports.add(port)
        if bits == "-":
            names = [port]
        else:
            match = re.fullmatch(r"(\d+):(\d+)", bits)
            if not match:
                raise OrderError(f"line {number}: bits '{bits}' of {port} are neither - nor FIRST:LAST")
            first, last = int(match.group(1)), int(match.group(2))
            step = 1 if last >= first else -1
            names = [f"{port}[{bit}]" for bit in range(first, last + step, step)]
        layer_list = layers.split()
        if not layer_list or not all(re.fullmatch(r"M\d+", layer) for layer in layer_list):
            raise OrderError(f"line {number}: layers '{layers}' of {port} are not metal layers")
        if not PLACE.fullmatch(place):
            raise OrderError(f"line {number}: place '{place}' of {port} is not spread, centre F or from F")
        rows[edge].append((int(order), names, set(layer_list)))

    pins = {}
    for edge in EDGES:
        rows[edge].sort(key=lambda row: row[0])
        numbers = [row[0] for row in rows[edge]]
        if numbers != list(range(1, len(numbers) + 1)):
            raise OrderError(f"the {edge} edge is numbered {short(numbers)}, not 1 to {len(numbers)}")
        pins[edge] = [(name, layers) for _, names, layers in rows[edge] for name in names]
    return pins, sum(len(rows[edge]) for edge in EDGES)


def read_def(path):
    """Die box and the signal pins of a DEF, with their layers and locations in um."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise OrderError("the DEF has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    box = (min(x for x, _ in points), min(y for _, y in points),
           max(x for x, _ in points), max(y for _, y in points))

    pins = {}
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise OrderError(f"cannot read the PINS statement '{' '.join(words[:6])}'")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            continue
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and location is None:
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        layers = {words[index + 1] for index, word in enumerate(words) if word == "LAYER"}
        pins[words[1]] = (location, layers)
    if len(statements) != int(section.group(1)):
        raise OrderError(f"PINS declares {section.group(1)} pins and holds {len(statements)}")
    return box, pins


def short(items):
    items = list(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(str(item) for item in items[:SHOWN]) + more


def nearest_edge(box, location):
    x, y = location
    distances = {"south": y - box[1], "north": box[3] - y, "west": x - box[0], "east": box[2] - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="placed or routed DEF")
    parser.add_argument("--order", default=str(REPOSITORY / "flow" / "pin_order.tsv"), help="pin order file")
    arguments = parser.parse_args()

    try:
        order, row_count = read_order(arguments.order)
    except (OSError, OrderError) as error:
        print(f"FAIL order file: {arguments.order}: {error}")
        sys.exit(1)
    try:
        box, pins = read_def(arguments.design)
    except (OSError, OrderError, ValueError, IndexError) as error:
        print(f"FAIL def: {arguments.design}: {error}")
        sys.exit(1)
    listed = {name: (edge, layers) for edge in EDGES for name, layers in order[edge]}
    print(f"order file: {row_count} rows, {len(listed)} pins; def: {len(pins)} signal pins")

    results = []

    # same ports in both
    unlisted = sorted(set(pins) - set(listed))
    absent = sorted(set(listed) - set(pins))
    unplaced = sorted(name for name, (location, _) in pins.items() if location is None)
    problems = []
    if unlisted:
        problems.append(f"{len(unlisted)} of {len(pins)} DEF pins not in the order file ({short(unlisted)})")
    if absent:
        problems.append(f"{len(absent)} of {len(listed)} listed pins not in the DEF ({short(absent)})")
    if unplaced:
        problems.append(f"{len(unplaced)} of {len(pins)} pins not placed ({short(unplaced)})")
    results.append(("ports", problems, f"{len(pins)} pins, each listed once and placed"))

    placed = {name: pins[name] for name in listed if name in pins and pins[name][0] is not None}

    # edge
    wrong = [f"{name} on the {nearest_edge(box, placed[name][0])} edge, listed {listed[name][0]}"
             for name in placed if nearest_edge(box, placed[name][0]) != listed[name][0]]
    results.append(("edges", [f"{len(wrong)} of {len(placed)} pins off their edge ({short(wrong)})"] if wrong else [],
                    ", ".join(f"{sum(1 for name in placed if listed[name][0] == edge)} {edge}" for edge in EDGES)))

    # west to east
    problems = []
    for edge in EDGES:
        sequence = [name for name, _ in order[edge] if name in placed and nearest_edge(box, placed[name][0]) == edge]
        inversions = [f"{later} at {placed[later][0][0]:.3f} um is not east of {earlier} at {placed[earlier][0][0]:.3f} um"
                      for earlier, later in zip(sequence, sequence[1:])
                      if placed[later][0][0] <= placed[earlier][0][0]]
        if inversions:
            problems.append(f"{len(inversions)} of {len(sequence) - 1} neighbours out of order on the {edge} edge ({short(inversions)})")
    results.append(("order", problems, "every edge runs from west to east in the file's order"))

    # layer
    wrong = [f"{name} on {' '.join(sorted(placed[name][1])) or 'no layer'}, listed {' '.join(sorted(listed[name][1]))}"
             for name in placed if not placed[name][1] or not placed[name][1] <= listed[name][1]]
    results.append(("layers", [f"{len(wrong)} of {len(placed)} pins on layers not listed ({short(wrong)})"] if wrong else [],
                    "every pin on a listed layer"))

    failed = False
    for name, problems, detail in results:
        print(f"{'FAIL' if problems else 'PASS'} {name}: {'; '.join(problems) if problems else detail}")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
