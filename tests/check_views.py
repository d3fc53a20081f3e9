#!/usr/bin/env python3
"""Read the hand-off views as a new user would, and compare their pins and their port timing at SS."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DESIGN = "cowlitz_asr"
INTERFACES = ["s_axi_", "m_axi_", "sc_", "st_", "cm_", "apb_", "scan"]
# the reset bound is a set_max_delay -ignore_clock_latency, which the model can
# only carry as a setup arc that holds the clock latency, so these rows are shown
# and not judged
RESETS = ["rst_n", "presetn"]
CLOCKS = ["clk", "pclk"]
SOURCES = ["lef", "slow", "fast", "netlist"]
SESSIONS = ["pins", "model", "netlist"]
# the model lumps each port's routed net into a pin capacitance, which moves the
# port driver's delay and slew by a few ps
TOLERANCE = 10.0
DONE = "check_views: done"
VIEW_FILES = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_slow.lib", f"{DESIGN}_fast.lib",
              f"{DESIGN}_slow.spef", f"{DESIGN}_typical.spef", f"{DESIGN}_fast.spef",
              f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"]
SHOWN = 4


class ViewsError(Exception):
    pass


def short(items):
    items = list(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(str(item) for item in items[:SHOWN]) + more


def run_session(step, arguments, wrapper=None):
    command = shlex.split(os.environ.get("PNR_RUN", ""))
    if not command:
        raise ViewsError("PNR_RUN is not set to the router command of tools/tools.mk")
    environment = dict(os.environ, STEP=step, VIEWS=str(Path(arguments.views).resolve()), DESIGN=DESIGN,
                       SDC=str(Path(arguments.sdc).resolve()), INTERFACES=" ".join(INTERFACES + RESETS),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    if wrapper:
        environment["WRAPPER"] = str(wrapper.resolve())
    log = Path(arguments.out) / f"{step}.log"
    try:
        result = subprocess.run(command + [str(REPOSITORY / "flow" / "scripts" / "check_views.tcl")],
                                env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise ViewsError(f"the {step} session ran over {arguments.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ViewsError(f"the {step} session ended with {result.returncode} (see {log})")
    return result.stdout.splitlines()


def read_records(path):
    """A recorded run: each line is the session's name and one line it printed."""
    sessions = {step: [] for step in SESSIONS}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        step, _, rest = line.partition(" ")
        if step not in sessions:
            raise ViewsError(f"{path} line {number} names no session")
        sessions[step].append(rest)
    return sessions


def finished(step, lines):
    if DONE not in lines:
        raise ViewsError(f"the {step} session did not finish")


def parse_pins(lines):
    pins = {source: {} for source in SOURCES}
    supplies = defaultdict(list)
    for line in lines:
        if not line.startswith("pin "):
            continue
        words = line.split()
        if len(words) != 5 or words[1] not in pins or words[3] not in ("input", "output", "inout"):
            raise ViewsError(f"cannot read the pin record '{line}'")
        _, source, name, direction, use = words
        if use in ("power", "ground"):
            supplies[source].append(name)
        else:
            pins[source][name] = direction
    for source in SOURCES:
        if not pins[source]:
            raise ViewsError(f"the pins session listed no pins of the {source} view")
    return pins, supplies


def buses(names):
    widths = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            widths[match.group(1)].append(int(match.group(2)))
    return {bus: (len(bits), min(bits), max(bits)) for bus, bits in widths.items()}


def compare_pins(pins):
    problems = []
    reference = pins["netlist"]
    reference_buses = buses(reference)
    for source in ("lef", "slow", "fast"):
        seen = pins[source]
        missing = sorted(set(reference) - set(seen))
        extra = sorted(set(seen) - set(reference))
        turned = sorted(f"{name} {seen[name]}" for name in set(seen) & set(reference) if seen[name] != reference[name])
        if missing:
            problems.append(f"{source}: {len(missing)} of {len(reference)} netlist ports missing ({short(missing)})")
        if extra:
            problems.append(f"{source}: {len(extra)} of {len(seen)} pins not in the netlist ({short(extra)})")
        if turned:
            problems.append(f"{source}: {len(turned)} of {len(seen)} pins with another direction ({short(turned)})")
        widths = buses(seen)
        unequal = sorted(f"{bus} {width[0]} bits [{width[2]}:{width[1]}]"
                         for bus, width in widths.items() if reference_buses.get(bus) != width)
        unequal += sorted(f"{bus} absent" for bus in set(reference_buses) - set(widths))
        if unequal:
            problems.append(f"{source}: {len(unequal)} of {len(reference_buses)} buses unlike the netlist's ({short(unequal)})")
    return problems


def parse_timing(step, lines):
    slacks = {}
    arrivals = {}
    for line in lines:
        words = line.split()
        if line.startswith("slack "):
            if len(words) != 5 or words[2] not in ("in", "out") or words[3] not in ("setup", "hold"):
                raise ViewsError(f"cannot read the {step} record '{line}'")
            try:
                value = None if words[4] == "none" else float(words[4])
            except ValueError:
                raise ViewsError(f"cannot read the {step} record '{line}'")
            slacks[(words[1], words[2], words[3])] = value
        elif line.startswith("arrival "):
            if len(words) != 3:
                raise ViewsError(f"cannot read the {step} record '{line}'")
            arrivals[words[1]] = float(words[2])
    return slacks, arrivals


