#!/usr/bin/env python3
"""Write run-time copies of the SRAM views that the flow reads in place of the kit's own.

The LEF copy gives every input pin an antenna gate area, because the kit's LEF has none and the
router would otherwise leave antenna faults on the nets into the macros. The Liberty copy drops
the 0.04 ns slew limit on the address and mask pins, which no cell meets and which stops
repair_design at the slow corner. The SDC sets the limit that the flow works to instead.
"""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def add_gate_area(text):
    lines = text.splitlines(keepends=True)
    output = []
    inputs = 0
    for line in lines:
        output.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            output.append(f"{indent}{GATE_AREA}\n")
            inputs += 1
    return "".join(output), inputs


def drop_pin_slew_limit(text):
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    macros = Path(args.pdk_root) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    lef_source = macros / "lef" / f"{MACRO}.lef"
    lib_source = macros / "lib" / f"{MACRO}_TT_1p8V_25C.lib"
    for source in (lef_source, lib_source):
        if not source.is_file():
            sys.exit(f"prepare_views: {source} is missing")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lef, inputs = add_gate_area(lef_source.read_text())
    if inputs == 0 or GATE_AREA in lef_source.read_text():
        sys.exit("prepare_views: the LEF's input pins were not found, or already carry an antenna area")
    (out / lef_source.name).write_text(lef)

    lib, removed = drop_pin_slew_limit(lib_source.read_text())
    if removed == 0:
        sys.exit("prepare_views: the Liberty file has no 0.04 ns pin slew limit to remove")
    (out / lib_source.name).write_text(lib)

    print(f"prepare_views: {inputs} input pins given an antenna area, {removed} slew limits removed, in {out}")


if __name__ == "__main__":
    main()
