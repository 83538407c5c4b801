#!/usr/bin/env python3
import argparse
import concurrent.futures
import io
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tarfile
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

import release_cases
from shaula_params import DETECT_OFFSET

# release 1.1 is release 1.0 with the faded ECO's patch, and release 1.2 holds the bit in its RTL
RELEASES = {"1.1": ("1ab5431", "eco/faded/rtl.patch"), "1.2": ("c4463ee", None)}
PREFIX = "release_"
TESTBENCH = HERE / "release_comparison_tb.sv"
CELLS = ROOT / "tests" / "write_copies" / "cell_models.sv"
SRAM_MODEL = ROOT / "tb" / "sram_model.v"
FAULT_MARK = "deliberate test bug"
BUILD_SECONDS = 1200
RUN_SECONDS = 300

SUMMARY = re.compile(r"^release_comparison: compared (\d+) cycles, (\d+) beats, current (\d+) tags (\d+) estimate "
                     r"beats, release (\d+) tags (\d+) estimate beats, (\d+) mismatches, first at edge (-?\d+)$")
TAG = re.compile(r"^release_comparison: tag (current|release) line (-?\d+) tuser ([0-9a-f]{6})$")
MISMATCH = "release_comparison: MISMATCH"


def git(*arguments, binary=False):
    result = subprocess.run(["git", "-C", str(ROOT)] + list(arguments), capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout if binary else result.stdout.decode()


def release_rtl(folder, release, fault):
    commit, eco = RELEASES[release]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    try:
        git("cat-file", "-e", f"{commit}^{{commit}}")
        archive = git("archive", commit, "rtl", "design.json", *([eco] if eco else []), binary=True)
    except RuntimeError as error:
        return None, f"release {release} cannot be read from git: {error}"
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder)

    if shutil.which("patch") is None:
        return None, "patch is not installed"
    patches = [folder / eco] if eco else []
    if fault is not None:
        lines = fault.read_text().splitlines()
        if not lines or FAULT_MARK not in lines[0]:
            return None, f"{fault.name}: the first line does not say '{FAULT_MARK}'"
        patches.append(fault)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            return None, f"{patch.name} did not apply: {' '.join((result.stdout + result.stderr).split())}"

    # every module and the package get the prefix, so the two designs can share one build
    files = [folder / name for name in json.loads((folder / "design.json").read_text())["files"]]
    texts = {path: path.read_text() for path in files}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
    if "shaula_acq" not in names or "shaula_pkg" not in names:
        return None, f"release {release}'s file list has no shaula_acq or shaula_pkg"
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    renamed = []
    for path, text in texts.items():
        target = folder / "renamed" / path.name
        target.parent.mkdir(exist_ok=True)
        target.write_text(pattern.sub(lambda match: PREFIX + match.group(1), text))
        renamed.append(target)
    return renamed, None


def current_rtl():
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] != "rtl":
            raise RuntimeError(f"design.json lists {name} outside rtl/")
        sources.append(ROOT / pathlib.Path(*path.parts))
    return sources, design["clocks"][0]["period_ns"]


def build(folder, release_sources, jobs):
    sources, _ = current_rtl()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--output-split", "3000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", "release_comparison_tb",
               "--Mdir", str(folder / "obj"), "-o", "sim", str(CELLS), str(SRAM_MODEL)]
    command += [str(source) for source in sources] + [str(source) for source in release_sources]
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
    outcome = {"run": run, "problems": [], "summary": None, "tags": {"current": [], "release": []},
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
                "problems": [f"stimulus: {error}"], "summary": None, "tags": {"current": [], "release": []},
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


def sweep(folder, runs, period, jobs, keep, record, release):
    failed = []
    outcomes = {}
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda entry: generated(release_cases.sweep_run, entry, folder, period, keep), runs))
    highest = 0.0
    for outcome in results:
        run = outcome["run"]
        count = mismatches(outcome)
        problems = list(outcome["problems"])
        if count:
            problems.append(f"{count} mismatches")
        shown = (frame_outcome(outcome, "current"), frame_outcome(outcome, "release"))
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
        record.write(f"sweep {run.name} {'-' if count is None else count} mismatches, current {shown[0]}, "
                     f"release {release} {shown[1]}{': ' + '; '.join(problems) if problems else ''}\n")
        if problems:
            failed.append(run.name)
            if len(failed) <= 8:
                print(f"  {run.name}: FAIL {'; '.join(problems)}")
                report_mismatches(outcome)
    print(f"sweep: {len(results)} runs in {time.monotonic() - start:.0f} s, {len(results) - len(failed)} equal at "
          f"every port, {len(failed)} failed; payload windows up to {highest:.3f} T")
    for kind, shown in sorted(outcomes.items(), key=lambda item: -len(item[1])):
        places = sorted({int(entry.split()[1]) for entry in shown if entry.startswith("accept")})
        where = f" (peaks {place(places[0])} to {place(places[-1])})" if kind.startswith("accepted elsewhere") else ""
        print(f"  frame at n_pred {kind}: {len(shown)} runs{where}")
    return failed


