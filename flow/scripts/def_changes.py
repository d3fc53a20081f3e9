#!/usr/bin/env python3
"""Compare two DEF files of one design: cells, pins, supply wiring and each net's connections and routing."""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if match is None:
            sys.exit(f"def_changes: FAIL no {name} section in {path}")
        found[name] = match.group(1)
    header = text[:text.index("\nCOMPONENTS ")]
    found["HEADER"] = re.sub(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS).*\n", "", header, flags=re.M)
    return found


def statements(body):
    items = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        items[name] = statement
    return items


def net_parts(statement):
    words = statement.split("+", 1)
    pins = set(re.findall(r"\( (\S+) (\S+) \)", words[0]))
    routing = words[1] if len(words) > 1 else ""
    return pins, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--out", help="report of every changed net")
    parser.add_argument("--edits", help="edit list whose nets must be exactly those with new or changed pins")
    args = parser.parse_args()

    start = sections(args.start)
    patched = sections(args.patched)
    failures = []

    # cells
    before = statements(start["COMPONENTS"])
    after = statements(patched["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = []
    moved = []
    for name in sorted(set(before) & set(after)):
        old_master = before[name].split()[2]
        new_master = after[name].split()[2]
        if old_master != new_master:
            resized.append(name)
        elif re.sub(r"\s+", " ", before[name]) != re.sub(r"\s+", " ", after[name]):
            moved.append(name)
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved or changed")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {label}, such as {names[0]}")

    # outline, rows, tracks, pins and supply wiring
    for name, label in (("HEADER", "die, rows and tracks"), ("PINS", "pins"), ("SPECIALNETS", "supply wiring")):
        same = start[name] == patched[name]
        print(f"{label}: {'unchanged' if same else 'CHANGED'}")
        if not same:
            failures.append(f"{label} changed")

    # nets
    nets_before = statements(start["NETS"])
    nets_after = statements(patched["NETS"])
    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    connected = []
    rerouted = []
    for name in sorted(set(nets_before) & set(nets_after)):
        pins_before, routing_before = net_parts(nets_before[name])
        pins_after, routing_after = net_parts(nets_after[name])
        if pins_before != pins_after:
            connected.append(name)
        elif routing_before != routing_after:
            rerouted.append(name)
    print(f"nets: {len(new_nets)} new, {len(gone_nets)} removed, {len(connected)} with changed pins, "
          f"{len(rerouted)} others rerouted, {len(set(nets_before) & set(nets_after)) - len(connected) - len(rerouted)} unchanged")
    print(f"new nets: {' '.join(new_nets) or 'none'}")
    print(f"nets with changed pins: {' '.join(connected) or 'none'}")
    print(f"other nets rerouted: {' '.join(rerouted) or 'none'}")
    if gone_nets:
        failures.append(f"{len(gone_nets)} nets removed, such as {gone_nets[0]}")
    if args.edits:
        listed = set()
        for line in open(args.edits):
            if not line.strip() or line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"def_changes: FAIL cannot read edit list line: {line.strip()}")
            listed.update(net for net in fields[2:4] if net != "-")
        found = set(new_nets) | set(connected)
        if found != listed:
            failures.append(f"nets with new or changed pins differ from the edit list's: "
                            f"{' '.join(sorted(found - listed)) or 'none'} not listed, "
                            f"{' '.join(sorted(listed - found)) or 'none'} unchanged")
        else:
            print(f"edit list: the {len(listed)} nets with new or changed pins are exactly the edit list's")

    if args.out:
        with open(args.out, "w") as report:
            report.write("net\tchange\n")
            for names, label in ((new_nets, "new"), (gone_nets, "removed"), (connected, "pins"), (rerouted, "routing")):
                for name in names:
                    report.write(f"{name}\t{label}\n")

    if failures:
        for failure in failures:
            print(f"def_changes: FAIL {failure}")
        sys.exit(1)
    print("def_changes: PASS no cell, pin, outline or supply wire changed")


if __name__ == "__main__":
    main()
