#!/usr/bin/env python3
"""Signal-level probe of the release 1.4 bench's failure at 833 ps.

Takes the release 1.4 testbench from git (commit ab109b2) with the current
RTL, adds display lines to the scoreboard's reset and clock blocks and a
waveform window, builds it in Verilator at 1 ns/1 ps and runs test=resets,
seed 8, at +period_ns=0.833. It prints the bench's errors, the probe's lines
around each error, and the waveform's changes of clk, rst_n, the core reset
synchronizer's two stages and the handshake outputs in the window of the
first error (Verilator writes the whole run to the waveform file, which
is removed afterwards, so the window is cut from it). The generator's two clock statements move into static processes
for the waveform only, since Verilator 5.046 stops with an internal error
when tracing them inside the fork. Nothing else of the bench changes.
Output: build/tb/probe_833/.
"""
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "tb" / "probe_833"
RELEASE_1_4 = "ab109b2"
WINDOW = (44586.0, 44590.0)


def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"probe_833: the release 1.4 bench does not hold exactly one '{old.splitlines()[0].strip()}'")
    return text.replace(old, new)


def instrument(name, text):
    if name.endswith("asr_tb_scoreboard.sv"):
        text = edit(text, "  always @(negedge rst_n) begin\n    core_reset();",
                    "  always @(negedge rst_n) begin\n"
                    "    $display(\"PROBE %0.3f ns negedge rst_n block runs, edges_since_fall was %0d\", $realtime, edges_since_fall);\n"
                    "    core_reset();")
        text = edit(text, "      edges_since_fall++;\n",
                    "      edges_since_fall++;\n"
                    "      if (edges_since_fall <= 3 || edges_since_fall >= 47)\n"
                    "        $display(\"PROBE %0.3f ns posedge clk block, rst_n %b, edges_since_fall %0d, core synchronizer stages %b%b\",\n"
                    "                 $realtime, rst_n, edges_since_fall, cowlitz_asr_tb.dut.u_core_reset.first_stage,\n"
                    "                 cowlitz_asr_tb.dut.u_core_reset.second_stage);\n")
    if name.endswith("cowlitz_asr_tb.sv"):
        text = edit(text, "    fork\n      forever #(period_ns / 2.0) clk = ~clk;\n      begin\n"
                          "        #(pclk_phase_ns);\n        forever #5.0 pclk = ~pclk;\n      end\n    join_none\n",
                    "    clocks_go = 1'b1;\n")
        text = edit(text, "  task automatic core_reset(real length_ns);\n",
                    "  task automatic core_reset(real length_ns);\n"
                    "    $display(\"PROBE %0.3f ns core_reset starts\", $realtime);\n")
        text = edit(text, "    int w_gap;\n    clear_of_edges();\n",
                    "    int w_gap;\n    $display(\"PROBE %0.3f ns core_reset_with_access starts\", $realtime);\n"
                    "    clear_of_edges();\n")
        text = edit(text, "  // watchdogs: a time limit",
                    "  bit clocks_go = 1'b0;\n"
                    "  initial begin\n    wait (clocks_go);\n    forever #(period_ns / 2.0) clk = ~clk;\n  end\n"
                    "  initial begin\n    wait (clocks_go);\n    #(pclk_phase_ns);\n    forever #5.0 pclk = ~pclk;\n  end\n"
                    "  always @(rst_n) $display(\"PROBE %0.3f ns rst_n -> %b\", $realtime, rst_n);\n"
                    f"  initial begin\n    $dumpfile(\"{BUILD / 'window.vcd'}\");\n    $dumpvars(0, cowlitz_asr_tb);\n"
                    f"    $dumpoff;\n    #({WINDOW[0]});\n    $dumpon;\n    #({WINDOW[1] - WINDOW[0]});\n    $dumpoff;\n  end\n\n"
                    "  // watchdogs: a time limit")
    return text


def vcd_changes(path, wanted):
    scope, ids, changes, time = [], {}, [], 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                if name in wanted:
                    ids.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        for line in handle:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                time = int(line[1:])
                continue
            value, code = (line[1:].split() if line[0] == "b" else (line[0], line[1:]))
            for name in ids.get(code, []):
                changes.append((time, name.split(".", 1)[1], value))
    return changes


def main():
    design = json.loads((ROOT / "design.json").read_text())
    tb_dir = BUILD / "tb"
    tb_dir.mkdir(parents=True, exist_ok=True)
    bench = []
    for name in design["bench"]["files"]:
        text = subprocess.run(["git", "show", f"{RELEASE_1_4}:{name}"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout
        path = tb_dir / Path(name).name
        path.write_text(instrument(name, text))
        bench.append(str(path))
    sources = design["files"] + bench + sorted(str(p) for p in (ROOT / "sim").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps", "-Wno-fatal",
               "--top-module", design["bench"]["top"], "-Mdir", str(BUILD / "obj"), "-o", "bench", "-j", "4",
               *sources]
    with open(BUILD / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"probe_833: the build failed, see {BUILD / 'build.log'}")
    run = subprocess.run([str(BUILD / "obj" / "bench"), "+test=resets", "+seed=8", "+period_ns=0.833"],
                         cwd=ROOT, capture_output=True, text=True)
    (BUILD / "resets.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    errors = [i for i, line in enumerate(lines) if line.startswith("ERROR")]
    if not errors:
        sys.exit("probe_833: the release 1.4 bench at 833 ps printed no error")
    for i in errors:
        print("\n".join(lines[max(0, i - 8):i + 5]))
        print("--")
    wanted = {f"cowlitz_asr_tb.{n}" for n in ("clk", "rst_n", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                              "sc_req_valid", "cm_valid", "dut.u_core_reset.first_stage",
                                              "dut.u_core_reset.second_stage")}
    changes = vcd_changes(BUILD / "window.vcd", wanted)
    if not changes:
        sys.exit("probe_833: the waveform window holds no change of the probed signals")
    window = [c for c in changes if WINDOW[0] * 1000 <= c[0] <= WINDOW[1] * 1000]
    if not window:
        sys.exit("probe_833: the waveform window holds no change of the probed signals")
    held = {}
    for time, name, value in changes:
        if time < WINDOW[0] * 1000:
            held[name] = (time, value)
    for name, (time, value) in sorted(held.items()):
        print(f"{name:32s} {value} since {time / 1000:.3f} ns")
    for time, name, value in window:
        print(f"{time / 1000:.3f} ns  {name:32s} {value}")
    (BUILD / "window.vcd").unlink()
    return 0


if __name__ == "__main__":
    sys.exit(main())
