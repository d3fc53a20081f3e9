#!/usr/bin/env python3
"""Bumps that feed the block, and their feed points on the M9 straps.

Bumps stand on a 50 um grid from the die origin, VDD where the two indices add
to an even number. Only a bump whose centre lies strictly inside the die feeds
the block. Each lands on a 20 um square opening, and every M9 strap of the
bump's net that lies inside the opening is fed along its length.
"""
import json
import os
import re
import sys

BUMP_PITCH = 50.0
OPENING = 20.0
FEED_STEP = 2.0
TT_VOLTS = {"VDD": 0.7, "VSS": 0.0}


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for name, body in re.findall(r"\n\s*- (\S+)(.*?)(?=\n\s*- |\Z)", special, re.S):
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            if x1 == x2:
                straps.setdefault(name, []).append(
                    (float(x1) / dbu, float(width) / dbu, float(y1) / dbu, float(y2) / dbu))
    return die, straps


def bumps(die):
    x0, y0, x1, y1 = die
    found = []
    for i in range(int(x1 // BUMP_PITCH) + 1):
        for j in range(int(y1 // BUMP_PITCH) + 1):
            x, y = i * BUMP_PITCH, j * BUMP_PITCH
            if x0 < x < x1 and y0 < y < y1:
                found.append({"net": "VDD" if (i + j) % 2 == 0 else "VSS", "i": i, "j": j, "x": x, "y": y})
    return found


def feed_points(bump, straps):
    half = OPENING / 2
    points = []
    for x, width, low, high in straps.get(bump["net"], []):
        if bump["x"] - half <= x - width / 2 and x + width / 2 <= bump["x"] + half:
            y = max(low, bump["y"] - half) + FEED_STEP / 2
            while y < min(high, bump["y"] + half):
                points.append((round(x, 3), round(y, 3)))
                y += FEED_STEP
    return points


def main(def_path, out_dir):
    die, straps = read_def(def_path)
    found = bumps(die)
    os.makedirs(out_dir, exist_ok=True)
    sources = {"VDD": [], "VSS": []}
    print(f"bumps: die {die[2]:.3f} x {die[3]:.3f} um, {len(found)} bumps strictly inside")
    print(f"{'net':4} {'i':>2} {'j':>2} {'x':>7} {'y':>7} {'straps':>6} {'points':>6}")
    for bump in found:
        points = feed_points(bump, straps)
        bump["points"] = len(points)
        sources[bump["net"]].extend(points)
        strap_count = len({point[0] for point in points})
        print(f"{bump['net']:4} {bump['i']:2d} {bump['j']:2d} {bump['x']:7.1f} {bump['y']:7.1f} "
              f"{strap_count:6d} {len(points):6d}")
    for net, points in sources.items():
        if not points:
            sys.exit(f"bumps: no M9 strap of {net} lies inside a bump opening of {def_path}")
    # one source of no size at each feed point, as sign-off feeds the net
    for net, volts in TT_VOLTS.items():
        with open(os.path.join(out_dir, f"{net}.vsrc"), "w") as vsrc:
            for x, y in sources[net]:
                vsrc.write(f"{x}, {y}, 0, {volts}\n")
    with open(os.path.join(out_dir, "power_sources.toml"), "w") as toml:
        for net, points in sources.items():
            entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
            toml.write(f"sources.{net} = [{entries}]\n")
    with open(os.path.join(out_dir, "bumps.json"), "w") as listing:
        json.dump({"die": die, "bumps": found}, listing, indent=1)
    for net, points in sources.items():
        print(f"bumps: {net} {len(points)} feed points")
    print(f"bumps: power.sources in {os.path.join(out_dir, 'power_sources.toml')}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
