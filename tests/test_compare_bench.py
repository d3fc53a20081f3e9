#!/usr/bin/env python3
"""Unit tests of compare_bench.py on small logs written here."""
import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent

LOG = """clk 0.832000 ns made as 0.416000 ns high and 0.416000 ns low
test {test}, seed {seed}, clk 0.832000 ns
FIGURE ingress_gbps 76.92
100 bursts, 400 beats, 10 messages (0 with the error flag), 326 APB accesses in 2000 cycles
AW timing: 100 handshakes, digest {aw}; W timing: 400 handshakes, digest 00000000000000ff
FIGURE clk_period_ns 0.832000
{verdict}
"""


def write_logs(folder, changes=None, missing=None):
    changes = changes or {}
    folder.mkdir(parents=True, exist_ok=True)
    for test, seed in (("workload", 1), ("resets", 8)):
        name = f"test={test},seed={seed}"
        if name == missing:
            continue
        fields = {"test": test, "seed": seed, "aw": "0000000000000001", "verdict": "BENCH PASS"}
        fields.update(changes.get(name, {}))
        text = LOG.format(**fields)
        if "extra" in changes.get(name, {}):
            text += changes[name]["extra"]
        (folder / f"{name}.log").write_text(text)


def run(root):
    command = [sys.executable, str(TESTS / "compare_bench.py"), "--design", str(root / "design.json"),
               "--first", str(root / "one"), "--second", str(root / "two")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class CompareBench(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        design = {"bench": {"plusargs": ["+test=workload +seed=1", "+test=resets +seed=8"]}}
        (self.root / "design.json").write_text(json.dumps(design))
        write_logs(self.root / "one")

    def tearDown(self):
        self.folder.cleanup()

    def test_equal_logs_pass(self):
        write_logs(self.root / "two")
        code, output = run(self.root)
        self.assertEqual(code, 0, output)
        self.assertIn("every run of", output)

    def test_other_digest_fails(self):
        write_logs(self.root / "two", {"test=resets,seed=8": {"aw": "0000000000000002"}})
        code, output = run(self.root)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL test=resets,seed=8: 'AW timing", output)

    def test_missing_log_fails(self):
        write_logs(self.root / "two", missing="test=workload,seed=1")
        code, output = run(self.root)
        self.assertEqual(code, 1, output)
        self.assertIn("no log", output)

    def test_failed_run_fails(self):
        write_logs(self.root / "two", {"test=workload,seed=1": {"verdict": "BENCH FAIL: 1 errors"}})
        code, output = run(self.root)
        self.assertEqual(code, 1, output)
        self.assertIn("not one BENCH PASS", output)

    def test_missing_digest_fails(self):
        write_logs(self.root / "two")
        path = self.root / "two" / "test=workload,seed=1.log"
        path.write_text("".join(line + "\n" for line in path.read_text().splitlines() if "timing:" not in line))
        code, output = run(self.root)
        self.assertEqual(code, 1, output)
        self.assertIn("0 lines with 'AW timing:'", output)

    def test_error_line_fails(self):
        write_logs(self.root / "two", {"test=resets,seed=8": {"extra": "ERROR at 5.000 ns (cycle 3): late\n"}})
        code, output = run(self.root)
        self.assertEqual(code, 1, output)
        self.assertIn("error lines", output)


if __name__ == "__main__":
    unittest.main()
