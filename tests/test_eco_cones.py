#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "eco_cones.py"


def netlist(ports, body):
    declarations = "\n".join(f"  {line};" for line in ports)
    names = ", ".join(line.split()[-1] for line in ports)
    cells = "\n".join(f"  {line};" for line in body)
    return f"module top ({names});\n{declarations}\n{cells}\nendmodule\n"


SAME_PORTS = ["input clk", "input a", "input b", "output y"]

SAME_OLD = netlist(SAME_PORTS, [
    "AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1))",
    "DFFHQNx1_ASAP7_75t_R \\r$_DFF_P_  (.CLK(clk), .D(n1), .QN(r_n))",
    "NOR2xp33_ASAP7_75t_R g2 (.A(a), .B(r_n), .Y(n2))",
    "DFFHQNx1_ASAP7_75t_R \\s$_DFF_P_  (.CLK(clk), .D(n2), .QN(s_n))",
    "ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(n1), .SE(1'b0), .GCLK(gclk))",
    "INVx1_ASAP7_75t_R g3 (.A(s_n), .Y(y))",
])

SAME_NEW = netlist(SAME_PORTS, [
    "NAND2xp5_ASAP7_75t_R h1 (.A(b), .B(a), .Y(m1))",
    "INVx1_ASAP7_75t_R h2 (.A(m1), .Y(m2))",
    "DFFHQNx1_ASAP7_75t_R \\r$_DFF_P_  (.CLK(clk), .D(m2), .QN(x_n))",
    "INVx1_ASAP7_75t_R h3 (.A(a), .Y(m3))",
    "INVx1_ASAP7_75t_R h4 (.A(x_n), .Y(m4))",
    "AND2x2_ASAP7_75t_R h5 (.A(m3), .B(m4), .Y(m5))",
    "DFFHQNx1_ASAP7_75t_R \\s$_DFF_P_  (.CLK(clk), .D(m5), .QN(z_n))",
    "ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(m2), .SE(1'b0), .GCLK(gclk))",
    "INVx1_ASAP7_75t_R h6 (.A(z_n), .Y(y))",
])

COUNTER_PORTS = ["input clk", "input rst", "input scan_en", "input scan_in", "output scan_out"]

# cnt[1] resets to 0
COUNTER_OLD = netlist(COUNTER_PORTS, [
    "NOR2xp33_ASAP7_75t_R g0 (.A(rst), .B(c0_n), .Y(d0))",
    "DFFHQNx1_ASAP7_75t_R \\cnt[0]$_SDFF_PP0_  (.CLK(clk), .D(d0), .QN(c0_n))",
    "NOR2xp33_ASAP7_75t_R g1 (.A(rst), .B(c1_n), .Y(d1))",
    "DFFHQNx1_ASAP7_75t_R \\cnt[1]$_SDFF_PP0_  (.CLK(clk), .D(d1), .QN(c1_n))",
    "TIELOx1_ASAP7_75t_R t0 (.L(zero))",
    "BUFx2_ASAP7_75t_R g2 (.A(zero), .Y(scan_out))",
])

# cnt[1] resets to 1
COUNTER_NEW = netlist(COUNTER_PORTS, [
    "NOR2xp33_ASAP7_75t_R g0 (.A(rst), .B(c0_n), .Y(d0))",
    "DFFHQNx1_ASAP7_75t_R \\cnt[0]$_SDFF_PP0_  (.CLK(clk), .D(d0), .QN(c0_n))",
    "INVx1_ASAP7_75t_R g1 (.A(rst), .Y(rst_n))",
    "NAND2xp5_ASAP7_75t_R g2 (.A(rst_n), .B(c1_n), .Y(d1))",
    "DFFHQNx1_ASAP7_75t_R \\cnt[1]$_SDFF_PP1_  (.CLK(clk), .D(d1), .QN(c1_n))",
    "TIELOx1_ASAP7_75t_R t0 (.L(zero))",
    "BUFx2_ASAP7_75t_R g3 (.A(zero), .Y(scan_out))",
])

