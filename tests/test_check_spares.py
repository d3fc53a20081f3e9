#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent

CLUSTER = [("flop", "SDFHx1"), ("flop", "SDFHx1"), ("tie_low", "TIELOx1"), ("tie_high", "TIEHIx1"),
           ("xor2", "XOR2x1"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("ao22", "AO22x1"),
           ("inv", "INVx2"), ("buf", "BUFx2"), ("aoi21", "AOI21x1"), ("oai21", "OAI21x1")]
INPUTS = {"SDFHx1": ["CLK", "D", "SE", "SI"], "XOR2x1": ["A", "B"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
          "AO22x1": ["A1", "A2", "B1", "B2"], "INVx2": ["A"], "BUFx2": ["A"], "AOI21x1": ["A1", "A2", "B"],
          "OAI21x1": ["A1", "A2", "B"]}
# two clusters 30 um apart among enough logic for an area share of 1.5%
CENTRES = [(15.0, 10.0), (45.0, 10.0)]
LOGIC = [(1.0 + 0.5 * (index % 116), 2.0 + 3.0 * (index // 116)) for index in range(700)]


def layout(drop_cluster=None, float_pin=None, open_output=None, loose=None, far_cell=None):
    components = []
    nets = []
    for cluster, (cx, cy) in enumerate(CENTRES):
        if cluster == drop_cluster:
            continue
        name = f"spare_{cluster:02d}"
        counts = {}
        loads = []
        x = int(cx * 1000) - 3000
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
                nets.append(f"- probe ( {instance} Y ) ( logic_0 A ) ;")
        nets.append(f"- {name}_tie_low ( {name}_tie_low_0 L ) {' '.join(loads)} ;")
    for index, (x, y) in enumerate(LOGIC):
        if index == 0 and far_cell:
            x, y = far_cell
        components.append(f"- logic_{index} DFFHQNx3_ASAP7_75t_R + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cowlitz_asr ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 60000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


class SpareCheck(unittest.TestCase):
    def run_check(self, text, clusters=2):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = Path(folder.name) / "layout.def"
        path.write_text(text)
        command = [sys.executable, str(TESTS / "check_spares.py"), "--def", str(path),
                   "--clusters", str(clusters)]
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


if __name__ == "__main__":
    unittest.main()
