#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"


def run(layout, checks, chains="chains_traced.tsv", config="flow_good.mk"):
    command = [sys.executable, str(TESTS / "check_layout.py"), "--def", str(CASES / layout),
               "--only", checks, "--macro-count", "2", "--chains", str(CASES / chains),
               "--config", str(CASES / config), "--pending", str(CASES / "pending_none")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class GoodLayout(unittest.TestCase):
    def test_passes(self):
        code, output = run("layout_good.def", "die,macros,pins,chain_trace,layers")
        self.assertEqual(code, 0, output)
        self.assertNotIn("FAIL", output)

    def test_chain_across_gate_copies_passes(self):
        # flops below two copies of one gate are on one branch
        code, output = run("layout_gate_copies.def", "chain_trace")
        self.assertEqual(code, 0, output)

    def test_chain_report_passes(self):
        code, output = run("layout_good.def", "chain_report", chains="chains_good.tsv")
        self.assertEqual(code, 0, output)

    def test_balanced_chains_pass(self):
        code, output = run("layout_good.def", "chain_length", chains="chains_balanced.tsv")
        self.assertEqual(code, 0, output)
        self.assertIn("PASS chain_length: clk: 15 chains of 1249 to 1250 flops", output)


class ChainBalance(unittest.TestCase):
    def lengths(self, lengths):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = Path(folder.name) / "chains.tsv"
        rows = ["chain\tclock\tlength\tlockups\tfirst\tlast\tlast_is_first_stage"]
        rows += [f"{index}\tclk\t{length}\t0\tfirst\tlast\tno" for index, length in enumerate(lengths)]
        path.write_text("\n".join(rows) + "\n")
        return run("layout_good.def", "chain_length", chains=path)

    def test_limit(self):
        # a mean of 1,010 flops allows 10.1 either side
        code, output = self.lengths([1000, 1020])
        self.assertEqual(code, 0, output)
        code, output = self.lengths([1000, 1021])
        self.assertEqual(code, 1, output)
        self.assertIn("0 (1000 flops), 1 (1021 flops) lie more than 1%", output)


class BadLayouts(unittest.TestCase):
    cases = [
        ("layout_good.def", "utilization", "chains_traced.tsv", "flow_good.mk", "target 46"),
        ("layout_aspect.def", "die", "chains_traced.tsv", "flow_good.mk", "2.400 to 1"),
        ("layout_pin_north.def", "pins", "chains_traced.tsv", "flow_good.mk", "s_axi_wdata[1] on the north edge"),
        ("layout_south_order.def", "pins", "chains_traced.tsv", "flow_good.mk", "east of the first m_axi_ pin"),
        ("layout_bit_order.def", "pins", "chains_traced.tsv", "flow_good.mk", "do not ascend"),
        ("layout_macro_orient.def", "macros", "chains_traced.tsv", "flow_good.mk", "orientation FS"),
        ("layout_narrow_channel.def", "macros", "chains_traced.tsv", "flow_good.mk", "4.00 um in front"),
        ("layout_keepout.def", "macros", "chains_traced.tsv", "flow_good.mk", "in macro keep-outs"),
        ("layout_broken_chain.def", "chain_trace", "chains_traced.tsv", "flow_good.mk", "has no driver"),
        ("layout_sync_end.def", "chain_trace", "chains_traced.tsv", "flow_good.mk", "first stage"),
        ("layout_no_lockup.def", "chain_trace", "chains_traced.tsv", "flow_good.mk", "without a lockup latch"),
        ("layout_spare_chained.def", "chain_trace", "chains_traced.tsv", "flow_good.mk", "1 spare flops in a chain"),
        ("layout_good.def", "chain_length", "chains_too_long.tsv", "flow_good.mk", "clk chains 3 (1201 flops) lie more than 1%"),
        ("layout_good.def", "chain_length", "chains_unbalanced.tsv", "flow_good.mk", "clk chains 14 (1230 flops) lie more than 1%"),
        ("layout_good.def", "chain_report", "chains_clocks.tsv", "flow_good.mk", "chains by clock"),
        ("layout_good.def", "chain_report", "chains_sync_end.tsv", "flow_good.mk", "first stage"),
        ("layout_good.def", "layers", "chains_traced.tsv", "flow_top_layer.mk", "MAX_ROUTING_LAYER M9"),
    ]

    def test_each_fails(self):
        for layout, check, chains, config, message in self.cases:
            with self.subTest(layout=layout, check=check, chains=chains, config=config):
                code, output = run(layout, check, chains, config)
                self.assertEqual(code, 1, output)
                self.assertIn(f"FAIL {check}", output)
                self.assertIn(message, output)


if __name__ == "__main__":
    unittest.main()
