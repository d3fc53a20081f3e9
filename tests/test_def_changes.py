#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "flow" / "scripts" / "def_changes.py"

START = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_00_tie_low_0 TIELOx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_and A ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 1000 * ) ;
    - n1 ( u_and Y ) + USE SIGNAL
      + ROUTED M2 ( 1200 1080 ) ( 1500 * ) ;
    - spare_00_tie_low ( spare_00_tie_low_0 L ) ( spare_00_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 1080 ) ( 4000 * ) ;
END NETS
END DESIGN
"""

PATCHED = START.replace(
    "    - n1 ( u_and Y ) + USE SIGNAL\n      + ROUTED M2 ( 1200 1080 ) ( 1500 * ) ;\n",
    "    - n1 ( u_and Y ) ( spare_00_inv_0 A ) + USE SIGNAL\n      + ROUTED M2 ( 1200 1080 ) ( 3000 * ) ;\n").replace(
    "    - spare_00_tie_low ( spare_00_tie_low_0 L ) ( spare_00_inv_0 A ) + USE SIGNAL\n",
    "    - spare_00_tie_low ( spare_00_tie_low_0 L ) + USE SIGNAL\n").replace(
    "NETS 3 ;", "NETS 4 ;").replace(
    "END NETS", "    - eco_out ( spare_00_inv_0 Y ) + USE SIGNAL\n      + ROUTED M2 ( 3100 1080 ) ( 3300 * ) ;\nEND NETS")

EDITS = ("instance\tpin\tfrom\tto\tfunction\n"
         "spare_00_inv_0\tA\tspare_00_tie_low\tn1\tinverted n1\n"
         "spare_00_inv_0\tY\t-\teco_out\tinverted n1\n")


class DefChanges(unittest.TestCase):
    def run_check(self, start, patched, edits=None):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "start.def").write_text(start)
            (folder / "patched.def").write_text(patched)
            command = [sys.executable, str(SCRIPT), str(folder / "start.def"), str(folder / "patched.def")]
            if edits is not None:
                (folder / "edits.tsv").write_text(edits)
                command += ["--edits", str(folder / "edits.tsv")]
            result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_patch_as_listed(self):
        status, output = self.run_check(START, PATCHED, EDITS)
        self.assertEqual(status, 0, output)
        self.assertIn("nets: 1 new, 0 removed, 2 with changed pins, 0 others rerouted", output)

    def test_other_net_rerouted_is_counted(self):
        patched = PATCHED.replace("( 0 5000 ) ( 1000 * )", "( 0 5000 ) ( 900 * )")
        status, output = self.run_check(START, patched, EDITS)
        self.assertEqual(status, 0, output)
        self.assertIn("other nets rerouted: a", output)

    def test_moved_cell_fails(self):
        patched = PATCHED.replace("( 3000 1080 ) N", "( 3054 1080 ) N")
        status, output = self.run_check(START, patched, EDITS)
        self.assertEqual(status, 1, output)
        self.assertIn("FAIL 1 cells moved, such as spare_00_inv_0", output)

    def test_resized_cell_fails(self):
        patched = PATCHED.replace("INVx2_ASAP7_75t_R", "INVx3_ASAP7_75t_R")
        status, output = self.run_check(START, patched, EDITS)
        self.assertEqual(status, 1, output)
        self.assertIn("cells resized", output)

    def test_supply_wire_change_fails(self):
        patched = PATCHED.replace("( 10000 0 ) ;", "( 9000 0 ) ;")
        status, output = self.run_check(START, patched, EDITS)
        self.assertEqual(status, 1, output)
        self.assertIn("supply wiring changed", output)

    def test_unlisted_connection_fails(self):
        edits = EDITS.splitlines(keepends=True)[0] + EDITS.splitlines(keepends=True)[2]
        status, output = self.run_check(START, PATCHED, edits)
        self.assertEqual(status, 1, output)
        self.assertIn("n1 spare_00_tie_low not listed", output)

    def test_missing_section_fails(self):
        status, output = self.run_check(START, PATCHED.replace("END NETS", "END NET"), EDITS)
        self.assertNotEqual(status, 0, output)


if __name__ == "__main__":
    unittest.main()
