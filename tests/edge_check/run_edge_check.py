#!/usr/bin/env python3
"""RTL simulation of the bench in which every tracker entry register may change only on a rising edge of clk."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from bench_sources import ROOT, listed, macro_models, rtl  # noqa: E402

BUILD = ROOT / os.environ.get("EDGE_BUILD", "build/tb/edge_check")
CHECKER = "tests/edge_check/asr_entry_edge_checker.sv"
RUNS = ["+test=workload +seed=1", "+test=errors +seed=6"]
TRACKERS = 3


def build():
    shutil.rmtree(BUILD / "obj", ignore_errors=True)
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [*rtl(), *macro_models(), *listed(ROOT / "tb" / "files.f"), CHECKER]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "--top-module", "cowlitz_asr_tb", "-Mdir", str(BUILD / "obj"), "-o", "edge_check",
               "-j", "8", *sources]
    with open(BUILD / "build.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return done.returncode == 0


def run_name(arguments):
    return arguments.replace("+", "").replace(" ", ",")


# a run passes with the bench's pass, one checker summary for each tracker and no violation
def judge(arguments, text):
    name = run_name(arguments)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    violations = [line.split(": ", 1)[1] for line in lines if line.startswith("EDGE CHECK FAIL: ")]
    summaries = [re.match(r"EDGE CHECK (PASS|FAIL): (\S+), (\d+) register changes", line) for line in lines]
    summaries = [match for match in summaries if match]
    if violations:
        return False, violations[0], 0
    if len(summaries) != TRACKERS:
        return False, f"{name} printed {len(summaries)} checker summaries, not {TRACKERS}", 0
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        return False, f"the bench failed in {name}", 0
    changes = sum(int(match.group(3)) for match in summaries)
    if changes == 0:
        return False, f"no tracker entry changed in {name}", 0
    return True, "", changes


def main():
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    if not build():
        print(f"edge_check: FAIL, the bench did not build (see {(BUILD / 'build.log').relative_to(ROOT)})")
        return 1

    # runs side by side
    running = []
    for arguments in RUNS:
        log = open(BUILD / f"{run_name(arguments)}.log", "w")
        command = [str(BUILD / "obj" / "edge_check"), *arguments.split(), f"+period_ns={period}"]
        running.append((arguments, log, subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                                          stdin=subprocess.DEVNULL)))
    total = 0
    for arguments, log, process in running:
        try:
            process.wait(timeout=300)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        log.close()
    for arguments, log, process in running:
        passed, reason, changes = judge(arguments, Path(log.name).read_text())
        if process.returncode != 0 and passed:
            passed, reason = False, f"{run_name(arguments)} exited with {process.returncode}"
        if not passed:
            print(f"edge_check: FAIL, {reason}")
            return 1
        total += changes

    print(f"edge_check: PASS, {total} entry register changes in {len(RUNS)} runs, each on a rising edge of clk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
