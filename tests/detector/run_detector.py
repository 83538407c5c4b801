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
TESTBENCH = HERE / "detector_tb.sv"
TOP = "shaula_acq_detector_tb"
CELLS = ROOT / "tests" / "write_copies" / "cell_models.sv"
SRAM_MODEL = ROOT / "tb" / "sram_model.v"
TESTS = ["reset_preamble", "early_burst", "fewer_kept", "late_peak", "reset_in_search", "window_packets"]
FAULT_MARK = "deliberate test bug"
FAILS_MARK = "fails:"
BUILD_SECONDS = 1200
RUN_SECONDS = 120

ERROR = re.compile(r"^(ERROR|%Error|%Fatal)")


# a copy of the RTL that design.json lists, with the patch applied
def prepare(variant, patch):
    if variant.exists():
        shutil.rmtree(variant)
    variant.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] != "rtl":
            return None, f"design.json lists {name} outside rtl/"
        target = variant / pathlib.Path(*path.parts)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / pathlib.Path(*path.parts), target)
        sources.append(target)
    if patch is None:
        return sources, None
    lines = patch.read_text().splitlines()
    if not lines or FAULT_MARK not in lines[0]:
        return None, f"{patch.name}: the first line does not say '{FAULT_MARK}'"
    if shutil.which("patch") is None:
        return None, "patch is not installed"
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=variant, capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"{patch.name} did not apply: {' '.join((result.stdout + result.stderr).split())}"
    return sources, None


# the tests that a planted fault must fail, from the header line "fails: TEST ..." ahead of the diff
def fault_tests(patch):
    named = None
    for line in patch.read_text().splitlines():
        if line.startswith(("diff ", "--- ")):
            break
        if line.startswith(FAILS_MARK):
            if named is not None:
                return None, f"{patch.name}: more than one '{FAILS_MARK}' line"
            named = line[len(FAILS_MARK):].split()
    if not named:
        return None, f"{patch.name}: no '{FAILS_MARK}' line naming the tests it must fail"
    unknown = [test for test in named if test not in TESTS]
    if unknown:
        return None, f"{patch.name}: '{FAILS_MARK}' names {', '.join(unknown)}, not tests of the bench"
    return named, None


def build(variant, sources, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", TOP,
               "--Mdir", str(variant / "obj"), "-o", "sim", str(CELLS), str(SRAM_MODEL)]
    command += [str(source) for source in sources] + [str(TESTBENCH)]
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


# the verdict of one run: PASS, FAIL, or None when the run gave no verdict
def run(variant, test, period):
    log = variant / f"{test}.log"
    command = [str(variant / "obj" / "sim"), f"+test={test}", f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, f"timed out after {RUN_SECONDS} s", RUN_SECONDS
    seconds = time.monotonic() - start
    text = result.stdout + result.stderr
    log.write_text(text)

    # the simulator's own report after $finish is not the bench's
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if ERROR.match(line)]
    reason = errors[0] if errors else ""
    if "BENCH FAIL" in lines:
        return "FAIL", reason, seconds
    if "BENCH PASS" not in lines:
        return None, f"no BENCH line (status {result.returncode}), see {log}", seconds
    if lines[-1] != "BENCH PASS" or errors or result.returncode != 0:
        if not reason:
            reason = f"status {result.returncode}" if lines[-1] == "BENCH PASS" else f"'{lines[-1]}' after BENCH PASS"
        return "FAIL", reason, seconds
    return "PASS", "", seconds


# every test in `judged` must give `wanted` and every other test a verdict; returns the number of tests that did
# not, or None when nothing ran
def variant_runs(name, variant, patch, wanted, judged, period, jobs):
    sources, problem = prepare(variant, patch)
    if problem is None:
        problem = build(variant, sources, jobs)
    if problem:
        print(f"{name:26} build: FAIL {problem}")
        return None
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda test: run(variant, test, period), TESTS))
    missed = 0
    for test, (verdict, reason, seconds) in zip(TESTS, outcomes):
        if verdict is None:
            status = f"FAIL (no verdict: {reason})"
        elif test not in judged:
            status = "not required"
        elif verdict == wanted:
            status = "pass" if wanted == "PASS" else "pass, caught"
        else:
            status = f"FAIL (expected BENCH {wanted})"
        shown = f"BENCH {verdict}" if verdict else "-"
        print(f"{name:26} {test:15} {shown:11} {seconds:5.1f} s  {status}")
        if reason and verdict != "PASS":
            print(f"{'':26}   {reason[:160]}")
        missed += verdict is None or (test in judged and verdict != wanted)
    return missed


def main():
    parser = argparse.ArgumentParser(description="The detector bench's tests on the RTL, each of which must pass, "
                                                 "and with --faults on each planted fault, where each test named on "
                                                 f"the patch's '{FAILS_MARK}' line must fail.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "detector")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--faults", action="store_true", help="also run every patch in faults/")
    args = parser.parse_args()

    start = time.monotonic()
    missing = [tool for tool in ("verilator",) if shutil.which(tool) is None]
    for path in (TESTBENCH, CELLS, SRAM_MODEL, ROOT / "design.json"):
        if not path.is_file():
            missing.append(str(path))
    if missing:
        print(f"detector: missing {', '.join(missing)}: FAIL")
        return 1
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    folder = args.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    failures = 0
    if variant_runs("rtl", folder / "rtl", None, "PASS", TESTS, period, args.jobs) != 0:
        failures += 1
    if args.faults:
        patches = sorted((HERE / "faults").glob("*.patch"))
        if not patches:
            print(f"detector: no fault patches in {HERE / 'faults'}: FAIL")
            failures += 1
        for patch in patches:
            judged, problem = fault_tests(patch)
            if problem:
                print(f"{patch.stem:26} {problem}: FAIL")
                failures += 1
                continue
            missed = variant_runs(patch.stem, folder / patch.stem, patch, "FAIL", judged, period, args.jobs)
            if missed is None:
                print(f"{patch.stem}: the planted fault could not be run: FAIL")
                failures += 1
            elif missed:
                print(f"{patch.stem}: {missed} test(s) missed the planted fault or gave no verdict: FAIL")
                failures += 1
    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"detector: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