def threshold(folder, period, jobs, keep, record, release):
    lines, lock, predicted, window, facts = release_cases.threshold_base()
    # specification, Power, Threshold packets: against release 1.1, a tlast from the previous
    # decision (the locking frame's accept, n0 + DETECT_OFFSET) to edge n_pred - W - 188 has a free
    # outcome for the frame's window. Release 1.2 has the same gate, so no tlast is free against it.
    free_first = lock + DETECT_OFFSET - predicted
    free_last = -window - 188
    gated = release != "1.1"
    offsets = [None] + list(range(-260, -159))
    print(f"threshold: F = {release_cases.FRAME}, W = {window}, T = {facts['threshold']}, preamble "
          f"{release_cases.THRESHOLD_EARLY} samples early, burst metric {facts['kept_seven']:.3f} T with its first "
          f"window faded and {facts['kept_eight']:.3f} T with it kept; fade_threshold {facts['old_fade']} lowered to "
          f"{facts['new_fade']} (first window's power {facts['first_power']})")
    if gated:
        print(f"threshold: release {release} is gated as well, so no tlast is free; runs with tlast n_pred - 260 to "
              f"n_pred - 160 and one without a packet")
    else:
        print(f"threshold: free span from the specification: tlast {place(free_first)} (the previous decision) to "
              f"{place(free_last)}; runs with tlast n_pred - 260 to n_pred - 160 and one without a packet")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda offset: generated(release_cases.threshold_run, (offset,), folder, period,
                                                         keep), offsets))
    failed = []
    differing = []
    groups = []
    for outcome in results:
        run = outcome["run"]
        offset = run.facts["offset"]
        count = mismatches(outcome)
        problems = list(outcome["problems"])
        free = offset is not None and not gated and free_first <= offset <= free_last
        if count and free:
            differing.append(offset)
        elif count:
            problems.append(f"{count} mismatches" + ("" if gated else " outside the free span"))
        shown = (frame_outcome(outcome, "current"), frame_outcome(outcome, "release"))
        record.write(f"threshold {run.name} {'-' if count is None else count} mismatches, "
                     f"{'free' if free else 'not free'}, current {shown[0]}, release {release} {shown[1]}"
                     f"{': ' + '; '.join(problems) if problems else ''}\n")
        if problems:
            failed.append(run.name)
            if len(failed) <= 8:
                print(f"  {run.name}: FAIL {'; '.join(problems)}")
                report_mismatches(outcome)
        row = (count, shown, free, bool(problems))
        if offset is not None and groups and groups[-1][1] == row and groups[-1][0][-1] == offset - 1:
            groups[-1][0].append(offset)
        else:
            groups.append(([offset], row))

    # runs in a row with the same outcome
    print(f"  {'tlast':32} {'mismatches':>10}  {'current':12} {'release ' + release:12} span")
    for offsets, (count, shown, free, bad) in groups:
        if offsets[0] is None:
            tlast = "no packet"
        elif len(offsets) == 1:
            tlast = place(offsets[0])
        else:
            tlast = f"{place(offsets[0])} to {place(offsets[-1])}"
        verdict = "free" if free else "not free" + (", FAIL" if bad else "")
        print(f"  {tlast:32} {'-' if count is None else count:>10}  {shown[0]:12} {shown[1]:12} {verdict}")

    # the observed span against the specification's
    if differing:
        span = f"{place(min(differing))} to {place(max(differing))}"
        whole = len(differing) == max(differing) - min(differing) + 1
        print(f"threshold: outputs differ for tlast {span} ({len(differing)} runs{'' if whole else ', not contiguous'}),"
              f" inside the free span; the specification's example gives n_pred - 250 to n_pred - 221")
    elif gated:
        print(f"threshold: no tlast gave a difference from release {release}")
    else:
        print("threshold: no tlast gave a difference, so this case no longer reaches the free outcome")
    print(f"threshold: {len(results)} runs, {len(failed)} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Compare rtl/ with an earlier release's RTL at every output port.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "release_comparison")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.1",
                        help="1.1 (commit 1ab5431, no clock gates) or 1.2 (commit c4463ee, gated, equal in every run)")
    parser.add_argument("--period", type=float, help="clk_hr in ns, design.json's period when not given")
    parser.add_argument("--fault", type=pathlib.Path,
                        help="a patch to the release copy (a file, or a name in faults/) that must fail the run")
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
    release = args.release
    commit, eco = RELEASES[release]
    release_sources, problem = release_rtl(folder / f"release_{release.replace('.', '_')}", release, fault)
    if problem is None:
        problem = build(folder, release_sources, args.jobs)
    if problem:
        print(f"release_comparison: {problem}: FAIL")
        return 1
    _, period = current_rtl()
    if args.period is not None:
        period = args.period
    print(f"built rtl/ and release {release} (commit {commit}{' with ' + eco if eco else ''}"
          f"{', planted fault ' + fault.name if fault else ''}) side by side in {time.monotonic() - start:.0f} s; "
          f"clk_hr {period} ns")

    failed = []
    with open(folder / "runs.txt", "w") as record:
        if args.only in (None, "sweep"):
            runs = release_cases.sweep_set()
            failed += sweep(folder, runs, period, args.jobs, args.keep, record, release)
        if args.only in (None, "threshold"):
            failed += threshold(folder, period, args.jobs, args.keep, record, release)

    print(f"run time {time.monotonic() - start:.0f} s, record in {folder / 'runs.txt'}")
    print(f"release_comparison: {'FAIL' if failed else 'pass'}, {len(failed)} failed runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