COUNTER_ROUTED = netlist(COUNTER_PORTS, [
    "BUFx2_ASAP7_75t_R rst_buffer (.A(rst), .Y(net7))",
    "TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_tie_low))",
    "NOR2xp33_ASAP7_75t_R g0 (.A(net7), .B(c0_n), .Y(d0))",
    "SDFHx1_ASAP7_75t_R \\cnt[0]$_SDFF_PP0_  (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in), .QN(c0_n))",
    "DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk), .D(c0_n), .Q(lockup_q))",
    "NOR2xp33_ASAP7_75t_R g1 (.A(net7), .B(c1_n), .Y(d1))",
    "SDFHx1_ASAP7_75t_R \\cnt[1]$_SDFF_PP0_  (.CLK(clk), .D(d1), .SE(scan_en), .SI(lockup_q), .QN(c1_n))",
    "BUFx2_ASAP7_75t_R scan_out_buffer (.A(c1_n), .Y(scan_out))",
    "OR2x2_ASAP7_75t_R spare_0_or2_0 (.A(spare_0_tie_low), .B(spare_0_tie_low))",
    "SDFHx1_ASAP7_75t_R spare_0_flop_0 (.CLK(spare_0_tie_low), .D(spare_0_tie_low), "
    ".SE(spare_0_tie_low), .SI(spare_0_tie_low))",
    "FILLERxp5_ASAP7_75t_R filler_0 ()",
])

EDITS = """# cnt[1] resets to 1
instance\tpin\tfrom\tto\tfunction
spare_0_or2_0\tA\tspare_0_tie_low\tnet7\treset
spare_0_or2_0\tB\tspare_0_tie_low\td1\tthe old next state
spare_0_or2_0\tY\t-\teco_next\tthe new next state
cnt\\[1\\]$_SDFF_PP0_\tD\td1\teco_next\tcnt[1] takes the new next state
"""

WIDE_PORTS = ["input clk"] + [f"input i{index}" for index in range(24)]

# an AND of 24 inputs against a constant: one assignment in 2^24 tells them apart
WIDE_OLD = netlist(WIDE_PORTS, [
    f"AND4x1_ASAP7_75t_R a{group} (.A(i{4 * group}), .B(i{4 * group + 1}), .C(i{4 * group + 2}), "
    f".D(i{4 * group + 3}), .Y(p{group}))" for group in range(6)] + [
    "AND3x1_ASAP7_75t_R b0 (.A(p0), .B(p1), .C(p2), .Y(q0))",
    "AND3x1_ASAP7_75t_R b1 (.A(p3), .B(p4), .C(p5), .Y(q1))",
    "AND2x2_ASAP7_75t_R c0 (.A(q0), .B(q1), .Y(all_ones))",
    "DFFHQNx1_ASAP7_75t_R \\hit$_DFF_P_  (.CLK(clk), .D(all_ones), .QN(hit_n))",
])

WIDE_NEW = netlist(WIDE_PORTS, [
    "TIELOx1_ASAP7_75t_R t0 (.L(zero))",
    "DFFHQNx1_ASAP7_75t_R \\hit$_DFF_P_  (.CLK(clk), .D(zero), .QN(hit_n))",
])


