#!/usr/bin/env python3
"""Compare two GDS files layer by layer. Only metal and via layers from M1 up may differ."""
import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_MAPS = [os.path.join(FLOW_HOME, "platforms/asap7/KLayout", name) for name in ("asap7.lyp", "asap7.lyt")]
MARKERS = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "DIE AREA", "SRAMDRC"}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
METAL = re.compile(r"^[MV](\d+)$", re.IGNORECASE)
COLUMNS = ["layer", "name", "class", "shapes_base", "shapes_new", "xor_area_um2", "texts_differing", "status"]


class CompareError(Exception):
    pass


def read_layer_map(paths):
    names = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CompareError(f"cannot read the layer map: {error}")
        found = 0
        if path.endswith(".lyp"):
            try:
                root = ElementTree.fromstring(text)
            except ElementTree.ParseError as error:
                raise CompareError(f"cannot parse {path}: {error}")
            for entry in root.iter("properties"):
                source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
                title = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", entry.findtext("name") or "")
                if not source or not title:
                    continue
                words = title.group(1).split()
                if len(words) > 1 and words[-1].lower() in PURPOSES:
                    base, purpose = " ".join(words[:-1]), words[-1].lower()
                else:
                    base, purpose = " ".join(words), "drawing"
                names.setdefault((int(source.group(1)), int(source.group(2))), (base, purpose))
                found += 1
        else:
            for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text):
                base, _, purpose = name.partition(".")
                names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
                found += 1
        if not found:
            raise CompareError(f"no layer found in the layer map {path}")
    return names


def classify(key, base, front_end):
    metal = METAL.match(base)
    if metal and int(metal.group(1)) >= 1:
        return "back-end"
    if front_end is None:
        return "marker" if base.upper() in MARKERS else "front-end"
    return "front-end" if base.upper() in front_end or str(key[0]) in front_end else "marker"


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def multiplicity(layout, top):
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index]:
            for instance in layout.cell(index).each_inst():
                placed[instance.cell_index] += placed[index] * instance.size()
    return placed


def flat_shape_count(layout, placed, layer_index):
    if layer_index is None:
        return 0
    return sum(count * layout.cell(index).shapes(layer_index).size() for index, count in placed.items())


def structural_differences(base, base_top, new, new_top):
    """Layers whose flat content may differ, from a hierarchical diff of the two files."""
    suspects = set()
    empty_moves = []
    current = {"layer": None}
    errors = []

    # the diff only warns about an exception in a handler, so each handler keeps its own. The diff
    # passes as many arguments as the handler declares, so the wrapper declares the same number.
    def guarded(handler):
        def call(*args):
            try:
                handler(*args)
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        wrappers = [lambda: call(), lambda a: call(a), lambda a, b: call(a, b), lambda a, b, c: call(a, b, c)]
        return wrappers[handler.__code__.co_argcount]

    def begin_layer(info, index_base, index_new):
        current["layer"] = (info.layer, info.datatype)

    def mark(*_):
        if current["layer"] is None:
            raise ValueError("a difference was reported outside of a layer")
        suspects.add(current["layer"])

    def layer_once(info):
        suspects.add((info.layer, info.datatype))

    def instance(layout):
        cell_layers = {}

        def note(array, _properties):
            cell = layout.cell(array.cell_index)
            if array.cell_index not in cell_layers:
                cell_layers[array.cell_index] = {(info.layer, info.datatype) for info in
                                                 (layout.get_info(index) for index in layout.layer_indexes()
                                                  if not cell.bbox(index).empty())}
            suspects.update(cell_layers[array.cell_index])
            if not cell_layers[array.cell_index]:
                empty_moves.append(f"{cell.name} at {array.trans}")
        return note

    diff = db.LayoutDiff()
    diff.on_begin_layer = guarded(begin_layer)
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        setattr(diff, f"on_begin_{kind}_differences", guarded(mark))
    diff.on_per_layer_bbox_differs = guarded(mark)
    diff.on_layer_in_a_only = guarded(layer_once)
    diff.on_layer_in_b_only = guarded(layer_once)
    diff.on_instance_in_a_only = guarded(instance(base))
    diff.on_instance_in_b_only = guarded(instance(new))
    # per-instance events come only in verbose mode
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
    diff.compare(base_top, new_top, flags)
    if errors:
        raise CompareError(f"the cell diff failed: {errors[0]}")
    return suspects, empty_moves


