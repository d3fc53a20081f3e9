#!/usr/bin/env python3
"""Tests of flow/scripts/power_accounting.py on a small made-up sign-off run:
it groups cells and power as named, and it fails where its sums miss the
run's figures, where a cell has no size, and where a figure is missing."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "power_accounting.py"

LEF = """VERSION 5.8 ;
MACRO DLLx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.81 BY 0.27 ;
END DLLx1_ASAP7_75t_R
MACRO BUFx4_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END BUFx4_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_R
END LIBRARY
"""

ROWS = [
    ("scan_lockup_0_0", "DLLx1_ASAP7_75t_R", 1e-6, 1e-7, 1e-9),
    ("clkbuf_leaf_0_clk", "BUFx4_ASAP7_75t_L", 2e-5, 3e-5, 2e-9),
    ("hold101", "BUFx4_ASAP7_75t_L", 4e-7, 1e-7, 1e-9),
    ("u_core.g0", "NAND2x1_ASAP7_75t_R", 3e-6, 2e-6, 1e-9),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ("u_sram.u_macro", "fakeregfile_128x64", 5e-3, 1e-5, 1e-4),
]


def make_run(rows=ROWS, drop_figure=None, area_offset=0.0):
    folder = Path(tempfile.mkdtemp())
    (folder / "power").mkdir()
    (folder / "cells.lef").write_text(LEF)
    sizes = {"DLLx1_ASAP7_75t_R": 0.2187, "BUFx4_ASAP7_75t_L": 0.1458, "NAND2x1_ASAP7_75t_R": 0.08748}
    with open(folder / "power" / "instances.tsv", "w") as stream:
        stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, internal, switching, leakage in rows:
            stream.write(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}\n")
    logic = [r for r in ROWS if r[1] in sizes]
    power = sum(r[2] + r[3] + r[4] for r in ROWS) * 1e3
    figures = {
        "power_mw": power, "macro_power_mw": (5e-3 + 1e-5 + 1e-4) * 1e3, "clock_power_mw": 0.05,
        "sequential_power_mw": 0.001, "combinational_power_mw": 0.005, "leakage_power_mw": 0.1,
        "internal_power_mw": 5.0, "switching_power_mw": 0.05,
        "cell_area_um2": sum(sizes[r[1]] for r in logic) + area_offset, "placed_cells": len(logic),
    }
    if drop_figure:
        del figures[drop_figure]
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    return folder


def run(folder):
    command = [sys.executable, str(SCRIPT), "--run", str(folder), "--lef", str(folder / "cells.lef"),
               "--macro", "fakeregfile_128x64", "--json", str(folder / "out.json")]
    return subprocess.run(command, capture_output=True, text=True)


class Accounting(unittest.TestCase):
    def test_groups(self):
        folder = make_run()
        result = run(folder)
        self.assertEqual(result.returncode, 0, result.stderr)
        groups = json.loads((folder / "out.json").read_text())["groups"]
        self.assertEqual(groups["lockup"]["cells"], 1)
        self.assertAlmostEqual(groups["lockup"]["area_um2"], 0.2187, places=6)
        self.assertEqual(groups["clock_tree"]["cells"], 1)
        self.assertEqual(groups["hold"]["cells"], 1)
        self.assertEqual(groups["other"]["cells"], 1)
        self.assertEqual(groups["physical"]["cells"], 1)
        self.assertEqual(groups["macro"]["cells"], 1)

    def test_sum_that_misses_the_report(self):
        result = run(make_run(area_offset=1.0))
        self.assertEqual(result.returncode, 1)
        self.assertIn("cell_area_um2 sums to", result.stderr)

    def test_row_left_out(self):
        result = run(make_run(rows=ROWS[1:]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("in the report", result.stderr)

    def test_cell_without_size(self):
        rows = ROWS + [("u_core.g1", "XOR2x1_ASAP7_75t_R", 1e-6, 1e-6, 1e-9)]
        result = run(make_run(rows=rows))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no LEF size for XOR2x1_ASAP7_75t_R", result.stderr)

    def test_missing_figure(self):
        result = run(make_run(drop_figure="macro_power_mw"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("lacks macro_power_mw", result.stderr)


if __name__ == "__main__":
    unittest.main()
