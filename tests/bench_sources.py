"""Source lists for the project's own simulations of the top."""

import json
import os
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def listed(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            names.append(line)
    return names


def design():
    """The design file that make names, the base's by default."""
    return json.loads((ROOT / os.environ.get("DESIGN_FILE", "design.json")).read_text())


def rtl():
    return design()["files"]


def macro_models():
    """Behavioural models of the macros, which the sign-off adds to RTL by itself.

    The register-file models of other designs' macros are left out.
    """
    names = {Path(name).name for name in rtl()}
    macros = set(design()["macros"])
    return [str(path.relative_to(ROOT)) for path in sorted((ROOT / "sim").glob("*.v"))
            if path.name not in names and (not path.name.startswith("fakeregfile_") or path.stem in macros)]


def top_header():
    """The module header of the top, up to its port list's end."""
    text = (ROOT / "rtl" / "cowlitz_asr.sv").read_text()
    start = text.index("module cowlitz_asr")
    return text[start:text.index("\n);", start) + 3]


def cell_models(folder):
    """Models of the library's clock gates, written into folder.

    Library cells get their models from Liberty in the sign-off. Here every ICG
    cell of the kit is modelled as a latch that is open while the clock is low.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["`timescale 1ns/1ps"]
    for drive in ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"):
        for flavour in ("R", "L", "SL", "SRAM"):
            lines += [f"module ICG{drive}_ASAP7_75t_{flavour} (output GCLK, input ENA, input SE, input CLK);",
                      "  reg enable_latch;",
                      "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;",
                      "  assign GCLK = CLK & enable_latch;",
                      "endmodule"]
    path = folder / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return [str(path)]
