#!/usr/bin/env python3
import subprocess
import sys
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"


def run(design, order="pin_order_good.tsv"):
    command = [sys.executable, str(TESTS / "check_pin_order.py"), "--def", str(CASES / design),
               "--order", str(CASES / order)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class GoodPins(unittest.TestCase):
    def test_passes(self):
        code, output = run("pin_order_good.def")
        self.assertEqual(code, 0, output)
        self.assertNotIn("FAIL", output)
        self.assertIn("9 pins, each listed once and placed", output)


class BadPins(unittest.TestCase):
    cases = [
        ("pin_order_swapped.def", "pin_order_good.tsv", "order",
         "m_axi_wvalid at 5.000 um is not east of s_axi_wdata[2]"),
        ("pin_order_bits.def", "pin_order_good.tsv", "order",
         "s_axi_wdata[1] at 20.000 um is not east of s_axi_wdata[0]"),
        ("pin_order_north.def", "pin_order_good.tsv", "edges",
         "s_axi_wdata[1] on the north edge, listed south"),
        ("pin_order_layer.def", "pin_order_good.tsv", "layers", "clk on M4, listed M5"),
        ("pin_order_unplaced.def", "pin_order_good.tsv", "ports", "1 of 9 pins not placed (apb_psel)"),
        ("pin_order_extra_port.def", "pin_order_good.tsv", "ports", "not in the order file (cm_ready)"),
        ("pin_order_good.def", "pin_order_unknown_port.tsv", "ports", "not in the DEF (scan_in[2])"),
        ("pin_order_good.def", "pin_order_numbering.tsv", "order file", "numbered 1, 2, 2"),
        ("pin_order_good.def", "pin_order_columns.tsv", "order file", "line 6 has 5 fields"),
        ("pin_order_good.def", "pin_order_none.tsv", "order file", "No such file"),
        ("pin_order_none.def", "pin_order_good.tsv", "def", "No such file"),
    ]

    def test_each_fails(self):
        for design, order, check, message in self.cases:
            with self.subTest(design=design, order=order):
                code, output = run(design, order)
                self.assertEqual(code, 1, output)
                self.assertIn(f"FAIL {check}", output)
                self.assertIn(message, output)


if __name__ == "__main__":
    unittest.main()
