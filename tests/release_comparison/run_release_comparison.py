#!/usr/bin/env python3
import argparse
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
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

import release_cases
from shaula_params import DETECT_LOOKBACK, DETECT_OFFSET, RESTART_LEAD

PREFIX = "ungated_"
OPEN_GATE = HERE / "live_gate_open.patch"
TESTBENCH = HERE / "release_comparison_tb.sv"
CELLS = ROOT / "tests" / "write_copies" / "cell_models.sv"
SRAM_MODEL = ROOT / "tb" / "sram_model.v"
FAULT_MARK = "deliberate test bug"
BUILD_SECONDS = 1200
RUN_SECONDS = 300

SUMMARY = re.compile(r"^release_comparison: compared (\d+) cycles, (\d+) beats, gated (\d+) tags (\d+) estimate "
                     r"beats, ungated (\d+) tags (\d+) estimate beats, (\d+) mismatches, first at edge (-?\d+)$")
TAG = re.compile(r"^release_comparison: tag (gated|ungated) line (-?\d+) tuser ([0-9a-f]{6})$")
MISMATCH = "release_comparison: MISMATCH"
DESIGNS = ("gated", "ungated")

# threshold packets: tlast from THRESHOLD_SPAN before n_pred - W, across the restart, to THRESHOLD_LAST
THRESHOLD_SPAN = 900
THRESHOLD_LAST = -150
THRESHOLD_STEP = 2


# a copy of the RTL that design.json lists, with patches applied
def rtl_copy(folder, patches):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] != "rtl":
            return None, f"design.json lists {name} outside rtl/"
        target = folder / pathlib.Path(*path.parts)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / pathlib.Path(*path.parts), target)
        files.append(target)
    if patches and shutil.which("patch") is None:
        return None, "patch is not installed"
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            return None, f"{patch.name} did not apply: {' '.join((result.stdout + result.stderr).split())}"
    return files, None


def gated_rtl(folder, fault):
    patches = []
    if fault is not None:
        lines = fault.read_text().splitlines()
        if not lines or FAULT_MARK not in lines[0]:
            return None, f"{fault.name}: the first line does not say '{FAULT_MARK}'"
        patches.append(fault)
    return rtl_copy(folder, patches)


def ungated_rtl(folder):
    files, problem = rtl_copy(folder, [OPEN_GATE])
    if problem:
        return None, problem

    # every module and the package get the prefix, so the two designs can share one build
    texts = {path: path.read_text() for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
    if "shaula_acq" not in names or "shaula_pkg" not in names:
        return None, "the file list has no shaula_acq or shaula_pkg"
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    renamed = []
    for path, text in texts.items():
        target = folder / "renamed" / path.name
        target.parent.mkdir(exist_ok=True)
        target.write_text(pattern.sub(lambda match: PREFIX + match.group(1), text))
        renamed.append(target)
    return renamed, None


def period_ns():
    return json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]


