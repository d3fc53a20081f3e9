#!/usr/bin/env python3
"""Compare the testbench's runs in two simulators.

Each run of design.json's plusargs must have a log in both folders, named as
`make bench` names them, and each log must end its run with BENCH PASS and
hold exactly one line of each kind below. The lines must be equal in both:

  AW timing: ... W timing: ...   digests of the cycles of every AW and W
                                 handshake on the accelerator's port
  N bursts, N beats, ...         the run's totals and its cycle count
  FIGURE NAME VALUE              every figure, in order

A missing log or line, a failed run or a difference fails the comparison.
"""
import argparse
import json
import os
import sys

KINDS = ("AW timing:", "bursts,")


def run_names(design):
    with open(design) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    return [args.replace("+", "").replace(" ", ",") for args in plusargs]


def read_run(path):
    """The compared lines of one log, or a list of problems."""
    if not os.path.isfile(path):
        return None, [f"{path}: no log"]
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    problems = []
    found = {}
    for kind in KINDS:
        matches = [line for line in lines if (line.startswith(kind) if kind.endswith(":") else kind in line)]
        if len(matches) != 1:
            problems.append(f"{path}: {len(matches)} lines with '{kind}', not 1")
        else:
            found[kind] = matches[0]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        problems.append(f"{path}: verdicts {verdicts}, not one BENCH PASS")
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    if errors:
        problems.append(f"{path}: {len(errors)} error lines, the first: {errors[0]}")
    return (found, figures), problems


def compare(design, first, second):
    problems = []
    names = run_names(design)
    if not names:
        return ["design.json lists no runs"]
    for name in names:
        one, p1 = read_run(os.path.join(first, name + ".log"))
        two, p2 = read_run(os.path.join(second, name + ".log"))
        problems += p1 + p2
        if p1 or p2:
            continue
        for kind in KINDS:
            if one[0][kind] != two[0][kind]:
                problems.append(f"{name}: '{one[0][kind]}' against '{two[0][kind]}'")
        if one[1] != two[1]:
            problems.append(f"{name}: figures {one[1]} against {two[1]}")
        if not problems:
            print(f"same {name}: {one[0]['AW timing:']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--first", required=True, help="the logs of one simulator")
    parser.add_argument("--second", required=True, help="the logs of the other")
    args = parser.parse_args()
    problems = compare(args.design, args.first, args.second)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"compare_bench: {len(problems)} differences or faults")
        return 1
    print(f"compare_bench: every run of {args.design} agrees between {args.first} and {args.second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
