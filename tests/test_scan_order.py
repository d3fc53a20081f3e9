#!/usr/bin/env python3
"""Tests of flow/scripts/scan_order.py on small flop tables: the order keeps
each branch together, the chains within 1% of their mean, and the
synchronizer rule; tables that cannot be ordered fail."""

import random
import subprocess
import sys
import tempfile
import unittest
from collections import Counter
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "scan_order.py"


def write_table(path, flops):
    with open(path, "w") as stream:
        stream.write("instance\tx\ty\tclock\tbranch\tfirst_stage\n")
        for flop in flops:
            stream.write("\t".join(str(v) for v in flop) + "\n")


def run(flops, plans, extra=()):
    folder = Path(tempfile.mkdtemp())
    table = folder / "flops.tsv"
    order = folder / "order.tsv"
    write_table(table, flops)
    command = [sys.executable, str(SCRIPT), "--flops", str(table), "--out", str(order)]
    for plan in plans:
        command += ["--plan", plan]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    chains = {}
    if result.returncode == 0:
        lines = order.read_text().splitlines()
        assert lines[0] == "chain\tposition\tinstance"
        for line in lines[1:]:
            chain, position, name = line.split("\t")
            chains.setdefault(int(chain), []).append(name)
    return result, chains


def design(seed=1):
    """Three interleaved branches over one area, a small one, the root, and
    some first stages of both kinds."""
    rng = random.Random(seed)
    flops = []
    sizes = {"gate_a": 300, "gate_b": 300, "gate_c": 250, "gate_d": 12, "clk": 40}
    for branch, size in sizes.items():
        for k in range(size):
            x = rng.randrange(0, 200000, 54)
            y = rng.randrange(0, 100000, 270)
            level = 0
            if branch == "gate_d" and k < 3:
                level = 2
            elif branch == "gate_c" and k % 10 == 0:
                level = 1
            flops.append((f"{branch}_r{k}", x, y, "clk", branch, level))
    for k in range(20):
        flops.append((f"apb_r{k}", 1000 * k, 500, "pclk", "pclk" if k < 8 else "apb_gate", 0))
    return flops


class Order(unittest.TestCase):
    def test_branches_together_and_balanced(self):
        flops = design()
        result, chains = run(flops, ["clk:0-2", "pclk:3"])
        self.assertEqual(result.returncode, 0, result.stderr)
        info = {f[0]: f for f in flops}
        self.assertEqual(sorted(chains), [0, 1, 2, 3])
        self.assertEqual(sorted(n for c in chains.values() for n in c), sorted(info))
        lengths = [len(chains[c]) for c in (0, 1, 2)]
        mean = sum(lengths) / 3
        for length in lengths:
            self.assertLessEqual(abs(length - mean), 0.01 * mean)
        entries = Counter()
        for chain in chains.values():
            previous = None
            for name in chain:
                branch = info[name][4]
                if branch != previous:
                    entries[branch] += 1
                previous = branch
            # no chain ends on a first stage of either kind
            self.assertEqual(info[chain[-1]][5], 0)
            # a named first stage is followed by a flop of its own branch
            for a, b in zip(chain, chain[1:]):
                if info[a][5] == 2:
                    self.assertEqual(info[a][4], info[b][4])
        # each branch entered once, or twice where a cut splits it
        splits = sum(count - 1 for count in entries.values())
        self.assertLessEqual(splits, 2)
        self.assertEqual(entries["pclk"] + entries["apb_gate"], 2)

    def test_repeats(self):
        flops = design(seed=3)
        first = run(flops, ["clk:0-2", "pclk:3"])[1]
        second = run(list(reversed(flops)), ["clk:0-2", "pclk:3"])[1]
        self.assertEqual(first, second)

    def test_last_branch_of_first_stages(self):
        # the path would end on the far branch, which holds first stages alone
        flops = [(f"apb_r{k}", 100 * k, 0, "pclk", "apb_gate", 0) for k in range(20)]
        flops += [(f"sync_r{k}", 50000 + 100 * k, 0, "pclk", "sync", 1) for k in range(2)]
        result, chains = run(flops, ["pclk:0"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertTrue(chains[0][-1].startswith("apb_r"))


class Refusals(unittest.TestCase):
    def test_branch_of_first_stages_only(self):
        flops = [(f"sync_r{k}", 100 * k, 0, "clk", "gate_s", 2) for k in range(3)]
        flops += [(f"data_r{k}", 100 * k, 500, "clk", "gate_t", 0) for k in range(30)]
        result, _ = run(flops, ["clk:0"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds only synchronizer first stages", result.stderr)

    def test_no_length_within_the_bound(self):
        flops = [(f"r{k}", 100 * k, 0, "clk", "gate_a", 0) for k in range(100)]
        result, _ = run(flops, ["clk:0-1"], ["--max-length", "40"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("leave no length", result.stderr)

    def test_clock_without_chain(self):
        flops = [(f"r{k}", 100 * k, 0, "clk", "gate_a", 0) for k in range(10)]
        flops += [("p0", 0, 0, "pclk", "pclk", 0)]
        result, _ = run(flops, ["clk:0"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("no chain in the plan", result.stderr)


if __name__ == "__main__":
    unittest.main()
