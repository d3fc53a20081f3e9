#!/usr/bin/env python3
import gzip
import hashlib
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent
CASES = TESTS / "cases"
SCRIPTS = TESTS.parent / "flow" / "scripts"
MODELS = "func_ss shift_ss"
PROGRAM = "layoutprog"
GOOD = "views_good_access.txt"


def run(records=None, views=None, tech=CASES / "views_tech.lef"):
    command = [sys.executable, str(TESTS / "check_views.py"), "--models", MODELS, "--programs", PROGRAM,
               "--sources", str(CASES / "views_sources.toml"), "--tech", str(tech)]
    if records:
        command += ["--records", str(CASES / records)]
    if views:
        command += ["--views", str(views)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def build_folder(manifest, folder):
    """Writes the files of a case, '=== NAME' then its text; SHA256SUMS is computed unless the case gives one."""
    files = {}
    name = None
    for line in (CASES / manifest).read_text().splitlines():
        if line.startswith("=== "):
            name = line[4:]
            files[name] = []
        else:
            files[name].append(line)
    for name, lines in files.items():
        text = ("\n".join(lines) + "\n").encode()
        if name.endswith(".gz"):
            text = gzip.compress(text, mtime=0)
        (folder / name).write_bytes(text)
    if "SHA256SUMS" not in files:
        sums = "".join(f"{hashlib.sha256((folder / name).read_bytes()).hexdigest()}  {name}\n" for name in sorted(files))
        (folder / "SHA256SUMS").write_text(sums)


class GoodViews(unittest.TestCase):
    def test_passes(self):
        code, output = run(GOOD)
        self.assertEqual(code, 0, output)
        self.assertNotIn("FAIL", output)
        self.assertIn("PASS pins: names, directions and bus widths agree "
                      "(lef 9, func_ss 9, shift_ss 9, netlist 9)", output)
        self.assertIn("PASS lef_pins: the 9 signal pins", output)
        self.assertIn("PASS lef_supplies: 3 VDD and 3 VSS feed points", output)
        self.assertIn("PASS lef_obstructions: obstructions cover the outline on every routed layer "
                      "(M1, M2, M3, M4, M5, M6, M7, M8); supply pins on M9, clear of the obstructions by the "
                      "minimum spacing (M9 at least 0.040 um)", output)
        self.assertIn("PASS resets: rst_n and presetn are pins without arcs in the 2 models", output)
        self.assertIn("views: func_ss rst_n reaches u_core_reset.first_stage$_DFF_P_/D in 41.3 ps", output)
        self.assertIn("PASS timing: each model without derate within 10 ps of the netlist with the block's derates",
                      output)
        self.assertIn("PASS derate: the delay arcs of the 2 models carry the constraints' derate "
                      "(late and early 1.05 and 0.95)", output)
        self.assertIn("PASS exempt", output)

    def test_model_against_derated_netlist(self):
        code, output = run(GOOD)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"scan +in +611\.1 +610\.5 +\+0\.6 +-267\.9 +-271\.7 +\+3\.8")
        self.assertIn("views: func_ss output arrival without derate against the netlist's: late 1.050 to 1.051 on "
                      "7 interfaces, early 0.950 to 0.952 on 7 interfaces", output)

    def test_chip_derate_on_top_is_shown_not_judged(self):
        code, output = run(GOOD)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"s_axi_ +out +-289\.3 +-250\.6 +-38\.7")
        self.assertIn("views: func_ss under a chip's derate on top reads the outputs 21.8 to 38.8 ps at setup and "
                      "14.4 to 23.5 ps at hold pessimistic, the inputs within 2.7 ps", output)

    def test_folder_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            build_folder("views_folder_good.txt", Path(folder))
            code, output = run(GOOD, folder)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS files: 11 views and SHA256SUMS", output)
        self.assertIn("PASS sums: SHA256SUMS lists the 11 views and every sum matches", output)
        self.assertIn("PASS marks: the 6 committed views", output)
        self.assertIn("PASS derate", output)


