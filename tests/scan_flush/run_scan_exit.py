#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import random
import subprocess
import sys
import time

sys.dont_write_bytecode = True

from netlist import Netlist  # noqa: E402
from run_flush import CHAINS, kit_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "scan_exit_tb.sv"
LATENCY = 2056
SIMULATION_SECONDS = 3600

# edges counted from the first clk_acq edge after the exit
# The two synchronizer flops are loaded with 1, so the core reset takes effect at the third edge, as after a
# fall of rst_n. rst_n rises after edge RELEASE_EDGE and the sample is accepted at the third edge after that.
RESET_EDGE = 3
RELEASE_EDGE = 6
ACCEPT_EDGE = RELEASE_EDGE + 3
SAMPLE = 0x5A3CC3A5

# last edge at which a bank can still take scan data: a capture copy is cleared at the reset edge, a delay
# copy one edge later, when the input valid bits it follows have been cleared
LAST_SCAN_WRITE = {"u_capture": RESET_EDGE, "u_delay": RESET_EDGE + 1}

BANKS = ["u_capture.u_bank0", "u_capture.u_bank1", "u_delay.u_bank0", "u_delay.u_bank1", "u_delay.u_bank2",
         "u_delay.u_bank3"]

# Delay bank 0's address copy holds the address that the sample's write will take (pointer 4 after the
# reset), so the bank's scan word sits exactly where the sample is written and later read.
SCAN_ADDRESSES = {"u_capture.u_bank0": 0x0C0, "u_capture.u_bank1": 0x1C1, "u_delay.u_bank0": 0x004,
                  "u_delay.u_bank1": 0x1A1, "u_delay.u_bank2": 0x0B2, "u_delay.u_bank3": 0x1C3}
SCAN_WORDS = {"u_capture.u_bank0": 0xC0DEC000, "u_capture.u_bank1": 0xC0DEC001, "u_delay.u_bank0": 0xD0DED000,
              "u_delay.u_bank1": 0xD0DED001, "u_delay.u_bank2": 0xD0DED002, "u_delay.u_bank3": 0xD0DED003}


def walk_chains(netlist):
    successors = collections.defaultdict(list)
    scan_flops = [cell for cell in netlist.cells.values() if cell.is_scan_flop]
    for cell in scan_flops:
        kind, source, inverted = netlist.trace_back(cell.pins["SCD"])
        successors[source].append((cell.name, inverted))

    chains = []
    problems = []
    for chain in range(CHAINS):
        members = []
        parity = False
        node = f"scan_in[{chain}]"
        while successors.get(node):
            if len(successors[node]) > 1:
                problems.append(f"{node} feeds {len(successors[node])} scan inputs")
            node, inverted = successors[node][0]
            parity ^= inverted
            members.append((node, parity))
            if len(members) > len(scan_flops):
                problems.append(f"loop in chain {chain}")
                break
        chains.append(members)
    chained = sum(len(members) for members in chains)
    if chained != len(scan_flops):
        problems.append(f"{len(scan_flops) - chained} of {len(scan_flops)} scan flops are on no chain")
    return chains, problems


def register_name(flop):
    return flop.split("$")[0]


def chosen_values():
    values = {"u_reset.u_sync.first_stage": 1, "u_reset.u_sync.data_out": 1, "u_delay.write_valid": 1}
    for stage in range(3):
        values[f"u_delay.input_valid[{stage}]"] = 1
    for bank, word in SCAN_WORDS.items():
        unit, index = bank.split(".u_bank")
        values[f"{unit}.bank_write_enable[{index}]"] = 1
        for bit in range(9):
            values[f"{unit}.bank_write_address[{index}][{bit}]"] = SCAN_ADDRESSES[bank] >> bit & 1
        for bit in range(32):
            values[f"{unit}.bank_write_data[{index}][{bit}]"] = word >> bit & 1
    return values


def load_streams(chains, values, seed):
    # bit k of a chain's stream ends in member shifts - 1 - k, with the inversions on the way to it
    generator = random.Random(seed)
    shifts = max(len(members) for members in chains)
    streams = []
    placed = set()
    for members in chains:
        stream = [0] * shifts
        for index, (flop, parity) in enumerate(members):
            name = register_name(flop)
            value = values[name] if name in values else generator.randint(0, 1)
            if name in values:
                placed.add(name)
            stream[shifts - 1 - index] = value ^ parity
        streams.append(stream)
    missing = sorted(set(values) - placed)
    return streams, shifts, missing


def write_stimulus(path, streams, shifts):
    with open(path, "w") as stimulus:
        for cycle in range(shifts):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")


