#!/usr/bin/env python3
"""Four-state simulation from power-up in which no control output of the top may be unknown after reset."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bench_sources import ROOT, cell_models, macro_models, rtl, top_header  # noqa: E402

BUILD = ROOT / os.environ.get("XCHECK_BUILD", "build/tb/xcheck")
BENCH = "tests/reset_xcheck_tb.sv"


# SIMULATOR, from tools/tools.mk, takes one file list, which also names the top
def simulate(name, sources, seed):
    listing = BUILD / f"{name}.f"
    options = ["--timescale 1ns/1ps", "--top reset_xcheck_tb", f"--seed {seed}"]
    listing.write_text("\n".join(options + [str(source) for source in sources]) + "\n")
    command = shlex.split(os.environ["SIMULATOR"]) + ["-f", str(listing)]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = BUILD / f"{name}.log"
    log.write_text(done.stdout + done.stderr)
    passed = done.returncode == 0 and "XCHECK PASS" in done.stdout
    return passed, done.stdout + done.stderr


def broken_top():
    """The top's ports, every output zero but cm_valid, which is left unknown."""
    header = top_header()
    outputs = re.findall(r"output\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", header)
    body = [f"  assign {name} = {'1bx' if name == 'cm_valid' else 0};".replace("1bx", "1'bx") for name in outputs]
    path = BUILD / "broken_top.sv"
    path.write_text(header + "\n" + "\n".join(body) + "\nendmodule\n")
    return path


# the check must first fail on a top whose cm_valid is unknown, so that its pass on the RTL means something
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if not os.environ.get("SIMULATOR"):
        print("reset X check: FAIL, SIMULATOR is not set; run it through make, which takes it from tools/tools.mk")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)

    caught, _ = simulate("broken", [broken_top(), BENCH], options.seed)
    if caught:
        print("reset X check: FAIL, the check passed a top whose cm_valid is unknown")
        return 1

    passed, output = simulate("rtl", [*rtl(), *macro_models(), *cell_models(BUILD), BENCH], options.seed)
    for line in output.splitlines():
        if re.search(r"XCHECK|unknown|rror", line):
            print(line)
    print(f"reset X check: {'PASS' if passed else 'FAIL'} (log in {BUILD.relative_to(ROOT)}/rtl.log)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
