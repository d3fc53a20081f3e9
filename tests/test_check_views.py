#!/usr/bin/env python3
import subprocess
import sys
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"


def run(records):
    command = [sys.executable, str(TESTS / "check_views.py"), "--records", str(CASES / records)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class GoodViews(unittest.TestCase):
    def test_passes(self):
        code, output = run("views_good.txt")
        self.assertEqual(code, 0, output)
        self.assertNotIn("FAIL", output)
        self.assertIn("PASS pins: names, directions and bus widths agree (lef 8, slow 8, fast 8, netlist 8)", output)
        self.assertIn("PASS timing", output)


class BadViews(unittest.TestCase):
    cases = [
        ("views_lef_missing.txt", "pins", "lef: 1 of 8 netlist ports missing (m_axi_wvalid)"),
        ("views_direction.txt", "pins", "fast: 1 of 8 pins with another direction (apb_prdata[0] input)"),
        ("views_bus_width.txt", "pins", "slow: 1 of 3 buses unlike the netlist's (s_axi_wdata 3 bits [2:0])"),
        ("views_timing.txt", "timing", "1 of 28 checks off by more than 10 ps (st_ out setup: model +24.3 ps from the netlist)"),
        ("views_one_path.txt", "timing", "cm_ in setup: a path in the netlist only"),
        ("views_unfinished.txt", "views", "the model session did not finish"),
        ("views_unparsed.txt", "views", "cannot read the netlist record 'slack cm_ in setup fast'"),
        ("views_missing_record.txt", "views", "no hold record for apb_ out in the netlist session"),
        ("views_none.txt", "views", "No such file"),
    ]

    def test_each_fails(self):
        for records, check, message in self.cases:
            with self.subTest(records=records):
                code, output = run(records)
                self.assertEqual(code, 1, output)
                self.assertIn(f"FAIL {check}", output)
                self.assertIn(message, output)


if __name__ == "__main__":
    unittest.main()