def compile_bench(args, image):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image), "-s", "scan_exit_tb",
               str(BENCH), str(args.netlist)]
    command += [str(model) for model in args.model]
    command += [str(model) for model in kit_models(args.pdk_root)]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False
    return True


def simulate(args, image, stimulus, shifts, run_edges, log):
    command = ["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+cycles={shifts}",
               f"+release_edge={RELEASE_EDGE}", f"+run_edges={run_edges}", f"+sample={SAMPLE:08x}"]
    if args.early_release:
        command.append("+early_release")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or "scan_exit: done" not in text:
        return None
    return text.splitlines()


def known(text):
    return all(character in "0123456789abcdef" for character in text)


def judge(lines):
    exit_port = None
    ports = {}
    writes = []
    kept = {}
    accepted = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["exit"]:
            exit_port = fields[1:]
        elif fields[:1] == ["port"]:
            ports[int(fields[1])] = fields[2:]
        elif fields[:1] == ["write"]:
            writes.append({"bank": fields[1], "edge": int(fields[2]), "csb0": fields[3], "web0": fields[4],
                           "address": fields[5], "data": fields[6]})
        elif fields[:1] == ["keep"]:
            kept[(fields[1], fields[2])] = fields[3]
        elif fields[:1] == ["sample"]:
            accepted = int(fields[1])

    verdicts = []

    def verdict(name, good, detail):
        verdicts.append((name, good, detail))

    # the port before the reset takes effect, which the specification leaves undefined
    shown = ["before the first edge: " + " ".join(exit_port or ["none"])]
    shown += [f"edge {edge}: " + " ".join(ports.get(edge, ["none"])) for edge in range(1, RESET_EDGE)]
    verdicts.append(("port until the reset takes effect (undefined)", None, "; ".join(shown)))

    # the port from the reset edge on: zero, but for the sample one latency after its accept edge
    due = ACCEPT_EDGE + LATENCY
    wrong = []
    beats = 0
    for edge in sorted(ports):
        if edge < RESET_EDGE:
            continue
        m_valid, m_user, m_data, e_valid, e_data = ports[edge]
        expected = ["1", "000000", f"{SAMPLE:08x}"] if edge == due else ["0", "000000", "00000000"]
        expected += ["0", "0" * 16]
        if ports[edge] != expected:
            wrong.append(f"edge {edge}: {' '.join(ports[edge])}")
        beats += m_valid == "1"
    last = max(ports) if ports else 0
    good = not wrong and last >= due and accepted == ACCEPT_EDGE
    detail = (f"edges {RESET_EDGE} to {last}, {beats} valid beat(s), sample {SAMPLE:08x} accepted at edge "
              f"{accepted} and due at edge {due}")
    if wrong:
        detail += f"; {len(wrong)} edges differ, the first {wrong[0]}"
    verdict("port from the reset edge on", good, detail)

    # chip selects known at every edge
    unknown = [write for write in writes if not (write["csb0"] in "01" and write["web0"] in "01")]
    verdict("chip selects known", not unknown,
            f"{len(unknown)} accesses with csb0 or web0 unknown" + (f", the first {unknown[0]}" if unknown else ""))

    # scan data only up to the last edge at which a copy can still hold it
    scan_writes = [write for write in writes if write["edge"] <= LAST_SCAN_WRITE[write["bank"].split(".")[0]]]
    late = [write for write in writes if write["edge"] > LAST_SCAN_WRITE[write["bank"].split(".")[0]]]
    listed = ", ".join(f"{write['bank']} edge {write['edge']} address {write['address']} {write['data']}"
                       for write in scan_writes)
    verdicts.append(("writes of scan data", None, f"{len(scan_writes)}: {listed}"))
    first = {write["bank"]: write for write in scan_writes if write["edge"] == 1}
    expected_first = {bank: (f"{SCAN_ADDRESSES[bank]:03x}", f"{SCAN_WORDS[bank]:08x}") for bank in BANKS}
    seen_first = {bank: (write["address"], write["data"]) for bank, write in first.items()}
    verdict("first functional edge writes each bank's scan word", seen_first == expected_first,
            f"{len(first)} of {len(BANKS)} banks at edge 1")

    delay_late = [write for write in late if write["bank"].startswith("u_delay")]
    capture_late = [write for write in late if write["bank"].startswith("u_capture")]
    sample_write = delay_late[0] if len(delay_late) == 1 else None
    good = sample_write is not None and sample_write["data"] == f"{SAMPLE:08x}"
    verdict("delay banks after the scan writes", good,
            f"{len(delay_late)} write(s): " + ", ".join(f"{write['bank']} edge {write['edge']} address "
                                                         f"{write['address']} {write['data']}"
                                                         for write in delay_late[:4]))
    stray = [write for write in capture_late if write["data"] not in ("00000000", f"{SAMPLE:08x}")]
    verdict("capture banks after the scan writes", bool(capture_late) and not stray,
            f"{len(capture_late)} writes, {len(stray)} with data other than 0 or the sample")

    overwritten = sample_write is not None and sample_write["bank"] == "u_delay.u_bank0" and \
        sample_write["address"] == f"{SCAN_ADDRESSES['u_delay.u_bank0']:03x}"
    verdict("sample written over delay bank 0's scan word", overwritten,
            "at " + (f"{sample_write['bank']} address {sample_write['address']}" if sample_write else "no write"))

    # words the banks hold at the end: the last word written to each address
    last_word = {}
    for write in writes:
        if write["csb0"] == "0" and write["web0"] == "0":
            last_word[(write["bank"], write["address"])] = write
    mismatched = [key for key, write in last_word.items() if kept.get(key) != write["data"]]
    kept_scan = sorted({key for key in ((write["bank"], write["address"]) for write in scan_writes)
                        if last_word[key]["edge"] <= LAST_SCAN_WRITE[key[0].split(".")[0]]})
    capture_kept = [key for key in kept_scan if key[0].startswith("u_capture")]
    verdict("banks hold the last word written to each address", not mismatched,
            f"{len(last_word)} addresses written, {len(mismatched)} differ")
    verdict("capture banks keep no scan word", not capture_kept,
            f"{len(capture_kept)} capture addresses still hold scan data")
    verdicts.append(("scan words kept by the delay banks", None,
                     ", ".join(f"{bank} address {address} {kept.get((bank, address))}" for bank, address in kept_scan
                               if bank.startswith("u_delay")) or "none"))
    return verdicts


