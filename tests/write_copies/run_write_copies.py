#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from shaula_params import DETECT_OFFSET, LATENCY

CHECKER = HERE / "write_copy_checker.sv"
PROBE = HERE / "timeline_probe.sv"
CELLS = HERE / "cell_models.sv"
SRAM_MODEL = ROOT / "tb" / "sram_model.v"
FAULT_MARK = "deliberate test bug"
TESTS = ["workload", "gaps", "core_reset", "mux_reset", "rate_switch", "reset_lengths"]
BUILD_SECONDS = 900
RUN_SECONDS = 300

DELAY_LINE = re.compile(r"^write_copies: u_delay compared (\d+) cycles, (\d+) writes, (\d+) empty slots, "
                        r"(\d+) reset edges, (\d+) edges in test mode, (\d+) mismatches$")
CAPTURE_LINE = re.compile(r"^write_copies: u_capture compared (\d+) cycles, (\d+) writes, (\d+) freezes, "
                          r"(\d+) releases, (\d+) frozen edges, (\d+) reset edges, (\d+) edges in test mode, "
                          r"(\d+) mismatches$")
STOPS_LINE = re.compile(r"^(\d+) clock stops checked")
TIMELINE_LINE = re.compile(r"^timeline (\w+) (\d+)$")
LANES_DEFAULT = re.compile(r"(parameter int LANES = )(\d+)")
TIMELINE_CASE = "workload"
TAG_OFFSET = LATENCY + 1


def bench_sources(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] != "rtl":
            raise RuntimeError(f"design.json lists {name} outside rtl/")
        sources.append(rtl / pathlib.Path(*path.parts[1:]))
    benches = [ROOT / name for name in design["bench"]["files"]]
    return sources, benches


def prepare_rtl(variant, patch, lanes=None):
    if variant.exists():
        shutil.rmtree(variant)
    shutil.copytree(ROOT / "rtl", variant / "rtl")
    if lanes is not None:
        top = variant / "rtl" / "shaula_acq.sv"
        text, count = LANES_DEFAULT.subn(rf"\g<1>{lanes}", top.read_text())
        if count != 1:
            return f"{top.name}: the default of LANES was not found once"
        top.write_text(text)
    if patch is None:
        return None
    lines = patch.read_text().splitlines()
    if not lines or FAULT_MARK not in lines[0]:
        return f"{patch.name}: the first line does not say '{FAULT_MARK}'"
    if shutil.which("patch") is None:
        return "patch is not installed"
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=variant, capture_output=True, text=True)
    if result.returncode != 0:
        return f"{patch.name} did not apply: {' '.join((result.stdout + result.stderr).split())}"
    return None


def build(variant, jobs, bound):
    sources, benches = bench_sources(variant / "rtl")
    # the simulation runs once per build and lasts seconds, so the C++ is compiled without optimization
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--output-split", "3000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "shaula_acq_tb",
               "--Mdir", str(variant / "obj"), "-o", "sim", str(CELLS)]
    command += [str(source) for source in sources]
    command += [str(SRAM_MODEL)] + [str(bench) for bench in benches] + [str(bound)]
    log = variant / "build.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return f"build timed out after {BUILD_SECONDS} s"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not (variant / "obj" / "sim").is_file():
        return f"build failed, see {log}"
    return None