def flat_texts(layout, top, layer_index):
    texts = collections.Counter()
    if layer_index is None:
        return texts
    shapes = top.begin_shapes_rec(layer_index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def compare(args):
    # layer map and classes
    names = read_layer_map(args.layer_map)
    front_end = None
    if args.front_end is not None:
        front_end = {item.upper() for item in re.split(r"[\s,]+", args.front_end) if item}
        known = {base.upper() for base, _ in names.values()} | {str(layer) for layer, _ in names}
        unknown = sorted(front_end - known)
        if unknown:
            raise CompareError(f"--front-end names layers missing from the layer map: {' '.join(unknown)}")
    classes = {key: classify(key, base, front_end) for key, (base, _) in names.items()}

    start = time.time()
    base, base_top = read_gds(args.base)
    new, new_top = read_gds(args.new)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.dbu:g} um and {new.dbu:g} um")
    read_time = time.time() - start

    # the cell diff picks the layers to XOR
    start = time.time()
    keys = sorted({(info.layer, info.datatype) for layout in (base, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if args.xor_all:
        suspects, empty_moves = set(keys), structural_differences(base, base_top, new, new_top)[1]
    else:
        suspects, empty_moves = structural_differences(base, base_top, new, new_top)
    placed = multiplicity(base, base_top), multiplicity(new, new_top)
    store = db.DeepShapeStore()
    store.threads = args.threads

    # flat XOR and texts, layer by layer
    rows = []
    for key in keys:
        indexes = [layout.find_layer(*key) for layout in (base, new)]
        counts = [flat_shape_count(layout, count, index) for layout, count, index in zip((base, new), placed, indexes)]
        area, texts_differing = 0.0, 0
        if key in suspects:
            regions = [db.Region(top.begin_shapes_rec(index), store) if index is not None else None
                       for top, index in zip((base_top, new_top), indexes)]
            present = [region for region in regions if region is not None]
            xor = present[0] ^ present[1] if len(present) == 2 else present[0]
            area = xor.area() * base.dbu * base.dbu
            texts = [flat_texts(layout, top, index) for layout, top, index in zip((base, new), (base_top, new_top), indexes)]
            texts_differing = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
            changed = not xor.is_empty() or texts_differing > 0
        else:
            changed = False
        base_name, purpose = names.get(key, ("", ""))
        name = base_name if purpose in ("", "drawing") else f"{base_name}.{purpose}"
        rows.append({"layer": f"{key[0]}/{key[1]}", "name": name or "-", "class": classes.get(key, "unmapped"),
                     "shapes_base": counts[0], "shapes_new": counts[1], "xor_area_um2": f"{area:.6f}",
                     "texts_differing": texts_differing, "status": "changed" if changed else "same"})
    compare_time = time.time() - start
    return rows, classes, names, empty_moves, read_time, compare_time


def print_classes(classes, names):
    groups = collections.defaultdict(dict)
    for (layer, datatype), group in sorted(classes.items()):
        groups[group].setdefault(layer, names[(layer, datatype)][0])
    for group in ("front-end", "back-end", "marker"):
        listed = ", ".join(f"{name} {layer}" for layer, name in groups[group].items())
        print(f"gds_layers: {group} layers: {listed or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--out", help="report as a TSV file")
    parser.add_argument("--front-end", help="front-end layers by name or number, in place of those below M1")
    parser.add_argument("--layer-map", action="append", help="KLayout .lyp or .lyt (default: the ASAP7 platform's)")
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, not only those the cell diff flags")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.layer_map = args.layer_map or LAYER_MAPS

    try:
        rows, classes, names, empty_moves, read_time, compare_time = compare(args)
        if args.out:
            with open(args.out, "w", newline="") as report:
                writer = csv.DictWriter(report, COLUMNS, delimiter="\t", lineterminator="\n")
                writer.writeheader()
                writer.writerows(rows)
    except (CompareError, RuntimeError, OSError) as error:
        print(f"gds_layers: FAIL {error}", file=sys.stderr)
        return 2

    print_classes(classes, names)
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in COLUMNS}
    print("  ".join(column.ljust(widths[column]) for column in COLUMNS))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in COLUMNS))
    print(f"gds_layers: read in {read_time:.1f} s, compared in {compare_time:.1f} s")

    # markers and layers missing from the map (such as the placement blockages that the DEF
    # reader numbers itself) are guarded like the base layers
    changed = [row for row in rows if row["status"] == "changed"]
    guarded = [row for row in changed if row["class"] != "back-end"]
    metal = " ".join(row["name"] if row["name"] != "-" else row["layer"] for row in changed if row not in guarded)
    for move in empty_moves:
        print(f"gds_layers: FAIL an instance of the empty cell {move} was added, moved or removed")
    if guarded:
        listed = ", ".join(f"{row['name']} {row['layer']} ({row['class']})" for row in guarded)
        print(f"gds_layers: FAIL {len(guarded)} guarded layers changed: {listed}; "
              f"{len(changed) - len(guarded)} metal and via layers changed ({metal or 'none'})")
        return 1
    if empty_moves:
        return 1
    plural = "layer" if len(changed) == 1 else "layers"
    summary = f"{len(changed)} {plural} changed ({metal})" if changed else "no layer changed"
    print(f"gds_layers: {summary}, no front-end layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
