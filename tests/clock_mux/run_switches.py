#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

import mux_netlist

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "rate_switch_tb.sv"
MUX_SOURCES = ["synchronizer.sv", "clock_nand2.sv", "clock_nand3.sv", "clock_latch.sv", "rate_clock_mux.sv"]
TALLY = re.compile(r"^rate_switch: (\d+) passed, (\d+) failed$")


def kit_file(pdk_root, *parts):
    path = pathlib.Path(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", *parts)
    if not path.is_file():
        sys.exit(f"missing kit file {path}")
    return path


def compile_bench(args, image, defines, sources):
    command = ["iverilog", "-g2012", "-o", str(image)]
    if args.sdf:
        # The kit's timing model of lpflow_bleeder_1 names a pin that it does not declare, so its
        # include guard is set to leave it out.
        command += ["-gspecify", "-ginterconnect", "-DSKY130_FD_SC_HD__LPFLOW_BLEEDER_1_TIMING_V",
                    f'-DSDF_FILE="{args.build / "rate_clock_mux.sdf"}"']
    else:
        command += ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    command += [f"-D{define}" for define in defines]

    # the bench comes first so that its timescale covers the sources after it
    command += ["-s", "rate_switch_tb", str(BENCH)] + [str(source) for source in sources]
    command += [str(kit_file(args.pdk_root, "verilog", name)) for name in ("primitives.v", "sky130_fd_sc_hd.v")]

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
    if "SDF ERROR" in text:
        print("the SDF was not fully annotated")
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
    parser.add_argument("--hr-period", type=float, default=12.0,
                        help="nominal clk_hr period of the speed grade in ns, whose half is the pulse limit")
    parser.add_argument("--exact-periods", action="store_true",
                        help="clk_hr at exactly its nominal period and clk_lr at 25.000 ns, the seed's phases kept")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the mux sources")
    parser.add_argument("--netlist", type=pathlib.Path,
                        help="flat netlist of shaula_acq, whose rate mux cells are simulated in place of the RTL")
    parser.add_argument("--sdf", type=pathlib.Path, help="delays of that netlist, as written by OpenSTA")
    parser.add_argument("--sdf-value", choices=["min", "max"], default="max",
                        help="which value of each SDF triple is annotated")
    parser.add_argument("--liberty", type=pathlib.Path, help="cell library for the pin directions of the netlist")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "clock_mux")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    if args.sdf and not args.netlist:
        sys.exit("--sdf needs --netlist")
    hr_period = round(args.hr_period * 1000)
    if hr_period <= 0 or abs(args.hr_period * 1000 - hr_period) > 1e-6:
        sys.exit(f"--hr-period {args.hr_period} is not a whole number of picoseconds above zero")

    # only the mux cells and the logic between them and the pins are taken from the netlist
    if args.netlist:
        liberty = args.liberty or kit_file(args.pdk_root, "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
        module = args.build / "rate_clock_mux_netlist.v"
        try:
            cell_names, held = mux_netlist.extract(args.netlist, liberty, module)
            print(f"{len(cell_names)} cells of the rate mux taken from {args.netlist}")
            if held:
                print(f"held low in the netlist run: {' '.join(held)}")
            if args.sdf:
                missing = mux_netlist.reduce_sdf(args.sdf, cell_names, args.build / "rate_clock_mux.sdf",
                                                 args.sdf_value)
                print(f"{args.sdf_value} delays from {args.sdf}, {len(missing)} cells without an entry")
                for name in missing:
                    print(f"  no delay for {name}")
        except mux_netlist.NetlistError as error:
            print(f"netlist: {error}")
            print("clock_mux: 0 passed, 1 failed")
            return 1
        sources = [module]
    else:
        sources = [args.rtl / name for name in MUX_SOURCES]

    # The random and open starts write the mux flops by name, so they run on the RTL only. The scan
    # exit uses the ports alone.
    if args.netlist:
        runs = [("netlist", [], []), ("netlist_scan_exit", [], ["+scan_exit"])]
    else:
        runs = [("unknown", [], []), ("random", ["RANDOM_START"], []), ("open", ["OPEN_START"], []),
                ("scan_exit", [], ["+scan_exit"])]

    passed = 0
    failed = 0
    for name, defines, extra in runs:
        image = args.build / f"rate_switch_{name}.vvp"
        if not compile_bench(args, image, defines, sources):
            failed += 1
            continue
        plusargs = [f"+seed={args.seed}", f"+switches={args.switches}", f"+hr_period={hr_period}"] + extra
        label = f"{name}_{args.seed}"
        if args.exact_periods:
            plusargs.append("+exact_periods")
            label += "_exact"
        run_passed, run_failed = simulate(image, plusargs, args.build / f"rate_switch_{label}.log")
        passed += run_passed
        failed += run_failed
        print()

    print(f"clock_mux: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
