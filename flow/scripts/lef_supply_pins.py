#!/usr/bin/env python3
"""Open the supply pin shapes of the hand-off LEF to the chip's router by cutting them out of the obstruction."""

import argparse
import os
import re
import sys
from pathlib import Path

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


class LefError(Exception):
    pass


def statements(text):
    return [" ".join(statement.split()) for statement in re.sub(r"#[^\n]*", "", text).split(";")]


def numbers(words, source):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise LefError(f"cannot read the numbers of '{' '.join(words)}' in {source}")


def minimum_spacing(path, layer):
    """Smallest spacing the technology LEF sets on the layer, plain or first entry of its table."""
    body = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$", path.read_text(),
                     re.MULTILINE | re.DOTALL)
    if not body:
        raise LefError(f"{path} has no layer {layer}")
    values = []
    for statement in statements(body.group(1)):
        words = statement.split()
        if len(words) == 2 and words[0] == "SPACING":
            values += numbers(words[1:], path)
        elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in words:
            row = words[words.index("WIDTH") + 1:]
            values += numbers(row[1:2], path)
    if not values:
        raise LefError(f"{path} sets no spacing on {layer}")
    return min(values)


def subtract(area, holes):
    """Non-overlapping rectangles that cover the union of the area less the union of the holes, row by row."""
    ys = sorted({edge for box in area + holes for edge in (box[1], box[3])})
    bands = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        spans = merged([(box[0], box[2]) for box in area if box[1] <= middle <= box[3]])
        cuts = merged([(box[0], box[2]) for box in holes if box[1] <= middle <= box[3]])
        left = []
        for start, end in spans:
            for cut_start, cut_end in cuts:
                if cut_end <= start or cut_start >= end:
                    continue
                if cut_start > start:
                    left.append((start, cut_start))
                start = max(start, cut_end)
            if start < end:
                left.append((start, end))
        if bands and bands[-1][1] == bottom and bands[-1][2] == left:
            bands[-1][1] = top
        else:
            bands.append([bottom, top, left])
    return [(start, bottom, end, top) for bottom, top, spans in bands for start, end in spans]


def merged(spans):
    result = []
    for start, end in sorted(spans):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


def rewrite(lines, spacing, layer):
    units = None
    size = None
    macros = 0
    supplies = []
    pin = None
    pin_use = None
    pin_shapes = []
    current_layer = None
    obstruction = None
    groups = []
    for number, line in enumerate(lines):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
            size = numbers([words[1], words[3]], "the LEF's SIZE")
        elif words[0] == "PIN" and obstruction is None:
            pin, pin_use, pin_shapes = words[1], None, []
        elif pin and words[0] == "USE":
            pin_use = words[1]
        elif pin and words[0] == "LAYER":
            current_layer = words[1]
        elif pin and words[0] in ("RECT", "POLYGON") and current_layer == layer:
            if words[0] == "POLYGON" or len(words) != 6:
                raise LefError(f"line {number + 1}: cannot read the {layer} shape of pin {pin}")
            pin_shapes.append(numbers(words[1:5], f"line {number + 1}"))
        elif pin and words[:2] == ["END", pin]:
            if pin_use in ("POWER", "GROUND"):
                supplies += pin_shapes
            pin = None
        elif words == ["OBS"]:
            obstruction = True
        elif obstruction and words[0] == "LAYER":
            current_layer = words[1]
            if current_layer == layer:
                groups.append([number, []])
        elif obstruction and words[0] in ("RECT", "POLYGON") and current_layer == layer:
            if words[0] == "POLYGON" or len(words) != 6:
                raise LefError(f"line {number + 1}: cannot read the {layer} obstruction")
            groups[-1][1].append(number)
        elif obstruction and words == ["END"]:
            obstruction = False
    if units is None or size is None or macros != 1:
        raise LefError(f"the LEF gives no DATABASE MICRONS or no SIZE, or holds {macros} macros, not one")
    if not supplies:
        raise LefError(f"the LEF has no supply pin shapes on {layer}")
    if not groups or not any(rectangles for _, rectangles in groups):
        raise LefError(f"the LEF has no {layer} obstruction")

    def grid(values):
        result = []
        for value in values:
            scaled = value * units
            if abs(scaled - round(scaled)) > 1e-6:
                raise LefError(f"{value} is off the LEF's grid of 1/{units} um")
            result.append(round(scaled))
        return tuple(result)

    def text(value):
        return f"{value / units:.6f}".rstrip("0").rstrip(".")

    # the chip's router takes the obstruction for foreign metal, so it is kept
    # the layer's minimum spacing off every pin shape, or a chip wire laid flush
    # on a pin would abut it. Gaps between stripes of up to twice that spacing
    # are left open, since no wire fits in them.
    pins = [grid(shape) for shape in supplies]
    halo = grid([spacing])[0]
    outline = (0, 0) + grid(size)
    grown = [(max(x1 - halo, 0), max(y1 - halo, 0), min(x2 + halo, outline[2]), min(y2 + halo, outline[3]))
             for x1, y1, x2, y2 in pins]
    old = [grid(numbers(lines[index].replace(";", " ").split()[1:5], f"line {index + 1}"))
           for _, indices in groups for index in indices]
    new = subtract(old, grown)

    indent = re.match(r"\s*", lines[groups[0][1][0]]).group(0) if groups[0][1] else "     "
    replaced = [f"{indent}RECT  {' '.join(text(value) for value in box)} ;\n" for box in new]
    dropped = {index for _, indices in groups for index in indices} | {index for index, _ in groups[1:]}
    result = []
    for number, line in enumerate(lines):
        if number not in dropped:
            result.append(line)
        if number == groups[0][0]:
            result += replaced
    summary = (f"{layer} obstruction rewritten from {len(old)} to {len(new)} rectangles, "
               f"{text(halo)} um clear of {len(pins)} supply pin shapes")
    return result, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract LEF, rewritten in place unless OUT is given")
    parser.add_argument("out", type=Path, nargs="?", help="LEF to write")
    parser.add_argument("--tech", type=Path, help="technology LEF with the layer's spacing rules; "
                                                  f"default $FLOW_HOME/{TECH_LEF}")
    parser.add_argument("--layer", default="M9", help="layer on which the chip joins the supply pins")
    arguments = parser.parse_args()
    try:
        if arguments.tech is None:
            if not os.environ.get("FLOW_HOME"):
                raise LefError("give --tech or set FLOW_HOME")
            arguments.tech = Path(os.environ["FLOW_HOME"]) / TECH_LEF
        spacing = minimum_spacing(arguments.tech, arguments.layer)
        with arguments.lef.open(newline="") as stream:
            lines = stream.readlines()
        result, summary = rewrite(lines, spacing, arguments.layer)
    except (OSError, LefError) as error:
        print(f"lef_supply_pins: {error}", file=sys.stderr)
        sys.exit(1)
    out = arguments.out or arguments.lef
    partial = out.with_name(out.name + ".new")
    with partial.open("w", newline="") as stream:
        stream.writelines(result)
    partial.replace(out)
    print(f"lef_supply_pins: {summary}")


if __name__ == "__main__":
    main()