def build(folder, gated_sources, ungated_sources, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--output-split", "3000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", "release_comparison_tb",
               "--Mdir", str(folder / "obj"), "-o", "sim", str(CELLS), str(SRAM_MODEL)]
    command += [str(source) for source in gated_sources] + [str(source) for source in ungated_sources]
    command += [str(TESTBENCH)]
    log = folder / "build.log"
    (folder / "obj" / "sim").unlink(missing_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return f"build timed out after {BUILD_SECONDS} s"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not (folder / "obj" / "sim").is_file():
        return f"build failed, see {log}"
    return None


def simulate(folder, run, period, keep):
    stimulus = folder / "stimulus" / f"{run.name}.hex"
    stimulus.write_text("".join(f"{line:09x}\n" for line in run.lines))
    log = folder / "logs" / f"{run.name}.log"
    outcome = {"run": run, "problems": [], "summary": None, "tags": {design: [] for design in DESIGNS},
               "mismatch_lines": []}
    command = [str(folder / "obj" / "sim"), f"+stimulus={stimulus}", f"+lines={len(run.lines)}",
               f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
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
        if SUMMARY.match(line):
            outcome["summary"] = [int(value) for value in SUMMARY.match(line).groups()]
        elif TAG.match(line):
            design, at, user = TAG.match(line).groups()
            outcome["tags"][design].append((int(at), int(user, 16)))
        elif line.startswith(MISMATCH):
            outcome["mismatch_lines"].append(line[len("release_comparison: "):])
        elif line.startswith("release_comparison:"):
            outcome["problems"].append(f"unparsed line '{line}'")
    if outcome["summary"] is None:
        outcome["problems"].append(f"no summary line, see {log}")
    elif outcome["summary"][0] == 0:
        outcome["problems"].append("no cycle compared")

    # a run that does not lock on its first frame, or has no tag for the frame at n_pred, shows nothing
    for design, tags in outcome["tags"].items():
        if (run.lock_peak + 1, 0x030000) not in [(at, user & 0x070000) for at, user in tags]:
            outcome["problems"].append(f"{design}: no detected tag on line {run.lock_peak + 1} (the locking frame)")
        if frame_tag(outcome, design) is None:
            outcome["problems"].append(f"{design}: no tag for the frame at n_pred")
    if not (outcome["problems"] or mismatches(outcome) or keep):
        stimulus.unlink()
    return outcome


# a stimulus that misses its own design conditions fails its run
def generated(generator, entry, folder, period, keep):
    try:
        run = generator(*entry)
    except ValueError as error:
        name = "_".join(str(value) for value in entry)
        return {"run": release_cases.Run(name, [], 0, 0, 0, {"payload": 0.0, "offset": entry[-1]}),
                "problems": [f"stimulus: {error}"], "summary": None, "tags": {design: [] for design in DESIGNS},
                "mismatch_lines": []}
    return simulate(folder, run, period, keep)


def frame_tag(outcome, design):
    run = outcome["run"]
    for at, user in outcome["tags"][design]:
        if abs(at - 1 - run.predicted) <= run.window:
            return at, user
    return None


# 'coast', or the accepted peak against n_pred
def frame_outcome(outcome, design):
    tag = frame_tag(outcome, design)
    if tag is None:
        return "none"
    at, user = tag
    if not user >> 17 & 1:
        return "coast"
    return f"accept {at - 1 - outcome['run'].predicted:+d}"


def place(offset):
    return f"n_pred {'-' if offset < 0 else '+'} {abs(offset)}"


def mismatches(outcome):
    return None if outcome["summary"] is None else outcome["summary"][6]


def report_mismatches(outcome):
    for line in outcome["mismatch_lines"][:2]:
        print(f"    {line}")


def sweep(folder, runs, period, jobs, keep, record):
    failed = []
    outcomes = {}
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda entry: generated(release_cases.sweep_run, entry, folder, period, keep), runs))
    highest = 0.0
    cycles = 0
    for outcome in results:
        run = outcome["run"]
        count = mismatches(outcome)
        problems = list(outcome["problems"])
        if count:
            problems.append(f"{count} mismatches")
        if outcome["summary"] is not None:
            cycles += outcome["summary"][0]
        shown = tuple(frame_outcome(outcome, design) for design in DESIGNS)
        if shown[0] != shown[1]:
            kind = "outcomes differ"
        elif shown[0] == "accept +0":
            kind = "accepted at n_pred by both"
        elif shown[0].startswith("accept"):
            kind = "accepted elsewhere in the window by both"
        else:
            kind = "coasted by both" if shown[0] == "coast" else "no tag"
        outcomes.setdefault(kind, []).append(shown[0])
        highest = max(highest, run.facts["payload"])
        record.write(f"sweep {run.name} {'-' if count is None else count} mismatches, gated {shown[0]}, "
                     f"ungated {shown[1]}{': ' + '; '.join(problems) if problems else ''}\n")
        if problems:
            failed.append(run.name)
            if len(failed) <= 8:
                print(f"  {run.name}: FAIL {'; '.join(problems)}")
                report_mismatches(outcome)
    print(f"sweep: {len(results)} runs in {time.monotonic() - start:.0f} s, {cycles} cycles, "
          f"{len(results) - len(failed)} equal at every port, {len(failed)} failed; payload windows up to "
          f"{highest:.3f} T")
    for kind, shown in sorted(outcomes.items(), key=lambda item: -len(item[1])):
        places = sorted({int(entry.split()[1]) for entry in shown if entry.startswith("accept")})
        where = f" (peaks {place(places[0])} to {place(places[-1])})" if kind.startswith("accepted elsewhere") else ""
        print(f"  frame at n_pred {kind}: {len(shown)} runs{where}")
    return failed


# runs in a row with the same outcome
def threshold_table(results, judged):
    groups = []
    for outcome in results:
        offset = outcome["run"].facts["offset"]
        shown = tuple(frame_outcome(outcome, design) for design in DESIGNS)
        row = (mismatches(outcome), shown, judged and bool(outcome["problems"] or mismatches(outcome)))
        if offset is not None and groups and groups[-1][1] == row and groups[-1][0][-1] == offset - THRESHOLD_STEP:
            groups[-1][0].append(offset)
        else:
            groups.append(([offset], row))
    print(f"  {'tlast':32} {'mismatches':>10}  {'gated':12} {'ungated':12}")
    for offsets, (count, shown, bad) in groups:
        if offsets[0] is None:
            tlast = "no packet"
        elif len(offsets) == 1:
            tlast = place(offsets[0])
        else:
            tlast = f"{place(offsets[0])} to {place(offsets[-1])}"
        print(f"  {tlast:32} {'-' if count is None else count:>10}  {shown[0]:12} {shown[1]:12}{'  FAIL' if bad else ''}")


