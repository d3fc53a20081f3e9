#!/usr/bin/env python3
"""Static drop map of both supply nets from the files of make ir_drop.

Usage: ir_map.py IR_DIR REPORT_JSON SCALE PNG
"""
import csv
import json
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

SUPPLY = 0.7
LIMIT_PCT = 2.4
BIN = 1.0
GAP = 30.0
NETS = ("VDD", "VSS")


def read_drops(path, net, macros):
    pins, macro_drops = [], {}
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if net == "VSS" else SUPPLY - volts
            name = row["Instance"].replace("\\", "")
            if name in macros:
                macro_drops[name] = drop
            else:
                pins.append((float(row["X location"]), float(row["Y location"]), drop, name))
    if not pins:
        sys.exit(f"ir_map: no pins in {path}")
    return pins, macro_drops


def read_power(report_path):
    with open(report_path) as report:
        figures = json.load(report)["figures"]
    names = ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw")
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"ir_map: {report_path} lacks {', '.join(missing)}")
    total, sequential, combinational, clock, macro = (figures[name] for name in names)
    return {"total": total, "cells": sequential + combinational, "clock": clock, "macros": macro}


def drop_image(pins, macro_drops, macros, die, offset, vmax, limit_mv):
    columns, rows = math.ceil(die[2] / BIN), math.ceil(die[3] / BIN)
    grid = [[None] * columns for _ in range(rows)]
    for name, drop in macro_drops.items():
        x0, y0, x1, y1 = macros[name]
        for row in range(int(y0 / BIN), min(rows, math.ceil(y1 / BIN))):
            for column in range(int(x0 / BIN), min(columns, math.ceil(x1 / BIN))):
                grid[row][column] = drop
    for x, y, drop, _ in pins:
        column, row = min(int(x / BIN), columns - 1), min(int(y / BIN), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    # bins without a pin (tap columns, blockages) take their neighbours' worst
    for _ in range(3):
        filled = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is None:
                    around = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                              for c in range(max(column - 1, 0), min(column + 2, columns))
                              if grid[r][c] is not None]
                    filled[row][column] = max(around) if around else None
        grid = filled
    data = [1e3 * (value or 0.0) for line in grid for value in line]
    image = lay.Image(columns, rows, db.DCplxTrans(BIN, 0, False, db.DVector(0, offset)), data)
    image.min_value, image.max_value = 0.0, vmax
    for row, line in enumerate(grid):
        for column, value in enumerate(line):
            image.set_mask(column, row, value is not None)
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    limit = limit_mv / vmax
    for fraction, color in ((0.0, 0x08306b), (0.45 * limit, 0x2a9d8f), (0.75 * limit, 0xe9c46a)):
        mapping.add_colormap_entry(fraction, color)
    mapping.add_colormap_entry(min(limit, 1.0), 0xe76f51, 0xc2185b)
    if limit < 1.0:
        mapping.add_colormap_entry(1.0, 0x6a1b9a)
    image.data_mapping = mapping
    return image


ir_dir, report_path, scale, png = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
with open(os.path.join(ir_dir, "bumps.json")) as listing:
    bumps = json.load(listing)
die = bumps["die"]
macros = {}
with open(os.path.join(ir_dir, "macros.tsv")) as table:
    for line in table:
        name, *box = line.split("\t")
        macros[name] = tuple(float(value) for value in box)
power = read_power(report_path)
results = {net: read_drops(os.path.join(ir_dir, f"{net}.voltage.csv"), net, macros) for net in NETS}

worst = {}
for net, (pins, macro_drops) in results.items():
    candidates = pins + [(sum(macros[name][0::2]) / 2, sum(macros[name][1::2]) / 2, drop, name)
                         for name, drop in macro_drops.items()]
    worst[net] = max(candidates, key=lambda pin: pin[2])
limit_mv = 10 * LIMIT_PCT * SUPPLY * scale
vmax = max(1e3 * max(pin[2] for pin in worst.values()), limit_mv) * 1.02

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
vdd_layer = layout.layer(3, 0)
vss_layer = layout.layer(4, 0)
marker = layout.layer(5, 0)
label = layout.layer(6, 0)
views = []

