#!/usr/bin/env python3
import csv
import hashlib
import struct
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

SCRIPTS = Path(__file__).resolve().parent.parent / "flow" / "scripts"
COMPARE = SCRIPTS / "gds_layers.py"
NO_DATES = SCRIPTS / "gds_no_dates.py"

ACTIVE, GATE, M1, M1_PIN, V1, M2, BOUNDARY, UNMAPPED = (11, 0), (7, 0), (19, 0), (19, 251), (21, 0), (20, 0), \
    (100, 0), (31, 0)
BGNLIB, BGNSTR = 0x0102, 0x0502


def build(path, move=None, add_instance=False, m2_end=3.0, pin="A", boundary=1.0, unmapped=False,
          macro_at=4.0, child_name="INVx1", timestamps=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    child = layout.create_cell(child_name)
    macro = layout.create_cell("macro")

    # child cell with base layers and an M1 pin
    child.shapes(layout.layer(*ACTIVE)).insert(db.DBox(0.0, 0.1, 0.4, 0.5))
    child.shapes(layout.layer(*GATE)).insert(db.DBox(0.18, 0.0, 0.22, 0.6))
    child.shapes(layout.layer(*M1)).insert(db.DBox(0.05, 0.2, 0.35, 0.25))
    child.shapes(layout.layer(*M1_PIN)).insert(db.DText(pin, db.DTrans(0.1, 0.22)))
    child.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0.0, 0.0, 0.4, boundary * 0.6))

    # placements
    first = db.DVector(*(move or (0.0, 0.0)))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(first)))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(1.0, 0.0))))
    if add_instance:
        top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(2.0, 0.0))))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(macro_at, 0.0))))

    # routing
    top.shapes(layout.layer(*M1)).insert(db.DBox(0.1, 0.7, 1.3, 0.75))
    top.shapes(layout.layer(*V1)).insert(db.DBox(0.1, 0.7, 0.15, 0.75))
    top.shapes(layout.layer(*M2)).insert(db.DBox(0.1, 0.7, 0.15, m2_end))
    top.shapes(layout.layer(*M2)).insert(db.DPath([db.DPoint(0.5, 1.0), db.DPoint(2.5, 1.0)], 0.05))
    if unmapped:
        top.shapes(layout.layer(*UNMAPPED)).insert(db.DBox(0.0, 0.0, 0.5, 0.5))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = timestamps
    layout.write(str(path), options)
    return path


def records(path):
    data = Path(path).read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        yield offset, kind, data[offset + 4:offset + length]
        offset += length


def restamp(source, target, year):
    data = bytearray(Path(source).read_bytes())
    for offset, kind, payload in records(source):
        if kind in (BGNLIB, BGNSTR):
            stamp = struct.pack(">6H", year, 3, 14, 15, 9, 26)
            data[offset + 4:offset + 4 + len(payload)] = stamp * 2
    Path(target).write_bytes(bytes(data))


def run(*args):
    result = subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def report(path):
    with open(path) as stream:
        return {row["layer"]: row for row in csv.DictReader(stream, delimiter="\t")}


