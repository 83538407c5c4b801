#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True

from netlist import Netlist, cell_base  # noqa: E402
from run_flush import CHAINS, MARGIN, chain_stream, kit_models, trace_chains, write_stimulus  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "scan_entry_tb.sv"
COMPILE_SECONDS = 1800
SIMULATION_SECONDS = 3600

GATES = {"search": "u_search_gate.", "live": "u_live_gate."}
SOURCES = {"search": "u_search.busy", "live": "u_flywheel.live_enable"}

# planted faults: the named gate copies get their SCE tied to 0
FAULTS = {
    "search_gate_sce_cut": ("search", "every"),
    "live_gate_sce_cut": ("live", "every"),
    "search_gate_sce_cut_one_copy": ("search", "u_search_gate.u_cell"),
}


def gate_copies(netlist):
    copies = {gate: sorted(cell.name for cell in netlist.cells.values()
                           if cell_base(cell.type) == "sdlclkp" and cell.name.startswith(prefix))
              for gate, prefix in GATES.items()}
    behind = {gate: 0 for gate in GATES}
    owner = {name: gate for gate, names in copies.items() for name in names}
    for cell in netlist.cells.values():
        if cell.is_flop:
            kind, source, inverted = netlist.trace_back(cell.pins["CLK"])
            if source in owner:
                behind[owner[source]] += 1
    return copies, behind


def source_register(netlist, register):
    flops = [cell for cell in netlist.cells.values()
             if cell.is_flop and re.fullmatch(re.escape(register) + r"(\$.*)?", cell.name)]
    if len(flops) != 1 or "Q" not in flops[0].pins:
        return None
    return flops[0].name


def write_gate_pins(path, copies, sources):
    lines = [f"localparam int SEARCH_COPIES = {len(copies['search'])};",
             f"localparam int LIVE_COPIES = {len(copies['live'])};",
             f"localparam int COPIES = {max(len(names) for names in copies.values())};"]
    for gate, names in copies.items():
        for signal, pin in (("enable", "GATE"), ("clock", "GCLK")):
            lines.append(f"wire [{len(names) - 1}:0] {gate}_gate_{signal};")
            lines += [f"assign {gate}_gate_{signal}[{index}] = dut.\\{name} .{pin};"
                      for index, name in enumerate(names)]
    lines.append(f"wire search_busy = dut.\\{sources['search']} .Q;")
    lines.append(f"wire live_enable = dut.\\{sources['live']} .Q;")
    path.write_text("\n".join(lines) + "\n")


def plant_fault(source, target, names):
    # tie SCE to 0 on each named copy, and nothing else
    wanted = set(names)
    tied = []

    def cut(match):
        name = match.group(2).lstrip("\\")
        if name not in wanted:
            return match.group(0)
        body, count = re.subn(r"\.SCE\s*\(\s*[^)]*\)", ".SCE(1'b0)", match.group(3))
        if count == 1:
            tied.append(name)
        return match.group(1) + body

    text = open(source, encoding="utf-8", errors="replace").read()
    text = re.sub(r"(sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+|\w+)\s*)(\(.*?\)\s*;)", cut, text, flags=re.S)
    target.write_text(text)
    return sorted(tied)