class Cones(unittest.TestCase):
    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = Path(folder.name)

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return str(path)

    def run_script(self, *arguments):
        report = str(self.folder / "report.tsv")
        result = subprocess.run([sys.executable, str(SCRIPT), "--report", report, *arguments],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_same_function_other_structure(self):
        code, output = self.run_script("compare", self.write("old.v", SAME_OLD), self.write("new.v", SAME_NEW))
        self.assertEqual(code, 0, output)
        self.assertIn("eco_cones: 0 of 3 registers differ", output)
        self.assertIn("same: 3 proved by exhaustive simulation", output)

    def test_reset_value_differs(self):
        code, output = self.run_script("compare", self.write("old.v", COUNTER_OLD),
                                       self.write("new.v", COUNTER_NEW))
        self.assertEqual(code, 0, output)
        self.assertIn("differs (exhaustive)   cnt[1] D: support 2: cnt[1] rst", output)
        self.assertIn("differs on 2 of 4 assignments", output)
        self.assertIn("eco_cones: 1 of 2 registers differ (2 flops): cnt[1]", output)
        rows = (self.folder / "report.tsv").read_text().splitlines()
        self.assertIn("cnt[1]\tflop\tdiffers (exhaustive)\tD\t", rows[1] + rows[2])

    def test_expected_registers(self):
        old, new = self.write("old.v", COUNTER_OLD), self.write("new.v", COUNTER_NEW)
        code, output = self.run_script("compare", old, new, "--expect", "cnt\\[1\\]")
        self.assertEqual(code, 0, output)
        code, output = self.run_script("compare", old, new, "--expect", "cnt[0]")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL unexpected: cnt[1]; missing: cnt[0]", output)

    def test_patch_fixes_reset_value(self):
        routed, new = self.write("routed.v", COUNTER_ROUTED), self.write("new.v", COUNTER_NEW)
        code, output = self.run_script("patch", self.write("edits.tsv", EDITS), routed, new)
        self.assertEqual(code, 0, output)
        self.assertIn("4 edits", output)
        self.assertIn("new nets: eco_next", output)
        self.assertIn("2 registers in the routed netlist only: scan_lockup_0_0, spare_0_flop_0", output)
        self.assertIn("PASS", output)

    def test_unpatched_fails(self):
        routed, new = self.write("routed.v", COUNTER_ROUTED), self.write("new.v", COUNTER_NEW)
        code, output = self.run_script("patch", "-", routed, new)
        self.assertEqual(code, 1, output)
        self.assertIn("eco_cones: 1 of 2 registers differ (2 flops): cnt[1]", output)
        self.assertIn("FAIL 1 differing, 0 missing from the routed netlist", output)

    def test_incomplete_patch_fails(self):
        routed, new = self.write("routed.v", COUNTER_ROUTED), self.write("new.v", COUNTER_NEW)
        edits = self.write("edits.tsv", "".join(EDITS.splitlines(True)[:-1]))
        code, output = self.run_script("patch", edits, routed, new)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL", output)

    def test_edit_on_wrong_net_cannot_run(self):
        routed, new = self.write("routed.v", COUNTER_ROUTED), self.write("new.v", COUNTER_NEW)
        edits = self.write("edits.tsv", EDITS.replace("B\tspare_0_tie_low", "B\tnet7"))
        code, output = self.run_script("patch", edits, routed, new)
        self.assertEqual(code, 2, output)
        self.assertIn("spare_0_or2_0/B is on spare_0_tie_low, not net7", output)

    def test_random_vectors_are_no_proof(self):
        old, new = self.write("old.v", WIDE_OLD), self.write("new.v", WIDE_NEW)
        code, output = self.run_script("compare", old, new)
        self.assertEqual(code, 0, output)
        self.assertIn("same: 0 proved by exhaustive simulation, 1 by 4096 random vectors only, "
                      "which is not a proof", output)
        code, output = self.run_script("--exhaustive-limit", "24", "compare", old, new)
        self.assertIn("differs on 1 of 16777216 assignments", output)
        self.assertIn("eco_cones: 1 of 1 registers differ (1 flop): hit", output)

    def test_unknown_cell_cannot_run(self):
        broken = SAME_NEW.replace("INVx1_ASAP7_75t_R h6", "INVx9_NOSUCH h6")
        code, output = self.run_script("compare", self.write("old.v", SAME_OLD), self.write("new.v", broken))
        self.assertEqual(code, 2, output)
        self.assertIn("no liberty cell for INVx9_NOSUCH", output)

    def test_missing_netlist_cannot_run(self):
        code, output = self.run_script("compare", self.write("old.v", SAME_OLD), str(self.folder / "none.v"))
        self.assertEqual(code, 2, output)
        self.assertIn("ERROR cannot read", output)


if __name__ == "__main__":
    unittest.main()
