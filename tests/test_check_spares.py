#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent

CASES = TESTS / "cases"

CLUSTER = [("flop", "SDFHx1"), ("flop", "SDFHx1"), ("tie_low", "TIELOx1"), ("tie_high", "TIEHIx1"),
           ("xor2", "XOR2x1"), ("xor2", "XOR2x1"), ("nand2", "NAND2x2"), ("nand2", "NAND2x1"), ("nand2", "NAND2x1"),
           ("nor2", "NOR2x2"), ("nor2", "NOR2x1"), ("nor2", "NOR2x1"), ("ao22", "AO22x1"), ("ao22", "AO22x1"),
           ("inv", "INVx2"), ("inv", "INVx2"), ("inv", "INVx4"), ("buf", "BUFx2"), ("buf", "BUFx2"),
           ("buf", "BUFx4"), ("aoi21", "AOI21x1"), ("oai21", "OAI21x1")]
INPUTS = {"SDFHx1": ["CLK", "D", "SE", "SI"], "XOR2x1": ["A", "B"], "NAND2x1": ["A", "B"], "NAND2x2": ["A", "B"],
          "NOR2x1": ["A", "B"], "NOR2x2": ["A", "B"], "AO22x1": ["A1", "A2", "B1", "B2"], "INVx2": ["A"],
          "INVx4": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "AOI21x1": ["A1", "A2", "B"], "OAI21x1": ["A1", "A2", "B"]}
