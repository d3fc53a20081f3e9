#!/usr/bin/env python3
"""Unit test of the derivative's memory wrapper, in the simulator that WRAPPER_SIMULATE names.

The command takes the source files and +plusargs after it, compiles and runs at once, and exits
non-zero on an error.
"""

import argparse
import fcntl
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RTL = ROOT / "build" / "rf64" / "rtl"
SCRATCH = ROOT / "build" / "rf64" / "wrapper"
BENCH = HERE / "asr_sram_2p_tb.sv"
SOURCES = [
    ("rtl", RTL / "asr_sram_2p.sv"),
    ("rtl", RTL / "asr_sram_bank.sv"),
    ("rtl", RTL / "asr_clock_gate.sv"),
    ("sim", ROOT / "sim" / "ICGx1_ASAP7_75t_L.v"),
    ("sim", ROOT / "sim" / "fakeregfile_64x64.v"),
    ("bench", BENCH),
]
PASS = re.compile(r"^WRAPPER PASS: (\d+) reads checked, (\d+) clock edges checked \(seed (\d+), (\d+) cycles, .*\)$")
ERROR = re.compile(r"WRAPPER FAIL|%Error|%Fatal|\berror\b|\bfatal\b|assert", re.IGNORECASE)


def shown(path):
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def prepare(folder, patch):
    """The derivative's RTL, copied with the models and the bench into the scratch folder; None or a reason."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    # one build at a time
    with open(SCRATCH / "rtl.lock", "w") as lock, open(folder / "make.log", "w") as log:
        fcntl.flock(lock, fcntl.LOCK_EX)
        done = subprocess.run(["make", "--no-print-directory", "DESIGN=rf64", "rf64_rtl"], cwd=ROOT,
                              stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        if done.returncode != 0:
            return f"the derivative's RTL did not build (see {shown(folder / 'make.log')})"
        for subfolder, source in SOURCES:
            if not source.is_file():
                return f"{shown(source)} is missing"
            (folder / subfolder).mkdir(exist_ok=True)
            shutil.copy(source, folder / subfolder / source.name)
    if patch:
        with open(folder / "patch.log", "w") as log:
            done = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(folder),
                                   "-i", str(patch.resolve())], stdout=log, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL)
        if done.returncode != 0:
            return f"{shown(patch)} did not apply (see {shown(folder / 'patch.log')})"
    return None


def simulate(folder, seed, cycles, timeout):
    """Run the bench; returns the exit status, or None with a reason when it did not run."""
    command = shlex.split(os.environ.get("WRAPPER_SIMULATE", ""))
    if not command:
        return None, "WRAPPER_SIMULATE is not set, so the test did not run"
    sources = [f"{subfolder}/{source.name}" for subfolder, source in SOURCES]
    with open(folder / "sim.log", "w") as log:
        try:
            done = subprocess.run([*command, *sources, f"+seed={seed}", f"+cycles={cycles}"], cwd=folder,
                                  stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=timeout)
        except FileNotFoundError:
            return None, f"{command[0]} was not found, so the test did not run"
        except subprocess.TimeoutExpired:
            return None, f"the simulation ran over {timeout} s"
    return done.returncode, ""


# exit 0, one pass line, no error
def judge(folder, status):
    log = folder / "sim.log"
    if not log.is_file():
        return False, f"no log at {shown(log)}", ""
    lines = log.read_text(errors="replace").splitlines()
    errors = [line.strip() for line in lines if ERROR.search(line)]
    passes = [match for match in map(PASS.match, lines) if match]
    if errors:
        return False, errors[0], ""
    if status != 0:
        return False, f"the simulator exited with {status} (see {shown(log)})", ""
    if len(passes) != 1:
        return False, f"{len(passes)} pass lines in {shown(log)}, not 1", ""
    reads, edges, seed, cycles = passes[0].groups()
    if int(reads) == 0 or int(edges) == 0:
        return False, "the bench checked nothing", ""
    return True, "", f"{reads} reads checked, {edges} clock edges checked, {cycles} cycles, seed {seed}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", type=Path, help="fault to apply with patch -p1 in the scratch folder")
    parser.add_argument("--expect-fail", metavar="TEXT", help="the run must fail with TEXT in its log")
    parser.add_argument("--name", help="scratch folder under build/rf64/wrapper (the patch's name, or clean)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000, help="cycles of the random phase")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    name = arguments.name or (arguments.patch.stem if arguments.patch else "clean")
    if not re.fullmatch(r"[\w.-]+", name):
        sys.exit(f"wrapper: {name!r} is not a folder name")
    folder = SCRATCH / name
    label = f"wrapper {name}"
    if arguments.patch and not arguments.patch.is_file():
        print(f"{label}: FAIL, no patch {arguments.patch}")
        return 1

    start = time.monotonic()
    reason = prepare(folder, arguments.patch)
    if reason:
        print(f"{label}: FAIL, {reason}")
        return 1
    status, reason = simulate(folder, arguments.seed, arguments.cycles, arguments.timeout)
    elapsed = time.monotonic() - start
    if status is None:
        print(f"{label}: FAIL, {reason}")
        return 1
    passed, reason, summary = judge(folder, status)

    if arguments.expect_fail is not None:
        text = (folder / "sim.log").read_text(errors="replace") if (folder / "sim.log").is_file() else ""
        if passed:
            print(f"{label}: FAIL, the run passed but should fail with {arguments.expect_fail!r} ({summary})")
            return 1
        if arguments.expect_fail not in text:
            print(f"{label}: FAIL, the run failed without {arguments.expect_fail!r}: {reason}")
            return 1
        print(f"{label}: FAILS AS EXPECTED in {elapsed:.1f} s, {reason}")
        return 0

    if not passed:
        print(f"{label}: FAIL, {reason}")
        return 1
    print(f"{label}: PASS in {elapsed:.1f} s, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