for index, net in enumerate(reversed(NETS)):
    offset = index * (die[3] + GAP)
    pins, macro_drops = results[net]
    views.append(drop_image(pins, macro_drops, macros, die, offset, vmax, limit_mv))
    top.shapes(outline).insert(db.DBox(die[0], die[1] + offset, die[2], die[3] + offset))
    for name, (x0, y0, x1, y1) in macros.items():
        top.shapes(macro_layer).insert(db.DBox(x0, y0 + offset, x1, y1 + offset))
    for bump in bumps["bumps"]:
        layer = vdd_layer if bump["net"] == "VDD" else vss_layer
        top.shapes(layer).insert(db.DBox(bump["x"] - 10, bump["y"] - 10 + offset, bump["x"] + 10, bump["y"] + 10 + offset))
        top.shapes(label).insert(db.DText(bump["net"], bump["x"] - 6, bump["y"] - 15 + offset))
    x, y, drop, name = worst[net]
    top.shapes(marker).insert(db.DPath([db.DPoint(x - 4, y + offset), db.DPoint(x + 4, y + offset)], 0.8))
    top.shapes(marker).insert(db.DPath([db.DPoint(x, y - 4 + offset), db.DPoint(x, y + 4 + offset)], 0.8))
    pct = 100 * drop / SUPPLY
    top.shapes(label).insert(db.DText(
        f"{net}: worst {1e3 * drop:.2f} mV, {pct:.2f}% of {SUPPLY} V (limit {LIMIT_PCT * scale:.2f}%) "
        f"at ({x:.1f}, {y:.1f}) um, {name}", 0, die[3] + offset + 6))

# scale bar
steps = 46
bar_x, bar_h = die[2] + 12, 2 * die[3] + GAP
bar_w = bar_h / steps
scale_image = lay.Image(1, steps, db.DCplxTrans(bar_w, 0, False, db.DVector(bar_x, 0)),
                        [vmax * (step + 0.5) / steps for step in range(steps)])
scale_image.min_value, scale_image.max_value = 0.0, vmax
scale_image.data_mapping = views[0].data_mapping
views.append(scale_image)
for tick in range(0, int(vmax) + 1, 5):
    top.shapes(label).insert(db.DText(f"{tick} mV", bar_x + bar_w + 2, tick / vmax * bar_h - 1))
top.shapes(marker).insert(db.DPath([db.DPoint(bar_x - 2, limit_mv / vmax * bar_h),
                                    db.DPoint(bar_x + bar_w + 1, limit_mv / vmax * bar_h)], 0.8))
top.shapes(label).insert(db.DText(f"limit {limit_mv:.1f} mV", bar_x + bar_w + 2, limit_mv / vmax * bar_h + 3))

caption = (f"Static drop at {scale:g} x the workload's power: {scale * power['total']:.1f} mW "
           f"(cells {scale * power['cells']:.1f}, clock {scale * power['clock']:.1f}, "
           f"macros {scale * power['macros']:.1f} mW); the workload itself draws "
           f"{power['total']:.1f} mW at TT")
top.shapes(label).insert(db.DText(caption, 0, -10))
top.shapes(label).insert(db.DText(
    "Colour: the worst cell pin of each 1 um square, a macro at its supply node. "
    "Squares: 20 um bump openings. Cross: worst pin.", 0, -20))
run = os.path.basename(os.path.dirname(os.path.abspath(report_path)))
top.shapes(label).insert(db.DText(
    f"made by flow/scripts/ir_map.py (make ir_map) from the sign-off run {run}; "
    "estimates, since the macro model is typical-only", 0, -30))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("no-stipple", "true")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.show_layout(layout, False)
for layer, color, width in ((outline, 0x000000, 1), (macro_layer, 0x000000, 1), (vdd_layer, 0xd62828, 2),
                            (vss_layer, 0xffffff, 2), (marker, 0x000000, 2), (label, 0x000000, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer, properties.source_datatype = layout.get_info(layer).layer, layout.get_info(layer).datatype
    properties.frame_color = properties.fill_color = color
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
for image in views:
    view.insert_image(image)
view.max_hier()
box = db.DBox(-5, -35, die[2] + 55, 2 * die[3] + GAP + 14)
view.save_image_with_options(png, 1200, int(1200 * box.height() / box.width()), 1, 1, 0, box, False)

for net in NETS:
    x, y, drop, name = worst[net]
    print(f"ir_map {net} worst {1e3 * drop:.2f} mV ({100 * drop / SUPPLY:.2f}%) at ({x:.2f}, {y:.2f}) um, {name}")
print(f"ir_map power at {scale:g} x: total {scale * power['total']:.2f} mW, cells {scale * power['cells']:.2f}, "
      f"clock {scale * power['clock']:.2f}, macros {scale * power['macros']:.2f}")
print(f"ir_map picture {png}, {os.path.getsize(png) // 1024} kB")