# two clusters 30 um apart among enough logic for an area share of 1.5%
CENTRES = [(15.0, 10.0), (45.0, 10.0)]
LOGIC = [(1.0 + 0.5 * (index % 116), 2.0 + 1.5 * (index // 116)) for index in range(1160)]
# logic nets that the credit patch starts from
SIGNALS = {"net5915": ["( logic_5 QN )"], "net5759": ["( logic_6 QN )"],
           "u_egress_stash._04422_": ["( logic_7 QN )", "( logic_4 D )"],
           "u_egress_stash._04417_": ["( logic_8 QN )", "( logic_3 D )"],
           "u_egress_stash._04410_": ["( logic_9 QN )", "( logic_2 D )"]}


def edit_list(path=CASES / "spares_credits.tsv"):
    rows = [line.split("\t") for line in path.read_text().splitlines() if line and not line.startswith("#")]
    return [tuple(row[:4]) for row in rows[1:]]


def layout(drop_cluster=None, float_pin=None, open_output=None, loose=None, far_cell=None, edits=()):
    components = []
    nets = {}
    for cluster, (cx, cy) in enumerate(CENTRES):
        if cluster == drop_cluster:
            continue
        name = f"spare_{cluster:02d}"
        counts = {}
        loads = []
        x = int(cx * 1000) - 6000
        for kind, cell in CLUSTER:
            index = counts.get(kind, 0)
            counts[kind] = index + 1
            instance = f"{name}_{kind}_{index}"
            status = "PLACED" if instance == loose else "FIXED"
            components.append(f"- {instance} {cell}_ASAP7_75t_R + {status} ( {x} {int(cy * 1000)} ) N ;")
            x += 540
            for pin in INPUTS.get(cell, []):
                if (instance, pin) != float_pin:
                    loads.append(f"( {instance} {pin} )")
            if instance == open_output:
                nets["probe"] = [f"( {instance} Y )", "( logic_0 A )"]
        nets[f"{name}_tie_low"] = [f"( {name}_tie_low_0 L )"] + loads
    nets.update({net: list(terms) for net, terms in SIGNALS.items()})

    # metal-only patch: each edit moves one pin between nets
    for instance, pin, source, target in edits:
        if drop_cluster is not None and instance.startswith(f"spare_{drop_cluster:02d}_"):
            continue
        term = f"( {instance} {pin} )"
        if source != "-":
            nets[source].remove(term)
        if target != "-":
            nets.setdefault(target, []).append(term)
    for index, (x, y) in enumerate(LOGIC):
        if index == 0 and far_cell:
            x, y = far_cell
        components.append(f"- logic_{index} DFFHQNx3_ASAP7_75t_R + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cowlitz_asr ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 60000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *(f"- {net} {' '.join(terms)} ;" for net, terms in nets.items()),
        "END NETS", "END DESIGN", ""])


class SpareCheck(unittest.TestCase):
    def run_check(self, text, clusters=2, used=None, fault=None):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = Path(folder.name) / "layout.def"
        path.write_text(text)
        if fault:
            built = subprocess.run([sys.executable, str(TESTS / "faults" / fault[0]), str(path), *fault[1:]],
                                   capture_output=True, text=True)
            self.assertEqual(built.returncode, 0, built.stdout + built.stderr)
        command = [sys.executable, str(TESTS / "check_spares.py"), "--def", str(path),
                   "--clusters", str(clusters)]
        if used:
            command += ["--used", str(used)]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_good(self):
        code, output = self.run_check(layout())
        self.assertEqual(code, 0, output)
        self.assertIn("PASS clusters: 2 complete clusters of 2 planned", output)
        self.assertIn("PASS reach", output)

    def test_cluster_removed(self):
        code, output = self.run_check(layout(drop_cluster=1))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL clusters: 1 complete clusters of 2 planned", output)
        self.assertIn("FAIL reach", output)

    def test_cluster_incomplete(self):
        text = "\n".join(line for line in layout().splitlines() if "spare_01_xor2_0 " not in line)
        code, output = self.run_check(text)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_01 lacks 1 xor2", output)

    def test_floating_input(self):
        code, output = self.run_check(layout(float_pin=("spare_00_flop_1", "CLK")))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL ties: 1 spare inputs not on a tie cell, first spare_00_flop_1/CLK", output)

    def test_connected_output(self):
        code, output = self.run_check(layout(open_output="spare_01_inv_0"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL outputs: 1 spare outputs are connected, first spare_01_inv_0/Y on probe", output)

    def test_loose_spare(self):
        code, output = self.run_check(layout(loose="spare_00_nand2_0"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL fixed: 1 spare cells are not fixed, first spare_00_nand2_0", output)

    def test_far_cell(self):
        code, output = self.run_check(layout(far_cell=(30.0, 50.0)))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL reach", output)
        self.assertIn("farthest logic_0", output)

    def test_used_as_listed(self):
        code, output = self.run_check(layout(edits=edit_list()), used=CASES / "spares_credits.tsv")
        self.assertEqual(code, 0, output)
        self.assertIn("PASS used: 4 spares connected as the edit list has them, 13 spare pins moved", output)
        self.assertIn("PASS ties: every input of an unused spare", output)
        self.assertIn("note spares left: 40 of 44 unused", output)
        self.assertIn("4 used (ao22 2, inv 1, nor2 1)", output)
        self.assertIn("(ao22 used up in spare_01)", output)
        self.assertIn("from spare_00", output)

    def test_patch_without_used(self):
        code, output = self.run_check(layout(edits=edit_list()))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL ties: 9 spare inputs not on a tie cell", output)
        self.assertIn("FAIL outputs: 4 spare outputs are connected", output)

    def test_used_unlisted_spare(self):
        code, output = self.run_check(layout(edits=edit_list()), used=CASES / "spares_credits.tsv",
                                      fault=("unlisted_spare.py", "spare_00_nand2_0"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL used: spare_00_nand2_0 is connected but not in the edit list", output)
        self.assertIn("FAIL ties: 1 spare inputs off their cluster's tie-low net, first spare_00_nand2_0/A on net5915",
                      output)

    def test_used_spare_still_tied(self):
        edits = [edit for edit in edit_list() if not edit[0].startswith("spare_01_ao22_1")]
        code, output = self.run_check(layout(edits=edits), used=CASES / "spares_credits.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL used: spare_01_ao22_1/A1 is still on spare_01_tie_low, the edit list moves it to net5759",
                      output)
        self.assertIn("(and 2 more)", output)

    def test_used_unlisted_input_cut(self):
        edits = edit_list() + [("spare_01_ao22_0", "B1", "spare_01_tie_low", "net5915")]
        code, output = self.run_check(layout(edits=edits), used=CASES / "spares_credits.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("PASS used", output)
        self.assertIn("FAIL ties: 1 spare inputs off their cluster's tie-low net, first spare_01_ao22_0/B1 on net5915",
                      output)

    def test_used_cluster_removed(self):
        code, output = self.run_check(layout(drop_cluster=1, edits=edit_list()), used=CASES / "spares_credits.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL clusters: 1 complete clusters of 2 planned", output)
        self.assertIn("FAIL used: spare_01_ao22_0 is in the edit list but not in the layout", output)

    def test_used_list_unparsed(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        broken = Path(folder.name) / "credits.tsv"
        broken.write_text((CASES / "spares_credits.tsv").read_text().replace("\tA2\t", " A2\t", 1))
        code, output = self.run_check(layout(edits=edit_list()), used=broken)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL used: line 4 of", output)
        code, output = self.run_check(layout(edits=edit_list()), used=Path(folder.name) / "missing.tsv")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL used: cannot read", output)


if __name__ == "__main__":
    unittest.main()