class Compare(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.work = Path(cls.folder.name)
        cls.base = build(cls.work / "base.gds")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def compare(self, new, *options):
        results = []
        for mode in ([], ["--xor-all"]):
            out = self.work / f"{Path(new).stem}{'_all' if mode else ''}.tsv"
            code, output = run(COMPARE, self.base, new, "--out", out, *mode, *options)
            results.append((code, output, out.read_text() if out.exists() else None))
        # the cell diff only narrows which layers are XORed, so both modes must agree
        self.assertEqual(results[0][0], results[1][0], results[0][1] + results[1][1])
        self.assertEqual(results[0][2], results[1][2])
        return results[0][0], results[0][1], self.work / f"{Path(new).stem}.tsv"

    def test_identical(self):
        again = build(self.work / "again.gds")
        code, output, out = self.compare(again)
        self.assertEqual(code, 0, output)
        self.assertIn("gds_layers: no layer changed, no front-end layer changed", output)
        rows = report(out)
        self.assertEqual({row["status"] for row in rows.values()}, {"same"})
        self.assertEqual(rows["11/0"]["class"], "front-end")
        self.assertEqual(rows["20/0"]["class"], "back-end")
        self.assertEqual(rows["100/0"]["class"], "marker")
        self.assertEqual(rows["11/0"]["shapes_base"], "2")

    def test_metal_change(self):
        code, output, out = self.compare(build(self.work / "m2.gds", m2_end=3.5))
        self.assertEqual(code, 0, output)
        self.assertIn("gds_layers: 1 layer changed (M2), no front-end layer changed", output)
        self.assertAlmostEqual(float(report(out)["20/0"]["xor_area_um2"]), 0.025, places=6)

    def test_pin_text_change(self):
        code, output, out = self.compare(build(self.work / "pin.gds", pin="B"))
        self.assertEqual(code, 0, output)
        self.assertIn("1 layer changed (M1.pin)", output)
        self.assertEqual(report(out)["19/251"]["texts_differing"], "4")

    def test_renamed_cell(self):
        code, output, _ = self.compare(build(self.work / "renamed.gds", child_name="INVx1_copy"))
        self.assertEqual(code, 0, output)
        self.assertIn("no layer changed", output)

    def test_moved_instance(self):
        code, output, out = self.compare(build(self.work / "moved.gds", move=(0.054, 0.0)))
        self.assertEqual(code, 1, output)
        self.assertIn("gds_layers: FAIL", output)
        self.assertIn("Active 11/0 (front-end)", output)
        self.assertIn("Gate 7/0 (front-end)", output)
        self.assertEqual(report(out)["19/0"]["status"], "changed")

    def test_added_instance(self):
        code, output, out = self.compare(build(self.work / "added.gds", add_instance=True))
        self.assertEqual(code, 1, output)
        self.assertIn("Active 11/0 (front-end)", output)
        self.assertEqual(report(out)["11/0"]["shapes_new"], "3")

    def test_marker_change(self):
        code, output, _ = self.compare(build(self.work / "boundary.gds", boundary=1.2))
        self.assertEqual(code, 1, output)
        self.assertIn("BOUNDARY 100/0 (marker)", output)

    def test_unmapped_layer(self):
        code, output, out = self.compare(build(self.work / "unmapped.gds", unmapped=True))
        self.assertEqual(code, 1, output)
        self.assertIn("- 31/0 (unmapped)", output)
        self.assertEqual(report(out)["31/0"]["shapes_base"], "0")

    def test_empty_cell_moved(self):
        code, output, _ = self.compare(build(self.work / "macro.gds", macro_at=5.0))
        self.assertEqual(code, 1, output)
        self.assertIn("an instance of the empty cell macro", output)

    def test_front_end_list(self):
        moved = build(self.work / "moved_listed.gds", move=(0.054, 0.0))
        code, output, out = self.compare(moved, "--front-end", "Active")
        self.assertEqual(code, 1, output)
        self.assertIn("gds_layers: front-end layers: Active 11\n", output)
        self.assertEqual(report(out)["7/0"]["class"], "marker")
        self.assertIn("Gate 7/0 (marker)", output)
        code, output, _ = self.compare(moved, "--front-end", "7, active")
        self.assertIn("gds_layers: front-end layers: Gate 7, Active 11\n", output)
        code, output = run(COMPARE, self.base, moved, "--front-end", "Actve")
        self.assertEqual(code, 2, output)
        self.assertIn("missing from the layer map: ACTVE", output)

    def test_handler_fault(self):
        moved = build(self.work / "moved_fault.gds", move=(0.054, 0.0))
        wrapper = ("import runpy, sys\nimport klayout.db as db\n"
                   "def bbox(*args):\n    raise RuntimeError('no bounding box')\n"
                   "db.Cell.bbox = bbox\n"
                   f"sys.argv = [{str(COMPARE)!r}, {str(self.base)!r}, {str(moved)!r}]\n"
                   f"runpy.run_path({str(COMPARE)!r}, run_name='__main__')\n")
        result = subprocess.run([sys.executable, "-c", wrapper], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("the cell diff failed: RuntimeError: no bounding box", result.stderr)

    def test_unreadable(self):
        garbage = self.work / "garbage.gds"
        garbage.write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"\xff" * 64)
        for new in (garbage, self.work / "missing.gds"):
            with self.subTest(new=new.name):
                code, output = run(COMPARE, self.base, new)
                self.assertEqual(code, 2, output)
                self.assertIn("gds_layers: FAIL cannot read", output)
        code, output = run(COMPARE, self.base, self.base, "--layer-map", self.work / "no_such_map.lyp")
        self.assertEqual(code, 2, output)
        self.assertIn("cannot read the layer map", output)
        empty_map = self.work / "empty_map.lyp"
        empty_map.write_text('<?xml version="1.0" encoding="utf-8"?>\n<layer-properties>\n</layer-properties>\n')
        code, output = run(COMPARE, self.base, self.base, "--layer-map", empty_map)
        self.assertEqual(code, 2, output)
        self.assertIn("no layer found in the layer map", output)


class NoDates(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.work = Path(cls.folder.name)
        cls.stamped = build(cls.work / "stamped.gds")
        restamp(cls.stamped, cls.work / "stamped_2019.gds", 2019)
        restamp(cls.stamped, cls.work / "stamped_2024.gds", 2024)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def digest(self, path):
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()

    def test_repeats(self):
        outputs = []
        for source, name in (("stamped_2019.gds", "a"), ("stamped_2019.gds", "b"), ("stamped_2024.gds", "c")):
            target = self.work / f"clean_{name}.gds"
            code, output = run(NO_DATES, self.work / source, target)
            self.assertEqual(code, 0, output)
            self.assertIn("same content as", output)
            outputs.append(target)
        self.assertNotEqual(self.digest(self.work / "stamped_2019.gds"), self.digest(self.work / "stamped_2024.gds"))
        self.assertEqual(len({self.digest(path) for path in outputs}), 1)
        stamps = [payload for _, kind, payload in records(outputs[0]) if kind in (BGNLIB, BGNSTR)]
        self.assertEqual(len(stamps), 4)
        self.assertFalse(any(any(stamp) for stamp in stamps))
        library = [payload for _, kind, payload in records(outputs[0]) if kind == 0x0206]
        self.assertEqual(library, [payload for _, kind, payload in records(self.stamped) if kind == 0x0206])
        code, output = run(COMPARE, self.stamped, outputs[0])
        self.assertEqual(code, 0, output)

    def test_unreadable(self):
        garbage = self.work / "garbage.gds"
        garbage.write_bytes(b"not a stream file\n")
        for source in (garbage, self.work / "missing.gds"):
            with self.subTest(source=source.name):
                target = self.work / f"from_{source.stem}.gds"
                code, output = run(NO_DATES, source, target)
                self.assertNotEqual(code, 0, output)
                self.assertIn("gds_no_dates: FAIL", output)
                self.assertFalse(target.exists())

    def test_writer_faults(self):
        # a writer that loses a shape, renames the library or rescales the units must be caught
        faults = {
            "lost_shape": "copy = self.dup(); copy.top_cell().shapes(copy.layer(20, 0)).clear(); "
                          "original(copy, path, options)",
            "library": "options.gds2_libname = 'OTHER'; original(self, path, options)",
            "units": "options.gds2_user_units = 0.001; original(self, path, options)",
        }
        messages = {"lost_shape": "differs in content", "library": "library name changed", "units": "units changed"}
        for name, body in faults.items():
            with self.subTest(fault=name):
                target = self.work / f"fault_{name}.gds"
                wrapper = ("import runpy, sys\nimport klayout.db as db\noriginal = db.Layout.write\n"
                           f"def write(self, path, options):\n    {body}\n"
                           "db.Layout.write = write\n"
                           f"sys.argv = [{str(NO_DATES)!r}, {str(self.stamped)!r}, {str(target)!r}]\n"
                           f"runpy.run_path({str(NO_DATES)!r}, run_name='__main__')\n")
                result = subprocess.run([sys.executable, "-c", wrapper], capture_output=True, text=True)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(messages[name], result.stderr)
                self.assertFalse(target.exists())


if __name__ == "__main__":
    unittest.main()
