#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "rate_switch_tb.sv"
MUX_SOURCES = ["synchronizer.sv", "clock_nand2.sv", "clock_latch.sv", "rate_clock_mux.sv"]
TALLY = re.compile(r"^rate_switch: (\d+) passed, (\d+) failed$")


def kit_models(pdk_root):
    verilog = pathlib.Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = [verilog / "primitives.v", verilog / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            sys.exit(f"missing cell model {model}")
    return models


def compile_bench(args, image, defines):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image)]
    command += [f"-D{define}" for define in args.define + defines]

    # the bench comes first so that its timescale covers the sources after it
    if args.netlist:
        command += ["-DNETLIST", "-s", "rate_switch_tb", str(BENCH), str(args.netlist)]
        command += [str(model) for model in args.model]
    else:
        command += ["-s", "rate_switch_tb", str(BENCH)]
        command += [str(args.rtl / name) for name in MUX_SOURCES]
    command += [str(model) for model in kit_models(args.pdk_root)]

    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False
    return True


def simulate(image, plusargs, log):
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True)
    text = result.stdout + result.stderr
    log.write_text(text)
    print(text, end="")
    if result.returncode != 0:
        print(f"vvp stopped with status {result.returncode}")
        return 0, 1
    for line in reversed(text.splitlines()):
        match = TALLY.match(line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
    print(f"no result line in {log}")
    return 0, 1


def main():
    parser = argparse.ArgumentParser(description="Rate switches of the clock mux at unrelated clock phases.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--switches", type=int, default=200)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the mux sources")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist of shaula_acq to simulate instead of the mux RTL")
    parser.add_argument("--model", type=pathlib.Path, action="append", default=[],
                        help="further model read with the netlist, such as the SRAM macro")
    parser.add_argument("--define", action="append", default=[],
                        help="probe name for the netlist, e.g. CLOCK_PROBE=dut.clk_acq")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "clock_mux")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)

    # the random start writes the mux flops by name, so it runs on the RTL only
    runs = [("netlist", [])] if args.netlist else [("unknown", []), ("random", ["RANDOM_START"])]

    passed = 0
    failed = 0
    for name, defines in runs:
        image = args.build / f"rate_switch_{name}.vvp"
        if not compile_bench(args, image, defines):
            failed += 1
            continue
        plusargs = [f"+seed={args.seed}", f"+switches={args.switches}"]
        run_passed, run_failed = simulate(image, plusargs, args.build / f"rate_switch_{name}_{args.seed}.log")
        passed += run_passed
        failed += run_failed
        print()

    print(f"clock_mux: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