class BadViews(unittest.TestCase):
    cases = [
        ("views_lef_missing.txt", "pins", "lef: 1 of 9 netlist ports missing (m_axi_wvalid)"),
        ("views_direction.txt", "pins", "shift_ss: 1 of 9 pins with another direction (apb_prdata[0] input)"),
        ("views_bus_width.txt", "pins", "func_ss: 1 of 3 buses unlike the netlist's (s_axi_wdata 3 bits [2:0])"),
        ("views_lef_place.txt", "lef_pins", "1 of 9 signal pins unlike the DEF in shape, layer or place "
                                            "(s_axi_wdata[0] DEF M7 (11.072, 0.000, 11.104, 0.480))"),
        ("views_lef_layer.txt", "lef_pins", "(m_axi_wvalid DEF M5 (120.576, 0.000, 120.600, 0.480))"),
        ("views_lef_outline.txt", "lef_pins", "outline 245.920 x 123.200 um against the die's 245.920 x 122.960 um"),
        ("views_supply_off.txt", "lef_supplies", "3 of 6 feed points on no LEF pin shape of their net and layer "
                                                 "(VDD M9 (59.552, 41.000)"),
        ("views_supply_none.txt", "lef_supplies", "the LEF has no supply pins"),
        ("views_obstruction.txt", "lef_obstructions", "1 of 8 routed layers not obstructed over the outline (M4)"),
        ("views_obstruction_part.txt", "lef_obstructions", "not obstructed over the outline (M8)"),
        ("views_supply_covered.txt", "lef_obstructions", "M9: 1 of 1 obstruction shapes over supply pin shapes, "
                                                         "which the chip cannot reach ((0.000, 0.000, 245.920, "
                                                         "122.960) over VDD (59.312, 2.151, 59.792, 120.969))"),
        ("views_supply_near.txt", "lef_obstructions", "M9: 1 of 5 obstruction shapes within the minimum spacing of "
                                                      "0.040 um of supply pin shapes ((0.000, 2.111, 58.772, 121.009) "
                                                      "0.020 um from VSS (58.792, 2.151, 59.272, 120.969))"),
        ("views_supply_open_m8.txt", "lef_obstructions", "lef_obstructions: 1 of 8 routed layers not obstructed over "
                                                         "the outline (M8)\n"),
        ("views_reset_arc.txt", "resets", "func_ss: arcs on rst_n 2"),
        ("views_reset_none.txt", "resets", "func_ss: presetn reaches no register in the netlist"),
        ("views_timing.txt", "timing", "1 of 56 checks off by more than 10 ps "
                                       "(shift_ss st_ out setup: model +24.1 ps from the netlist)"),
        ("views_one_path.txt", "timing", "func_ss cm_ in setup: a path in the netlist only"),
        ("views_derate_unscaled.txt", "derate", "func_ss: late delay arcs not scaled by 1.05, output arrival against "
                                                "the netlist's s_axi_ 1.000"),
        ("views_derate_split.txt", "views", "the netlist.func_ss session gives no single late derate of the block's "
                                            "cells and nets (cells 1.05, nets 1.10)"),
        ("views_exempt.txt", "exempt", "shift_ss cm_ out setup: exempt -38.8 ps from the plain reading"),
        ("views_exempt_untried.txt", "exempt", "func_ss: the chip's derate moves no input or output slack of the "
                                               "model by over 1 ps, so the exemption is untried"),
        ("views_unfinished.txt", "views", "the model.shift_ss session did not finish"),
        ("views_unparsed.txt", "views", "cannot read the netlist.func_ss record 'slack derated cm_ in setup fast'"),
        ("views_unparsed_shape.txt", "views", "cannot read the pins record 'shape lef clk M5 122.9280 122.4800'"),
        ("views_missing_record.txt", "views", "no derated hold record for apb_ out in the netlist session"),
        ("views_layout_supply.txt", "views", "the layout session listed no routed layers of supply nets"),
        ("views_none.txt", "views", "No such file"),
    ]

    def test_each_fails(self):
        for records, check, message in self.cases:
            with self.subTest(records=records):
                code, output = run(records)
                self.assertEqual(code, 1, output)
                self.assertIn(f"FAIL {check}", output)
                self.assertIn(message, output)