def main():
    parser = argparse.ArgumentParser(
        description="Scan exit of a shaula_acq netlist: chains loaded with 1 in the bank enable copies, test_mode "
                    "falling with rst_n low, the core reset, and a sample in the first cycle after it.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, action="append",
                        default=[ROOT / "tb" / "sram_model.v"], help="further model read with the netlist")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bits loaded into the other flops")
    parser.add_argument("--early-release", action="store_true",
                        help="release rst_n with the mux reset, before clk_acq runs (outside the rules)")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan_exit")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # chain load
    netlist = Netlist(args.netlist)
    chains, problems = walk_chains(netlist)
    streams, shifts, missing = load_streams(chains, chosen_values(), args.seed)
    print(f"netlist {args.netlist}: {len(netlist.cells)} cells, chains of {min(map(len, chains))} to "
          f"{max(map(len, chains))} flops, {shifts} shift cycles")
    for problem in problems:
        print(problem)
    if missing:
        print(f"not on any chain: {', '.join(missing)}")
    if problems or missing:
        print("scan_exit: the chains cannot be loaded: FAIL")
        return 1
    stimulus = args.build / "stimulus.txt"
    write_stimulus(stimulus, streams, shifts)

    release = "with the mux reset, before clk_acq runs" if args.early_release else \
        f"after clk_acq edge {RELEASE_EDGE}"
    print(f"simulated: every cell in Icarus, four-state, with the kit's functional cell models and the SRAM model; "
          f"shift with test_mode = 1, scan_en = 1, rst_n = 0 and clk_rst_n = 0, every bank enable copy loaded "
          f"with 1, its address and data copies with a marked word, the reset synchronizer and the delay line's "
          f"input valid bits with 1, the other flops with seed {args.seed}; scan_en and test_mode falling with "
          f"scan_clk low, clk_rst_n released, rst_n released {release}, sample {SAMPLE:08x} presented for the "
          f"third edge after the release, clk_hr at 12 ns")
    print("not simulated: timing, clk_lr as the core clock")

    image = args.build / "scan_exit.vvp"
    if not compile_bench(args, image):
        print("scan_exit: compile failed")
        return 1
    run_edges = ACCEPT_EDGE + LATENCY + 8
    lines = simulate(args, image, stimulus, shifts, run_edges, args.build / "scan_exit.log")
    if lines is None:
        print(f"scan_exit: simulation stopped early, see {args.build / 'scan_exit.log'}")
        return 1

    failed = 0
    print()
    for name, good, detail in judge(lines):
        state = "shown" if good is None else "pass" if good else "FAIL"
        failed += good is False
        print(f"{name}: {state}")
        print(f"    {detail}")
    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"scan_exit: {'FAIL' if failed else 'pass'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
