#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
MACRO = "fakeregfile_128x64"
MACRO_COUNT = 12
MACRO_ORIENTS = {"N", "FN"}
PIN_CHANNEL = 8.0
CHAINS = {"clk": 15, "pclk": 1}
CHAIN_BALANCE_PERCENT = 1
ASYNCHRONOUS_INPUTS = {"rst_n", "presetn"}
MAX_ROUTING_LAYER = "M7"

SOUTH_ORDER = ["s_axi_", "m_axi_", "sc_", "st_", "cm_"]
NORTH = ["apb_", "clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in[", "scan_out["]

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
FLIPPED_X = {"FN", "S"}
FLIPPED_Y = {"FS", "S"}


class Lef:
    def __init__(self):
        self.sites = {}
        self.macros = {}

    def read(self, path):
        macro = None
        pin = None
        in_port = False
        site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site is not None:
                if keyword == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif keyword == "END":
                    site = None
            elif keyword == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "PORT" and pin is not None:
                in_port = True
            elif keyword == "RECT" and in_port:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                    in_port = False
                elif words[1] == macro["name"]:
                    macro = None
            elif keyword == "END" and in_port:
                in_port = False

    def signal_pins(self, name, direction):
        pins = self.macros[name]["pins"]
        return [pin for pin, data in pins.items()
                if data["use"] == "SIGNAL" and data["direction"] == direction]


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x),
                              int(count_y), int(step_x) / self.units, int(step_y) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            component = {"cell": words[2], "status": None, "location": None, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["location"] = (int(words[index + 2]) / self.units,
                                             int(words[index + 3]) / self.units)
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    offset = index + 1 + (words[index + 1] == "SOFT")
                    component["halo"] = tuple(int(value) / self.units for value in words[offset:offset + 4])
            self.components[words[1]] = component
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = {"net": None, "direction": None, "use": "SIGNAL", "location": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                    pin["location"] = (int(words[index + 2]) / self.units,
                                       int(words[index + 3]) / self.units)
            self.pins[words[1]] = pin
        self.nets = {}
        for statement in self.section(text, "NETS"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[words[1]] = [(inst, pin) for inst, pin in terms if not inst.lstrip("-").isdigit()]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1).split(";") if match else []

    def core(self, lef):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = lef.sites.get(site) or (0.0, 0.0)
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width,
                          y + max(count_y - 1, 0) * step_y + height))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def box(self, name, lef):
        component = self.components[name]
        width, height = lef.macros[component["cell"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)


class Netlist:
    """Connectivity of a DEF, with pin directions from the LEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        self.driver = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                cell = design.components.get(inst, {}).get("cell")
                data = lef.macros.get(cell, {}).get("pins", {}).get(pin)
                if data and data["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.clock_cache = {}

    def cell(self, inst):
        return self.design.components[inst]["cell"]

    def single_input(self, inst):
        cell = self.cell(inst)
        inputs = self.lef.signal_pins(cell, "INPUT")
        outputs = self.lef.signal_pins(cell, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0]
        return None

    def clock(self, inst):
        """Root port and nearest clock gate of a flop's or latch's clock."""
        net = self.pin_net.get((inst, "CLK"))
        start = net
        if start in self.clock_cache:
            return self.clock_cache[start]
        branch = None
        for _ in range(1000):
            source = self.driver.get(net)
            if source is None:
                result = (None, None)
                break
            if source[0] == "PIN":
                result = (source[1], branch or source[1])
                break
            inst = source[0]
            if self.cell(inst).startswith("ICG"):
                # the copies that the tree step makes of a gate are one branch
                branch = branch or re.sub(r"_clone_\d+$", "", inst)
                net = self.pin_net.get((inst, "CLK"))
                continue
            through = self.single_input(inst)
            if through is None:
                result = (None, None)
                break
            net = self.pin_net.get((inst, through))
        else:
            result = (None, None)
        self.clock_cache[start] = result
        return result

    def source(self, net):
        """The cell or port behind a net, through buffers and inverters."""
        for _ in range(1000):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return source
            through = self.single_input(source[0])
            if through is None:
                return source
            net = self.pin_net.get((source[0], through))
        return None

    def first_stage(self, flop):
        """A flop that takes a reset port, or another clock's data within a few cells of logic."""
        if "first_stage" in flop:
            return True
        clock = self.clock(flop)[0]
        d_net = self.pin_net.get((flop, "D"))
        source = self.source(d_net)
        if source and source[0] == "PIN" and source[1] in ASYNCHRONOUS_INPUTS:
            return True
        frontier, seen = [d_net], set()
        for _ in range(4):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN":
                    continue
                cell = self.cell(driver[0])
                if cell.startswith("SDF"):
                    if self.clock(driver[0])[0] != clock:
                        return True
                    continue
                if cell.startswith(("ICG", "DLL", "DHL", "DFF")):
                    continue
                following += [self.pin_net.get((driver[0], pin)) for pin in self.lef.signal_pins(cell, "INPUT")]
            frontier = following
        return False

    def trace_chain(self, index):
        """Flops and lockup latches from scan_in to scan_out, or the place where the chain breaks."""
        out_net = self.design.pins.get(f"scan_out[{index}]", {}).get("net")
        elements = []
        net = out_net
        for _ in range(100000):
            source = self.driver.get(net)
            if source is None:
                return elements[::-1], f"net {net} has no driver"
            if source[0] == "PIN":
                if source[1] != f"scan_in[{index}]":
                    return elements[::-1], f"reaches port {source[1]}"
                return elements[::-1], None
            inst, pin = source
            cell = self.cell(inst)
            if cell.startswith("SDFH") and pin == "QN":
                elements.append(("flop", inst))
                net = self.pin_net.get((inst, "SI"))
            elif cell.startswith("DLL") and pin == "Q":
                elements.append(("lockup", inst))
                net = self.pin_net.get((inst, "D"))
            elif self.single_input(inst):
                net = self.pin_net.get((inst, self.single_input(inst)))
            else:
                return elements[::-1], f"passes {inst} ({cell})"
        return elements[::-1], "does not end"


def read_config(path, values=None):
    values = {} if values is None else values
    for line in Path(path).read_text().splitlines():
        # an included configuration is read in place, relative to this one
        included = re.match(r"\s*include\s+\$\(\w+\)/(\S+)\s*$", line)
        if included:
            read_config(Path(path).parent / included.group(1), values)
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*(#.*)?$", line)
        if not match:
            continue
        name, operator, value = match.group(1), match.group(2), match.group(3)
        if operator == "+=" and name in values:
            values[name] = f"{values[name]} {value}"
        elif operator == "?=" and name in values:
            continue
        else:
            values[name] = value
    return values


def area(lef, cell):
    width, height = lef.macros[cell]["size"]
    return width * height


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(arguments, lef, placed):
    design = Def(arguments.floorplan_def) if arguments.floorplan_def else placed
    core = design.core(lef)
    if core is None:
        return False, "no rows in the DEF"
    missing = {item["cell"] for item in design.components.values() if item["cell"] not in lef.macros}
    if missing:
        return False, f"cells missing from the LEF: {', '.join(sorted(missing)[:5])}"
    cells = sum(area(lef, item["cell"]) for item in design.components.values()
                if not PHYSICAL_ONLY.match(item["cell"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cells / core_area
    stage = "floorplan" if arguments.floorplan_def else "placed design"
    detail = (f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core ({stage}), "
              f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    return abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, detail


def check_die(arguments, lef, design):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    ok = width > height and abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE
    return ok, f"{width:.3f} x {height:.3f} um, {ratio:.3f} to 1, long edge {'south' if width > height else 'west'}"


def macro_pin_edge(lef, cell, orient):
    width, height = lef.macros[cell]["size"]
    sides = Counter()
    for pin in lef.macros[cell]["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            sides[min(distances, key=distances.get)] += 1
    if not sides:
        return None
    side = sides.most_common(1)[0][0]
    if orient in FLIPPED_X:
        side = {"west": "east", "east": "west"}.get(side, side)
    if orient in FLIPPED_Y:
        side = {"south": "north", "north": "south"}.get(side, side)
    return side


def check_macros(arguments, lef, design, config):
    problems = []
    blocks = {name: item for name, item in design.components.items()
              if lef.macros.get(item["cell"], {}).get("class") == "BLOCK"}
    if len(blocks) != arguments.macro_count:
        problems.append(f"{len(blocks)} macros, expected {arguments.macro_count}")
    core = design.core(lef)
    boxes = {}
    for name, item in blocks.items():
        if item["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        if item["orient"] not in MACRO_ORIENTS:
            problems.append(f"{name} has orientation {item['orient']}")
        boxes[name] = design.box(name, lef)
        if core and not (core[0] - 1e-6 <= boxes[name][0] and boxes[name][2] <= core[2] + 1e-6
                         and core[1] - 1e-6 <= boxes[name][1] and boxes[name][3] <= core[3] + 1e-6):
            problems.append(f"{name} leaves the core")

    # keep-outs, where the rows start around each macro
    configured = [config.get("MACRO_ROWS_HALO_X"), config.get("MACRO_ROWS_HALO_Y")]
    cells = [(name, item) for name, item in design.components.items()
             if name not in blocks and item["location"] is not None and item["cell"] in lef.macros]
    intruders = 0
    for name, box in boxes.items():
        halo = blocks[name]["halo"]
        if halo is None and None not in configured:
            halo = (float(configured[0]), float(configured[1])) * 2
        if halo is None:
            problems.append(f"{name} has no keep-out (no HALO in the DEF, no MACRO_ROWS_HALO_X and _Y)")
            continue
        zone = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for other, keep in boxes.items():
            if other < name and overlap(box, keep):
                problems.append(f"{other} overlaps {name}")
        for cell_name, item in cells:
            width, height = lef.macros[item["cell"]]["size"]
            x, y = item["location"]
            if overlap(zone, (x, y, x + width, y + height)):
                intruders += 1
    if intruders:
        problems.append(f"{intruders} standard cells in macro keep-outs")

    # channel in front of each macro's pins
    for name, box in boxes.items():
        side = macro_pin_edge(lef, blocks[name]["cell"], blocks[name]["orient"])
        if side is None:
            continue
        gaps = []
        for other, facing in boxes.items():
            if other == name:
                continue
            if side in ("west", "east") and facing[1] < box[3] and box[1] < facing[3]:
                gaps.append(box[0] - facing[2] if side == "west" else facing[0] - box[2])
            if side in ("south", "north") and facing[0] < box[2] and box[0] < facing[2]:
                gaps.append(box[1] - facing[3] if side == "south" else facing[1] - box[3])
        if core:
            gaps.append({"west": box[0] - core[0], "east": core[2] - box[2],
                         "south": box[1] - core[1], "north": core[3] - box[3]}[side])
        gaps = [gap for gap in gaps if gap >= -1e-6]
        if gaps and min(gaps) < PIN_CHANNEL - 1e-6:
            problems.append(f"{name} has {min(gaps):.2f} um in front of its {side} pins")
    detail = f"{len(blocks)} macros"
    return not problems, "; ".join(problems) if problems else detail


def pin_side(design, location):
    x0, y0, x1, y1 = design.die
    x, y = location
    distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get)


def required_side(name):
    for prefix in SOUTH_ORDER:
        if name.startswith(prefix):
            return "south"
    for prefix in NORTH:
        if name == prefix or (prefix.endswith(("_", "[")) and name.startswith(prefix)):
            return "north"
    return None


def check_pins(arguments, lef, design):
    problems = []
    signal_pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    strays, unplaced, wrong = [], [], []
    for name, pin in sorted(signal_pins.items()):
        side = required_side(name)
        if side is None:
            strays.append(name)
        elif pin["location"] is None:
            unplaced.append(name)
        elif pin_side(design, pin["location"]) != side:
            wrong.append(f"{name} on the {pin_side(design, pin['location'])} edge")
    if strays:
        problems.append(f"{len(strays)} pins of no interface ({', '.join(strays[:4])})")
    if unplaced:
        problems.append(f"{len(unplaced)} pins not placed ({', '.join(unplaced[:4])})")
    if wrong:
        problems.append(f"{len(wrong)} pins on the wrong edge ({', '.join(wrong[:4])})")

    # south order, interface by interface and bit by bit
    spans = []
    for prefix in SOUTH_ORDER:
        xs = [pin["location"][0] for name, pin in signal_pins.items()
              if name.startswith(prefix) and pin["location"] is not None]
        if not xs:
            problems.append(f"no {prefix} pins")
            continue
        spans.append((prefix, min(xs), max(xs)))
    for (first, _, first_end), (second, second_start, _) in zip(spans, spans[1:]):
        if first_end >= second_start:
            problems.append(f"{first} pins reach east of the first {second} pin")
    buses = defaultdict(list)
    for name, pin in signal_pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and required_side(name) == "south" and pin["location"] is not None:
            buses[match.group(1)].append((int(match.group(2)), pin["location"][0]))
    for bus, bits in sorted(buses.items()):
        xs = [x for _, x in sorted(bits)]
        if any(later <= earlier for earlier, later in zip(xs, xs[1:])):
            problems.append(f"{bus} bits do not ascend west to east")
    detail = f"{len(signal_pins)} signal pins"
    return not problems, "; ".join(problems) if problems else detail


def read_tsv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def check_chain_report(arguments):
    if not arguments.chains:
        return False, "no chain report given"
    rows = read_tsv(arguments.chains)
    problems = []
    clocks = Counter(row["clock"] for row in rows)
    if dict(clocks) != CHAINS:
        problems.append(f"chains by clock {dict(clocks)}, expected {CHAINS}")
    for row in rows:
        if row["last_is_first_stage"] != "no":
            problems.append(f"chain {row['chain']} ends on a synchronizer's first stage")
    if arguments.order:
        chain_clock = {row["chain"]: row["clock"] for row in rows}
        for row in read_tsv(arguments.order):
            if row["clock"] != chain_clock.get(row["chain"]):
                problems.append(f"chain {row['chain']} mixes {chain_clock.get(row['chain'])} and {row['clock']}")
                break
    lengths = sorted(int(row["length"]) for row in rows)
    detail = f"{len(rows)} chains, {lengths[0] if lengths else 0} to {lengths[-1] if lengths else 0} flops"
    return not problems, "; ".join(problems) if problems else detail


def check_chain_length(arguments):
    if not arguments.chains:
        return False, "no chain report given"
    chains = defaultdict(list)
    for row in read_tsv(arguments.chains):
        chains[row["clock"]].append((row["chain"], int(row["length"])))
    if not chains:
        return False, "no chains in the report"
    problems, summaries = [], []
    for clock, lengths in sorted(chains.items()):
        total = sum(length for _, length in lengths)
        if total <= 0:
            problems.append(f"the {clock} chains hold no flops")
            continue
        mean = total / len(lengths)
        shortest = min(length for _, length in lengths)
        longest = max(length for _, length in lengths)
        worst = max(longest - mean, mean - shortest)
        spread = f"{shortest} to {longest}" if shortest != longest else f"{shortest}"
        noun = "chain" if len(lengths) == 1 else "chains"
        summaries.append(f"{clock}: {len(lengths)} {noun} of {spread} flops, at most {100 * worst / mean:.2f}% "
                         f"from the mean of {mean:.1f}")

        # integer form of |length - mean| <= CHAIN_BALANCE_PERCENT% of the mean
        outside = [f"{chain} ({length} flops)" for chain, length in lengths
                   if 100 * abs(length * len(lengths) - total) > CHAIN_BALANCE_PERCENT * total]
        if outside:
            problems.append(f"{clock} chains {', '.join(outside)} lie more than {CHAIN_BALANCE_PERCENT}% "
                            f"from the mean of {mean:.1f} flops")
    if problems:
        return False, "; ".join(problems + summaries)
    return True, "; ".join(summaries)


def read_pending(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def check_chain_trace(arguments, lef, design):
    if not arguments.chains:
        return False, "no chain report given"
    netlist = Netlist(design, lef)
    problems = []
    chained = set()
    lockups = 0
    for row in read_tsv(arguments.chains):
        index = row["chain"]
        elements, broken = netlist.trace_chain(index)
        flops = [inst for kind, inst in elements if kind == "flop"]
        chained.update(flops)
        lockups += len(elements) - len(flops)
        if broken:
            problems.append(f"chain {index} {broken}")
            continue
        if len(flops) != int(row["length"]):
            problems.append(f"chain {index} holds {len(flops)} flops, the report says {row['length']}")
        clocks = {netlist.clock(inst)[0] for inst in flops}
        if clocks != {row["clock"]}:
            problems.append(f"chain {index} runs on {sorted(map(str, clocks))}")
        if flops and netlist.first_stage(flops[-1]):
            problems.append(f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
        for before, after in zip(elements, elements[1:]):
            if before[0] == after[0] == "flop" and netlist.clock(before[1])[1] != netlist.clock(after[1])[1]:
                problems.append(f"chain {index} crosses from {before[1]} to {after[1]} without a lockup latch")
                break
    flops = [name for name, item in design.components.items() if item["cell"].startswith(("SDF", "DFF"))]
    spares = [name for name in flops if name.startswith("spare_")]
    unchained = [name for name in flops if name not in chained and not name.startswith("spare_")]
    if unchained:
        problems.append(f"{len(unchained)} flops in no chain ({', '.join(unchained[:3])})")
    stitched = [name for name in spares if name in chained]
    if stitched:
        problems.append(f"{len(stitched)} spare flops in a chain ({', '.join(stitched[:3])})")
    detail = f"{len(chained)} flops and {lockups} lockup latches traced from scan_in to scan_out"
    if spares:
        detail += f", {len(spares)} spare flops off the chains"
    return not problems, "; ".join(problems) if problems else detail


def check_layers(arguments, config):
    if not Path(arguments.config).exists():
        return False, f"{arguments.config} not found"
    value = config.get("MAX_ROUTING_LAYER")
    if value is None:
        return False, "MAX_ROUTING_LAYER is not set"
    return value == MAX_ROUTING_LAYER, f"MAX_ROUTING_LAYER {value}"


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    lef_folder = flow_home / "platforms" / "asap7" / "lef"
    base_lefs = [lef_folder / "asap7_tech_1x_201209.lef"] + [
        lef_folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    checks = ["utilization", "die", "macros", "pins", "chain_report", "chain_length", "chain_trace", "layers"]

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--floorplan-def", help="design at the start of placement, for utilization")
    parser.add_argument("--config", default=str(REPOSITORY / "flow" / "config.mk"))
    parser.add_argument("--chains", help="chain report (scan_chains.tsv)")
    parser.add_argument("--order", help="chain order (scan_order.tsv)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--macro", default=MACRO, help="the register file's cell")
    parser.add_argument("--macro-count", type=int, default=MACRO_COUNT)
    parser.add_argument("--pending", default=str(REPOSITORY / "tb" / "pending"), help="pending list")
    parser.add_argument("--only", help=f"comma-separated subset of {','.join(checks)}")
    arguments = parser.parse_args()

    selected = arguments.only.split(",") if arguments.only else checks
    unknown = set(selected) - set(checks)
    if unknown:
        sys.exit(f"unknown checks: {', '.join(sorted(unknown))}")

    lef = Lef()
    for path in base_lefs + [lef_folder / f"{arguments.macro}.lef"] + [Path(path) for path in arguments.lef]:
        lef.read(path)
    design = Def(arguments.placed)
    config = {}
    if Path(arguments.config).exists():
        config = read_config(arguments.config)
        platform = read_config(flow_home / "platforms" / "asap7" / "config.mk")
        config = {**platform, **config}

    runners = {
        "utilization": lambda: check_utilization(arguments, lef, design),
        "die": lambda: check_die(arguments, lef, design),
        "macros": lambda: check_macros(arguments, lef, design, config),
        "pins": lambda: check_pins(arguments, lef, design),
        "chain_report": lambda: check_chain_report(arguments),
        "chain_length": lambda: check_chain_length(arguments),
        "chain_trace": lambda: check_chain_trace(arguments, lef, design),
        "layers": lambda: check_layers(arguments, config),
    }
    # a miss listed in the pending list as layout_NAME is printed as open and
    # does not fail the run; a listed check that passes fails, so the row goes
    pending = read_pending(Path(arguments.pending))
    failed = False
    for name in selected:
        try:
            ok, detail = runners[name]()
        except (OSError, KeyError, ValueError) as error:
            ok, detail = False, f"could not run ({error!r})"
        key = f"layout_{name}"
        if key in pending and not ok:
            print(f"OPEN {name}: {detail} (pending: {pending[key]})")
            continue
        if key in pending:
            ok, detail = False, f"{detail}; passes, so remove {key} from the pending list"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed |= not ok
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