def threshold(folder, period, jobs, keep, record):
    window = release_cases.threshold_base()[3]
    first = -window - DETECT_LOOKBACK
    restart = -window + DETECT_OFFSET - RESTART_LEAD + 1
    offsets = [None] + list(range(-window - THRESHOLD_SPAN, THRESHOLD_LAST + 1, THRESHOLD_STEP))
    failed = []
    for early in (None, release_cases.THRESHOLD_EARLY):
        facts = release_cases.threshold_base(early)[4]
        judged = early is None
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(lambda offset: generated(release_cases.threshold_run, (early, offset), folder,
                                                             period, keep), offsets))
        if judged:
            print(f"threshold: F = {release_cases.FRAME}, W = {window}, T = {facts['threshold']}, one preamble in "
                  f"the frame, a burst ending at n_pred with metric {facts['kept_seven']:.3f} T with its first "
                  f"window faded and {facts['kept_eight']:.3f} T with it kept; fade_threshold {facts['old_fade']} "
                  f"lowered to {facts['new_fade']} (first window's power {facts['first_power']}) by a packet with "
                  f"tlast {place(offsets[1])} to {place(offsets[-1])} every {THRESHOLD_STEP} lines, and one run "
                  f"without it; live_enable rises at edge {place(restart)}, the first candidate is {place(first)}")
        else:
            print(f"threshold, outside the operating conditions: the same case with a second preamble of "
                  f"{release_cases.THRESHOLD_STRENGTH} T ending at {place(-window - early)}, whose run the restart "
                  f"cuts; differences are reported and do not fail")
        differing = []
        cycles = 0
        for outcome in results:
            run = outcome["run"]
            count = mismatches(outcome)
            problems = list(outcome["problems"])
            if outcome["summary"] is not None:
                cycles += outcome["summary"][0]
            if count and judged:
                problems.append(f"{count} mismatches")
            elif count:
                differing.append(run.facts["offset"])
            shown = tuple(frame_outcome(outcome, design) for design in DESIGNS)
            record.write(f"threshold {run.name} {'-' if count is None else count} mismatches, gated {shown[0]}, "
                         f"ungated {shown[1]}{': ' + '; '.join(problems) if problems else ''}\n")
            if problems:
                failed.append(run.name)
                if len(failed) <= 8:
                    print(f"  {run.name}: FAIL {'; '.join(problems)}")
                    report_mismatches(outcome)
        threshold_table(results, judged)
        packets = [offset for offset in differing if offset is not None]
        if packets:
            print(f"  outputs differ for {len(packets)} runs with a packet, tlast {place(min(packets))} to "
                  f"{place(max(packets))}{', and for the run without it' if None in differing else ''}")
        elif differing:
            print("  outputs differ for the run without a packet")
        elif not judged:
            print("  no tlast gave a difference")
        print(f"  {len(results)} runs, {cycles} cycles, {sum(run['run'].name in failed for run in results)} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Compare rtl/ with a copy whose live clock gate is held open, at "
                                                 "every output port.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "release_comparison")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", type=float, help="clk_hr in ns, design.json's period when not given")
    parser.add_argument("--fault", type=pathlib.Path,
                        help="a patch to the gated copy (a file, or a name in faults/) that must fail the run")
    parser.add_argument("--keep", action="store_true", help="keep the stimulus of every run")
    parser.add_argument("--only", choices=["sweep", "threshold"])
    args = parser.parse_args()

    start = time.monotonic()
    if shutil.which("verilator") is None:
        print("release_comparison: verilator is not installed: FAIL")
        return 1
    fault = args.fault
    if fault is not None and not fault.is_file():
        fault = HERE / "faults" / fault.with_suffix(".patch").name
        if not fault.is_file():
            print(f"release_comparison: no fault patch {args.fault}: FAIL")
            return 1

    folder = args.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("stimulus", "logs"):
        if (folder / name).exists():
            shutil.rmtree(folder / name)
        (folder / name).mkdir()
    gated_sources, problem = gated_rtl(folder / "gated", fault)
    ungated_sources = None
    if problem is None:
        ungated_sources, problem = ungated_rtl(folder / "ungated")
    if problem is None:
        problem = build(folder, gated_sources, ungated_sources, args.jobs)
    if problem:
        print(f"release_comparison: {problem}: FAIL")
        return 1
    period = args.period if args.period is not None else period_ns()
    print(f"built rtl/{' with the planted fault ' + fault.name if fault else ''} and a copy with "
          f"{OPEN_GATE.name} side by side in {time.monotonic() - start:.0f} s; clk_hr {period} ns")

    failed = []
    with open(folder / "runs.txt", "w") as record:
        if args.only in (None, "sweep"):
            failed += sweep(folder, release_cases.sweep_set(), period, args.jobs, args.keep, record)
        if args.only in (None, "threshold"):
            failed += threshold(folder, period, args.jobs, args.keep, record)

    print(f"run time {time.monotonic() - start:.0f} s, record in {folder / 'runs.txt'}")
    print(f"release_comparison: {'FAIL' if failed else 'pass'}, {len(failed)} failed runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
