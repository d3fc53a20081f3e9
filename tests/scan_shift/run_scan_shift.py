#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a placed or routed netlist.

The simulator command (--simulator or SIMULATOR) takes one file list (-f) and
must run the kit's cell models with their specify blocks off.
"""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def read_chains(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    lengths = {int(row["chain"]): int(row["length"]) for row in rows}
    if sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"scan shift: chain numbers in {path} are not 0 to {len(lengths) - 1}")
    return [lengths[index] for index in range(len(lengths))]


def macro_stub(lef_path, name):
    """A black box of the macro, with its outputs unknown."""
    ports = {}
    current = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        elif words[:1] == ["DIRECTION"] and current:
            ports[current] = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
            current = None
    buses = {}
    for pin, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, [direction.lower(), -1])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    declarations = []
    for base, (direction, high) in buses.items():
        width = f"[{high}:0] " if high >= 0 else ""
        kind = "output" if direction == "output" else "input"
        declarations.append(f"  {kind} {width}{base}")
    body = [f"  assign {base} = 'x;" for base, (direction, _) in buses.items() if direction == "output"]
    return f"module {name} (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="placed or routed Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain report (scan_chains.tsv)")
    parser.add_argument("--top", default="cowlitz_asr")
    parser.add_argument("--out", default=str(REPOSITORY / "build" / "scan" / "shift"))
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-model", default=str(REPOSITORY / "sim" / "fakeregfile_128x64.v"),
                        help="the macro's model; a black box is made from its LEF if this is missing")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if not arguments.simulator:
        sys.exit("scan shift: no simulator given (--simulator or SIMULATOR), so the test did not run")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(flow_home) / "platforms" / "asap7"
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    lengths = read_chains(arguments.chains)
    with open(out / "scan_chains.svh", "w") as stream:
        stream.write(f"localparam int CHAINS = {len(lengths)};\n")
        stream.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        stream.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")

    # the kit models only the RVT flavour, and the others share its function
    netlist = Path(arguments.netlist).read_text()
    netlist = re.sub(r"_ASAP7_75t_(L|SL|SRAM)\b", "_ASAP7_75t_R", netlist)
    (out / "netlist.v").write_text("`timescale 1ns / 1ps\n" + netlist)

    macro_model = Path(arguments.macro_model).resolve()
    if arguments.macro in netlist and not macro_model.exists():
        macro_model = out / f"{arguments.macro}_stub.v"
        macro_model.write_text(macro_stub(platform / "lef" / f"{arguments.macro}.lef", arguments.macro))
        print(f"scan shift: {arguments.macro} is a black box")

    files = [f"-v {platform / 'verilog' / 'stdcell' / name}" for name in CELL_MODELS]
    if arguments.macro in netlist:
        files.append(f"-v {macro_model}")
    files += [
        f"+incdir+{out}",
        f"+define+DUT={arguments.top}",
        f"+seed={arguments.seed}",
        str(out / "netlist.v"),
        str(HERE / "tb_scan_shift.sv"),
    ]
    (out / "files.f").write_text("\n".join(files) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", str(out / "files.f")]
    print("scan shift:", " ".join(command))
    result = subprocess.run(command, cwd=out, capture_output=True, text=True)
    (out / "shift.log").write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith(("chain ", "SCAN SHIFT", "Error", "error", "%Error")):
            print(line)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        sys.exit(f"scan shift: failed, see {out / 'shift.log'}")


if __name__ == "__main__":
    main()