class BadTechnology(unittest.TestCase):
    def test_layer_without_spacing(self):
        code, output = run(GOOD, tech=CASES / "views_tech_unset.lef")
        self.assertEqual(code, 1, output)
        self.assertIn("views_tech_unset.lef sets no spacing on M9", output)

    def test_absent(self):
        code, output = run(GOOD, tech=CASES / "views_tech_absent.lef")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL views: cannot read the technology LEF", output)


class BadFolders(unittest.TestCase):
    cases = [
        ("views_folder_missing.txt", "views", "1 views missing from"),
        ("views_folder_sums.txt", "sums", "1 sums that differ (cowlitz_asr.lef)"),
        ("views_folder_generated.txt", "marks", "cowlitz_asr_func_ss.lib: line 2 a generated-by line"),
        ("views_folder_path.txt", "marks", "cowlitz_asr_func.sdc: line 3 the path /opt/kits/asap7/lib/cells_SS.lib"),
        ("views_folder_date.txt", "marks", "cowlitz_asr.lef: line 2 a date"),
        ("views_folder_program.txt", "marks", f"cowlitz_asr.v.gz: line 2 the program {PROGRAM}"),
        ("views_folder_unmarked.txt", "marks", "cowlitz_asr_shift_ss.lib does not start with the make views line"),
        ("views_folder_unscaled.txt", "derate", "cowlitz_asr_func_ss.lib: the first line names no derate step; "
                                                "cowlitz_asr_func_ss.lib: no note of the derate in its delay arcs"),
        ("views_folder_factor.txt", "derate", "cowlitz_asr_shift_ss.lib: delay arcs derated late 1.1 and early 0.9, "
                                              "the constraints set 1.05 and 0.95"),
    ]

    def test_each_fails(self):
        for manifest, check, message in self.cases:
            with self.subTest(manifest=manifest), tempfile.TemporaryDirectory() as folder:
                build_folder(manifest, Path(folder))
                code, output = run(GOOD, folder)
                self.assertEqual(code, 1, output)
                self.assertIn(f"FAIL {check}", output)
                self.assertIn(message, output)