def compile_bench(args, netlist, folder, image):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(folder), "-o", str(image),
               "-s", "scan_entry_tb", str(BENCH), str(netlist)]
    command += [str(model) for model in args.model]
    command += [str(model) for model in kit_models(args.pdk_root)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        return f"compile timed out after {COMPILE_SECONDS} s"
    (folder / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        return f"compile failed, see {folder / 'compile.log'}"
    return None


def simulate(args, image, stimulus, cycles, log):
    lines = int((ROOT / "tests" / "cases" / args.case / "counts.hex").read_text().split()[0], 16)
    command = ["vvp", "-n", str(image), f"+case={ROOT / 'tests' / 'cases' / args.case / 'stimulus.hex'}",
               f"+lines={lines}", f"+stimulus={stimulus}", f"+cycles={cycles}"]
    if args.enter_early:
        command.append("+enter_early")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, f"simulation timed out after {SIMULATION_SECONDS} s"
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or "scan_entry: done" not in text:
        last = [line for line in text.splitlines() if line.startswith("scan_entry:")]
        return None, f"simulation stopped early ({last[-1] if last else 'no message'}), see {log}"
    return text.splitlines(), None


def judge_entry(lines):
    checks = []
    traffic = next((line.split()[1:] for line in lines if line.startswith("traffic ")), None)
    stop = next((line.split()[1:] for line in lines if line.startswith("stop ")), None)
    entries = {line.split()[1]: line.split()[2:] for line in lines if line.startswith("entry ")}

    if traffic is None:
        checks.append(("a search ran during the traffic", False, "no traffic line"))
    else:
        presented, edge, busy, closed = map(int, traffic)
        checks.append(("a search ran during the traffic", busy > 0,
                       f"{presented} case lines to core edge {edge}, busy high for {busy} edges, live gate "
                       f"closed for {closed} edges"))
    if stop is None:
        checks.append(("clk_acq stopped by clk_rst_n", False, "no stop line"))
    else:
        checks.append(("clk_acq stopped by clk_rst_n", stop[1] == "0",
                       f"{stop[0]} core edges after clk_rst_n fell, {stop[1]} in the last two clk_lr cycles"))
    for moment, when in (("test_mode", "before test_mode rises"), ("shift", "before the first scan_clk edge")):
        fields = entries.get(moment)
        if fields is None:
            checks.append((f"enables at 0 {when}", False, "no entry line"))
            continue
        busy, live, search_ones, search_unknown, live_ones, live_unknown = fields
        good = busy == "0" and live == "0" and fields[2:] == ["0"] * 4
        checks.append((f"enables at 0 {when}", good,
                       f"busy {busy}, live_enable {live}, GATE at 1 on {search_ones} search and {live_ones} live "
                       f"copies, unknown on {search_unknown} and {live_unknown}"))
    return checks


def judge_chains(lines, chains, streams, cycles):
    samples = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "out":
            samples[int(fields[1])] = fields[2][::-1]
    if len(samples) != cycles:
        return None, f"{len(samples)} of {cycles} shift cycles read"

    rows = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        values = [samples[cycle][index] for cycle in range(cycles)]
        expected = streams[index] + [0] * (cycles - length - len(streams[index]))
        compared = 0
        mismatches = 0
        first = ""
        for position, bit in enumerate(expected):
            cycle = length + position
            if cycle >= cycles:
                break
            compared += 1
            if values[cycle] != str(bit ^ chain["inverted"]):
                mismatches += 1
                first = first or f"bit {position} out as {values[cycle]}, expected {bit ^ chain['inverted']}"
        unknown = sum(value not in "01" for value in values[:length])
        problems = list(chain["problems"]) + ([first] if first else [])
        rows.append({"length": length, "compared": compared, "mismatches": mismatches, "unknown": unknown,
                     "problems": problems, "good": not problems and compared > 0})
    return rows, None


def run_variant(args, name, netlist_path, chains, streams, cycles, stimulus, gate_pins):
    folder = args.build / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gate_pins.svh").write_text(gate_pins.read_text())
    image = folder / "scan_entry.vvp"
    problem = compile_bench(args, netlist_path, folder, image)
    if problem:
        return {"problem": problem}
    lines, problem = simulate(args, image, stimulus, cycles, folder / "scan_entry.log")
    if problem:
        return {"problem": problem}
    entry = judge_entry(lines)
    rows, problem = judge_chains(lines, chains, streams, cycles)
    missed = next((line.split()[1:] for line in lines if line.startswith("missed ")), None)
    return {"problem": problem, "entry": entry, "rows": rows, "missed": missed}


def main():
    parser = argparse.ArgumentParser(
        description="Scan entry of a shaula_acq netlist from a running clk_hr with both clock gates closed, then a "
                    "flush of every chain; with --faults also netlist copies whose gate test enables are cut.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, action="append",
                        default=[ROOT / "tb" / "sram_model.v"], help="further model read with the netlist")
    parser.add_argument("--case", default="doppler_five", help="case in tests/cases played before the entry")
    parser.add_argument("--faults", action="store_true", help="also run every planted fault")
    parser.add_argument("--fault", action="append", default=[], choices=sorted(FAULTS),
                        help="also run this planted fault")
    parser.add_argument("--enter-early", action="store_true",
                        help="enter shift once the live gate has closed, while the search runs (outside the rules)")
    parser.add_argument("--jobs", type=int, default=4, help="variants simulated at once")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan_entry")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    if not (ROOT / "tests" / "cases" / args.case / "stimulus.hex").is_file():
        print(f"scan_entry: no case {args.case} in tests/cases")
        return 1

    # chains, gate copies and enable registers in the netlist
    netlist = Netlist(args.netlist)
    chains, scan_flops, chained = trace_chains(netlist)
    copies, behind = gate_copies(netlist)
    sources = {gate: source_register(netlist, register) for gate, register in SOURCES.items()}
    print(f"netlist {args.netlist}: {len(netlist.cells)} cells, {scan_flops} scan flops, {chained} of them on "
          f"chains from scan_in")
    for gate in GATES:
        print(f"{gate} gate: {len(copies[gate])} copies clocking {behind[gate]} flops, enable register "
              f"{sources[gate] or 'not found'}")
    missing = [gate for gate in GATES if not copies[gate] or not behind[gate] or sources[gate] is None]
    if missing:
        print(f"scan_entry: no gate copies, gated flops or enable register for {', '.join(missing)}: FAIL")
        return 1

    # shift stimulus, the same streams as the flush
    longest = max(chain["length"] for chain in chains)
    repeats = -(-longest // 4)
    streams = [chain_stream(chain, repeats, longest) for chain in range(CHAINS)]
    cycles = longest + len(streams[0]) + MARGIN
    stimulus = args.build / "stimulus.txt"
    write_stimulus(stimulus, streams, cycles)
    gate_pins = args.build / "gate_pins.svh"
    write_gate_pins(gate_pins, copies, sources)

    # the good netlist and the planted faults
    variants = [("netlist", args.netlist, None)]
    for fault in sorted(FAULTS) if args.faults else sorted(set(args.fault)):
        gate, which = FAULTS[fault]
        names = copies[gate] if which == "every" else [which]
        target = args.build / fault / "shaula_acq.v"
        target.parent.mkdir(parents=True, exist_ok=True)
        tied = plant_fault(args.netlist, target, names)
        if tied != sorted(names):
            print(f"scan_entry: {fault}: SCE tied on {len(tied)} of {len(names)} copies: FAIL")
            return 1
        variants.append((fault, target, f"SCE tied to 0 on {len(tied)} of the {len(copies[gate])} {gate} gate "
                                        f"copies" + ("" if len(tied) > 1 else f" ({tied[0]})")))

    until = "the live gate has closed with the search running" if args.enter_early else \
        "a search has run and every GATE pin of both gates is 0"
    print(f"simulated: every cell in Icarus, four-state, with the kit's functional cell models and the SRAM model; "
          f"reset, case {args.case} on clk_hr at 12 ns (mode hr, clk_lr running) until {until}, "
          f"traffic stopped, clk_rst_n low for 8 clk_lr cycles, rst_n low, test_mode "
          f"and scan_en raised with scan_clk low, rst_n released, {cycles} shift cycles at 40 ns, 0011 x {repeats} "
          f"then a lone one")
    print("not simulated: capture cycles (scan_en = 0), timing")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_variant, args, name, path, chains, streams, cycles, stimulus, gate_pins)
                   for name, path, _ in variants]
        outcomes = [future.result() for future in futures]

    # verdicts
    failures = []
    for (name, path, fault), outcome in zip(variants, outcomes):
        print()
        print(f"{name}: {fault or path}")
        if outcome["problem"] and "rows" not in outcome:
            print(f"    {outcome['problem']}")
            failures.append(f"{name}: {outcome['problem']}")
            continue
        entry_good = True
        for check, good, detail in outcome["entry"]:
            entry_good &= good
            print(f"    {check}: {'pass' if good else 'FAIL'}, {detail}")
        if outcome["problem"]:
            print(f"    {outcome['problem']}")
            failures.append(f"{name}: {outcome['problem']}")
            continue
        print("    chain  traced  compared  mismatches  unknown at entry  verdict")
        for index, row in enumerate(outcome["rows"]):
            print(f"    {index:5d}  {row['length']:6d}  {row['compared']:8d}  {row['mismatches']:10d}  "
                  f"{row['unknown']:16d}  {'pass' if row['good'] else 'FAIL'}")
            for problem in row["problems"]:
                print(f"           {problem}")
        failed_chains = sum(not row["good"] for row in outcome["rows"])
        missed = outcome["missed"]
        if missed is None:
            missed_text = "no count of gated pulses"
            missed_good = False
        else:
            search_missed, search_first, live_missed, live_first = map(int, missed)
            missed_good = search_missed == 0 and live_missed == 0
            missed_text = f"search copies {search_missed} of {len(copies['search'])}" + \
                (f" (first {copies['search'][search_first]})" if search_first >= 0 else "") + \
                f", live copies {live_missed} of {len(copies['live'])}" + \
                (f" (first {copies['live'][live_first]})" if live_first >= 0 else "")
        print(f"    gate copies that missed a shift pulse: {missed_text}")

        if fault is None:
            everything = entry_good and failed_chains == 0 and chained == scan_flops and missed_good
            if chained != scan_flops:
                print(f"    {scan_flops - chained} of {scan_flops} scan flops are on no chain from scan_in: FAIL")
            print(f"    {name}: {'pass' if everything else 'FAIL'}, {CHAINS - failed_chains} of {CHAINS} chains "
                  f"pass, {chained} flops")
            if not everything:
                failures.append(f"{name}: the good netlist fails")
        else:
            caught = entry_good and failed_chains > 0
            print(f"    {name}: {'caught' if caught else 'NOT CAUGHT'}, {failed_chains} of {CHAINS} chains fail")
            if not caught:
                failures.append(f"{name}: not caught")

    print()
    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"scan_entry: {'FAIL' if failures else 'pass'}, {len(variants) - 1} planted faults, "
          f"{len(failures)} failures")
    for failure in failures:
        print(f"    {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