def write_wrapper(ports, path):
    widths = buses(ports)
    declared = []
    for name, direction in sorted(ports.items()):
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and match.group(1) in widths:
            if match.group(1) not in [entry[1] for entry in declared]:
                _, low, high = widths[match.group(1)]
                declared.append((direction, match.group(1), f"[{high}:{low}] "))
        else:
            declared.append((direction, name, ""))
    lines = [f"module {DESIGN}_top ({', '.join(name for _, name, _ in declared)});"]
    lines += [f"  {direction} {width}{name};" for direction, name, width in declared]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for _, name, _ in declared)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def number(value):
    return "none" if value is None else f"{value:.1f}"


def compare_timing(model, netlist):
    problems = []
    rows = []
    for interface in INTERFACES + RESETS:
        for direction in ("in", "out"):
            cells = [interface, direction]
            for check in ("setup", "hold"):
                key = (interface, direction, check)
                if key not in model or key not in netlist:
                    raise ViewsError(f"no {check} record for {interface} {direction} in the "
                                     f"{'model' if key not in model else 'netlist'} session")
                first, second = model[key], netlist[key]
                if first is None and second is None:
                    cells += ["none", "none", ""]
                    continue
                if first is None or second is None:
                    cells += [number(first), number(second), "path in one only"]
                    if interface not in RESETS:
                        problems.append(f"{interface} {direction} {check}: a path in the "
                                        f"{'netlist' if first is None else 'model'} only")
                    continue
                difference = first - second
                cells += [number(first), number(second), f"{difference:+.1f}"]
                if interface not in RESETS and abs(difference) > TOLERANCE:
                    problems.append(f"{interface} {direction} {check}: model {difference:+.1f} ps from the netlist")
            if not all(cell == "none" for cell in cells[2:] if cell):
                rows.append(cells)
    return rows, problems


def print_table(rows, arrivals):
    print("views: worst slack at SS in ps, with the func budgets counted from the clock port edge in both sessions")
    print(f"views: sign-off counts them from the mean clock arrival, "
          f"{' and '.join(f'{clock} {value:.1f} ps' for clock, value in arrivals.items())} later")
    header = ["interface", "path", "setup model", "netlist", "difference", "hold model", "netlist", "difference"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index > 1 else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print(f"views: difference is model minus netlist, positive where the model is optimistic; "
          f"{' and '.join(RESETS)} are shown and not judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/views", help="folder of the hand-off views")
    parser.add_argument("--out", help="folder for the sessions' logs and the model's wrapper; default VIEWS/check")
    parser.add_argument("--sdc", default=str(REPOSITORY / "constraints" / "func.sdc"), help="func constraints")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--records", help="judge a recorded run instead of running the sessions")
    arguments = parser.parse_args()
    arguments.out = arguments.out or str(Path(arguments.views) / "check")

    failed = False
    try:
        if arguments.records:
            print(f"views: judging the recorded sessions of {arguments.records}")
            sessions = read_records(arguments.records)
        else:
            absent = [name for name in VIEW_FILES if not (Path(arguments.views) / name).is_file()]
            if absent:
                raise ViewsError(f"{len(absent)} views missing from {arguments.views} ({short(absent)})")
            print(f"PASS files: {len(VIEW_FILES)} views in {arguments.views}")
            Path(arguments.out).mkdir(parents=True, exist_ok=True)
            sessions = {"pins": run_session("pins", arguments)}

        finished("pins", sessions["pins"])
        pins, supplies = parse_pins(sessions["pins"])
        problems = compare_pins(pins)
        counts = ", ".join(f"{source} {len(pins[source])}" for source in SOURCES)
        print(f"{'FAIL' if problems else 'PASS'} pins: "
              f"{'; '.join(problems) if problems else f'names, directions and bus widths agree ({counts})'}")
        failed |= bool(problems)
        if supplies:
            print(f"views: supply pins outside the comparison: "
                  f"{'; '.join(f'{source} {short(sorted(names))}' for source, names in supplies.items())}")

        if not arguments.records:
            wrapper = Path(arguments.out) / f"{DESIGN}_top.v"
            write_wrapper(pins["netlist"], wrapper)
            for step in ("model", "netlist"):
                sessions[step] = run_session(step, arguments, wrapper)
        for step in ("model", "netlist"):
            finished(step, sessions[step])
        model, _ = parse_timing("model", sessions["model"])
        netlist, arrivals = parse_timing("netlist", sessions["netlist"])
        if set(arrivals) != set(CLOCKS):
            raise ViewsError(f"the netlist session gave the mean clock arrival of {short(sorted(arrivals)) or 'no clock'}")
        rows, problems = compare_timing(model, netlist)
        print_table(rows, arrivals)
        judged = 2 * 2 * len(INTERFACES)
        print(f"{'FAIL' if problems else 'PASS'} timing: "
              f"{f'{len(problems)} of {judged} checks off by more than {TOLERANCE:.0f} ps ({short(problems)})' if problems else f'model within {TOLERANCE:.0f} ps of the netlist on every interface'}")
        failed |= bool(problems)
    except (OSError, ViewsError) as error:
        print(f"FAIL views: {error}")
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