class SupplyPins(unittest.TestCase):
    frame = ["     RECT  0 0 245.92 2.111 ;", "     RECT  0 2.111 58.752 121.009 ;",
             "     RECT  59.832 2.111 108.672 121.009 ;", "     RECT  109.752 2.111 245.92 121.009 ;",
             "     RECT  0 121.009 245.92 122.96 ;"]

    def rewrite(self, source, tech="views_tech.lef"):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "cowlitz_asr.lef"
            result = subprocess.run([sys.executable, str(SCRIPTS / "lef_supply_pins.py"), "--tech", str(CASES / tech),
                                     str(source), str(out)], capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr, out.read_bytes() if out.exists() else b""

    def test_frames_the_supply_pins(self):
        code, output, text = self.rewrite(CASES / "views_abstract.lef")
        self.assertEqual(code, 0, output)
        self.assertIn("M9 obstruction rewritten from 1 to 5 rectangles, 0.04 um clear of 4 supply pin shapes", output)
        before = (CASES / "views_abstract.lef").read_text().splitlines()
        after = text.decode().splitlines()
        at = before.index("    LAYER M9 ;") + 1
        self.assertEqual(after, before[:at] + self.frame + before[at + 1:])

    def test_repeats_byte_for_byte(self):
        _, _, first = self.rewrite(CASES / "views_abstract.lef")
        with tempfile.TemporaryDirectory() as folder:
            again = Path(folder) / "again.lef"
            again.write_bytes(first)
            _, _, second = self.rewrite(again)
        self.assertEqual(first, second)

    def test_rewritten_obstruction_passes(self):
        _, _, text = self.rewrite(CASES / "views_abstract.lef")
        lines = text.decode().splitlines()
        boxes = []
        for line in lines[len(lines) - lines[::-1].index("    LAYER M9 ;"):]:
            if not line.strip().startswith("RECT"):
                break
            boxes.append(" ".join(f"{float(value):.4f}" for value in line.split()[1:5]))
        self.assertEqual(len(boxes), 5)
        records = (CASES / "views_supply_covered.txt").read_text().replace(
            "pins obstruction M9 0.0000 0.0000 245.9200 122.9600\n",
            "".join(f"pins obstruction M9 {box}\n" for box in boxes))
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "records.txt"
            path.write_text(records)
            code, output = run(path)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS lef_obstructions", output)

    def test_refuses_a_layer_without_supply_pins(self):
        text = (CASES / "views_abstract.lef").read_text().replace("      LAYER M9 ;", "      LAYER M8 ;")
        with tempfile.TemporaryDirectory() as folder:
            source = Path(folder) / "source.lef"
            source.write_text(text)
            code, output, _ = self.rewrite(source)
        self.assertEqual(code, 1, output)
        self.assertIn("the LEF has no supply pin shapes on M9", output)

    def test_refuses_a_layer_without_spacing(self):
        code, output, text = self.rewrite(CASES / "views_abstract.lef", "views_tech_unset.lef")
        self.assertEqual(code, 1, output)
        self.assertIn("views_tech_unset.lef sets no spacing on M9", output)
        self.assertEqual(text, b"")


class DerateModel(unittest.TestCase):
    def derate(self, text):
        with tempfile.TemporaryDirectory() as folder:
            model = Path(folder) / "cowlitz_asr_func_ss.lib"
            model.write_text(text)
            result = subprocess.run([sys.executable, str(SCRIPTS / "derate_model.py"), "--early", "0.95",
                                     "--late", "1.05", str(model)], capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr, model.read_text()

    def test_scales_delay_arcs_only(self):
        code, output, text = self.derate((CASES / "views_model.lib").read_text())
        self.assertEqual(code, 0, output)
        self.assertIn("4 delay arcs scaled, 1 early and late pairs", output)
        self.assertTrue(text.startswith("/* generated by make views (flow/scripts/views.tcl, delay arcs derated by "
                                        "flow/scripts/derate_model.py) from the routed layout */\n"))
        self.assertIn("  /* Delay arcs carry the block's derate, late 1.05 and early 0.95. */\n", text)
        # early and late delays, the clock tree arcs, then transitions and a check left as written
        for values in ("299.91,321.54", "298.85,315.87", "357.71,381.59", "361.92,380.68", "246.58,247.93",
                       "396.36,397.86", "410.09,411.57", "46.44,49.88", "46.51,49.92", "317.2,319.11"):
            self.assertIn(f'values("{values}"', text)

    def test_refuses_a_second_pass(self):
        _, _, text = self.derate((CASES / "views_model.lib").read_text())
        code, output, _ = self.derate(text)
        self.assertEqual(code, 1, output)
        self.assertIn("has its delay arcs derated already", output)

    def test_refuses_unpaired_arcs(self):
        text = (CASES / "views_model.lib").read_text().replace("        sdf_cond : \"1'b1\";\n", "")
        code, output, _ = self.derate(text)
        self.assertEqual(code, 1, output)
        self.assertIn("apb_pready has 0 early and 2 late rising_edge arcs from pclk, not one of each", output)

    def test_refuses_a_slower_early_arc(self):
        text = (CASES / "views_model.lib").read_text().replace("        sdf_cond : \"1'b1\";\n", "")
        text = text.replace("        timing_type : rising_edge;\n        cell_rise(template_4)",
                            "        timing_type : rising_edge;\n        sdf_cond : \"1'b1\";\n        cell_rise(template_4)")
        code, output, _ = self.derate(text)
        self.assertEqual(code, 1, output)
        self.assertIn("the early rising_edge arc of apb_pready from pclk is slower than the late one", output)


if __name__ == "__main__":
    unittest.main()