def run(variant, test, checked=True):
    log = variant / f"run_{test}.log"
    outcome = {"test": test, "problems": [], "bench": "none", "delay": None, "capture": None, "stops": None,
               "mismatch_lines": []}
    try:
        result = subprocess.run([str(variant / "obj" / "sim"), f"+test={test}"], cwd=ROOT, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        outcome["problems"].append(f"timed out after {RUN_SECONDS} s")
        log.write_text("timed out\n")
        return outcome
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0:
        outcome["problems"].append(f"simulation stopped with status {result.returncode}")
    for line in text.splitlines():
        line = line.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            outcome["bench"] = line.split()[1]
        elif DELAY_LINE.match(line):
            outcome["delay"] = [int(field) for field in DELAY_LINE.match(line).groups()]
        elif CAPTURE_LINE.match(line):
            outcome["capture"] = [int(field) for field in CAPTURE_LINE.match(line).groups()]
        elif STOPS_LINE.match(line):
            outcome["stops"] = int(STOPS_LINE.match(line).group(1))
        elif line.startswith("write_copies: MISMATCH") and len(outcome["mismatch_lines"]) < 2:
            outcome["mismatch_lines"].append(line[len("write_copies: "):])
    if checked and (outcome["delay"] is None or outcome["capture"] is None):
        outcome["problems"].append(f"no summary line from both checkers, see {log}")
    elif checked and (outcome["delay"][0] == 0 or outcome["capture"][0] == 0):
        outcome["problems"].append("a checker compared no cycle")
    return outcome


def mismatches(outcome):
    if outcome["delay"] is None or outcome["capture"] is None:
        return None
    return outcome["delay"][5] + outcome["capture"][7]


def case_lines(case):
    # the accept line of the first beat, and the line of each detected tag's sample
    folder = ROOT / "tests" / "cases" / case
    stimulus = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
    expected = [int(line, 16) for line in (folder / "expected_samples.hex").read_text().split()]
    first = next(line for line, word in enumerate(stimulus) if word >> 34 & 1)
    tags = []
    beat = 0
    for line, word in enumerate(stimulus):
        if word >> 34 & 1 and not word >> 33 & 1:
            if expected[beat] >> 48 & 1 and expected[beat] >> 49 & 1:
                tags.append(line)
            beat += 1
    return first, tags


def timeline(args):
    start = time.monotonic()
    match = LANES_DEFAULT.search((ROOT / "rtl" / "shaula_acq.sv").read_text())
    lanes = str(args.lanes) if args.lanes is not None else match.group(2) if match else "unknown"
    variant = args.build / f"timeline_lanes_{lanes}"
    problem = prepare_rtl(variant, None, args.lanes) or build(variant, args.jobs, PROBE)
    if problem:
        print(f"timeline: {problem}: FAIL")
        return 1
    outcome = run(variant, TIMELINE_CASE, checked=False)
    log = variant / f"run_{TIMELINE_CASE}.log"
    failed = 0
    if outcome["bench"] != "PASS" or outcome["problems"]:
        print(f"timeline: bench verdict {outcome['bench']}, {' '.join(outcome['problems']) or 'see ' + str(log)}: "
              f"FAIL")
        failed += 1
    events = collections.defaultdict(list)
    for line in log.read_text().splitlines():
        match = TIMELINE_LINE.match(line.strip())
        if match:
            events[match.group(1)].append(int(match.group(2)))
    if not events["first_beat"]:
        print(f"timeline: no accepted beat in {log}: FAIL")
        return 1

    # n0 is the preamble's last sample, the line before each tagged sample
    first_line, tags = case_lines(TIMELINE_CASE)
    line_zero = events["first_beat"][0] - first_line
    peaks = [line_zero + tag - 1 for tag in tags]
    print(f"bench +test={TIMELINE_CASE} on the RTL with LANES {lanes}, edges of the core clock counted from "
          f"n0, the accept edge of the preamble's last sample (case lines {', '.join(str(tag - 1) for tag in tags)}); "
          f"detect and accept expected at {DETECT_OFFSET}, tag and estimate at {TAG_OFFSET}")
    print(f"{'n0':>6} {'detect':>6} {'start':>6} {'passes':>24} {'release':>7} {'result':>6} {'tag':>5} "
          f"{'estimate':>10} {'margin':>6}")
    for index, peak in enumerate(peaks):
        end = peaks[index + 1] if index + 1 < len(peaks) else 1 << 62

        def within(kind):
            return [edge - peak for edge in events[kind] if peak <= edge < end]

        figures = {kind: within(kind) for kind in ("detect", "accept", "pass_start", "release", "result", "tag",
                                                   "estimate")}
        if not all(figures.values()):
            missing = [kind for kind, edges in figures.items() if not edges]
            print(f"{peak:>6} no {', '.join(missing)}: FAIL")
            failed += 1
            continue
        passes = ",".join(str(edge) for edge in figures["pass_start"])
        estimate = f"{figures['estimate'][0]}-{figures['estimate'][-1]}"
        margin = TAG_OFFSET - figures["result"][0]
        # the model's detect offset, so a live stage that the RTL package does not count fails here
        good = figures["detect"][0] == DETECT_OFFSET and figures["accept"][0] == DETECT_OFFSET and \
            figures["tag"][0] == TAG_OFFSET and len(figures["estimate"]) == 3 and \
            figures["estimate"][0] == figures["tag"][0] and margin > 0
        failed += not good
        print(f"{peak:>6} {figures['detect'][0]:>6} {figures['accept'][0]:>6} {passes:>24} "
              f"{figures['release'][0]:>7} {figures['result'][0]:>6} {figures['tag'][0]:>5} {estimate:>10} "
              f"{margin:>6}  {'pass' if good else 'FAIL'}")
    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"timeline: {'FAIL' if failed else 'pass'}, {len(peaks)} frames")
    return 1 if failed or not peaks else 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare each bank's write enable copy with the shared enable that it replaces, on bench runs "
                    "of the RTL and of copies with planted faults.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "write_copies")
    parser.add_argument("--faults", type=pathlib.Path, default=HERE / "faults")
    parser.add_argument("--test", action="append", help="bench test to run, repeatable (default: six of them)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeline", action="store_true",
                        help="measure the acquisition timeline with a probe on a workload run instead")
    parser.add_argument("--lanes", type=int, help="LANES of the timeline build (default: the RTL's own)")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("write_copies: verilator is not installed")
        return 1
    if args.timeline:
        return timeline(args)

    start = time.monotonic()
    tests = args.test or TESTS
    failed = []
    patches = sorted(args.faults.glob("*.patch"))
    if not patches:
        print(f"write_copies: no fault patches in {args.faults}")
        return 1
    variants = [("rtl", None)] + [(patch.stem, patch) for patch in patches]
    args.build.mkdir(parents=True, exist_ok=True)

    print(f"bench tb/shaula_acq_tb.sv with the checkers bound into delay_line and capture_buffer, "
          f"tests {', '.join(tests)}")
    print(f"{'variant':22} {'test':14} {'bench':6} {'delay cycles':>12} {'capture cycles':>14} "
          f"{'mismatches':>10}  verdict")
    coverage = {"reset edges": 0, "empty slots": 0, "freezes": 0, "releases": 0, "test mode edges": 0,
                "clock stops": 0}
    for name, patch in variants:
        variant = args.build / name
        problem = prepare_rtl(variant, patch) or build(variant, args.jobs, CHECKER)
        if problem:
            print(f"{name:22} {'-':14} {'-':6} {'-':>12} {'-':>14} {'-':>10}  FAIL {problem}")
            failed.append(name)
            continue

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outcomes = list(pool.map(lambda test: run(variant, test), tests))

        caught = 0
        for outcome in outcomes:
            count = mismatches(outcome)
            problems = list(outcome["problems"])
            if patch is None:
                if outcome["bench"] != "PASS":
                    problems.append(f"bench verdict {outcome['bench']}")
                if count:
                    problems.append("enable copies differ from the shared enable")
                if count is not None:
                    coverage["reset edges"] += min(outcome["delay"][3], outcome["capture"][5])
                    coverage["empty slots"] += outcome["delay"][2]
                    coverage["freezes"] += outcome["capture"][2]
                    coverage["releases"] += outcome["capture"][3]
                    coverage["test mode edges"] += outcome["delay"][4]
                coverage["clock stops"] += outcome["stops"] or 0
                verdict = "FAIL " + "; ".join(problems) if problems else "pass"
            else:
                caught += bool(count) and not problems
                verdict = "FAIL " + "; ".join(problems) if problems else "caught" if count else "not caught"
            delay = "-" if outcome["delay"] is None else str(outcome["delay"][0])
            capture = "-" if outcome["capture"] is None else str(outcome["capture"][0])
            shown = "-" if count is None else str(count)
            print(f"{name:22} {outcome['test']:14} {outcome['bench']:6} {delay:>12} {capture:>14} {shown:>10}  "
                  f"{verdict}")
            for line in outcome["mismatch_lines"]:
                print(f"{'':38}{line}")
            if problems:
                failed.append(f"{name} {outcome['test']}")

        if patch is not None and not caught:
            print(f"{name}: the planted fault was caught by no run: FAIL")
            failed.append(name)

    # the clean runs must reach every case that the enables depend on
    shown = ", ".join(f"{count} {what}" for what, count in coverage.items())
    missing = [what for what, count in coverage.items() if count == 0]
    print(f"clean runs reached: {shown}")
    if missing:
        print(f"not reached by the clean runs: {', '.join(missing)}: FAIL")
        failed.append("coverage")

    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"write_copies: {'FAIL' if failed else 'pass'}, {len(variants) - 1} planted faults, "
          f"{len(failed)} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
