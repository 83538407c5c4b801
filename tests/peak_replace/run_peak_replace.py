#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
TESTBENCH = HERE / "peak_replace_tb.sv"
SOURCES = ["shaula_pkg.sv", "peak_detector.sv"]
FAULT_MARK = "deliberate test bug"
SEEDS = [1, 2, 3]
BUILD_SECONDS = 600
RUN_SECONDS = 120

SUMMARY = re.compile(r"^peak_replace: compared (\d+) vectors, (\d+) mismatches$")
CASES = re.compile(r"^peak_replace: \d+ vectors, \d+ ties and \d+ margins greater by one while holding, \d+ below the "
                   r"threshold, \d+ with no window kept, \d+ replacing with fewer than min_kept$")


def prepare(variant, patch):
    if variant.exists():
        shutil.rmtree(variant)
    (variant / "rtl").mkdir(parents=True)
    for name in SOURCES:
        shutil.copy(ROOT / "rtl" / name, variant / "rtl" / name)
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


def build(variant, jobs):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "peak_replace_tb",
               "--Mdir", str(variant / "obj"), "-o", "sim"]
    command += [str(variant / "rtl" / name) for name in SOURCES] + [str(TESTBENCH)]
    log = variant / "build.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return f"build timed out after {BUILD_SECONDS} s"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not (variant / "obj" / "sim").is_file():
        return f"build failed, see {log}"
    return None


def run(variant, seed):
    log = variant / f"seed_{seed}.log"
    try:
        result = subprocess.run([str(variant / "obj" / "sim"), f"+seed={seed}"], capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, [f"timed out after {RUN_SECONDS} s"]
    text = result.stdout + result.stderr
    log.write_text(text)
    problems = []
    if result.returncode != 0:
        problems.append(f"simulation stopped with status {result.returncode}")
    summary = None
    shown = []
    for line in text.splitlines():
        line = line.strip()
        if SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
        elif line.startswith("peak_replace: MISMATCH"):
            if len(shown) < 2:
                shown.append(line[len("peak_replace: "):])
        elif line.startswith("peak_replace:") and not CASES.match(line):
            problems.append(f"unparsed line '{line}'")
    if summary is None:
        problems.append(f"no summary line, see {log}")
    elif summary[0] == 0:
        problems.append("no vector compared")
    elif summary[1]:
        problems.append(f"{summary[1]} mismatches ({'; '.join(shown)})")
    return summary, problems


def variant_runs(name, variant, patch, jobs):
    problem = prepare(variant, patch) or build(variant, jobs)
    if problem:
        print(f"{name:28} build: FAIL {problem}")
        return None
    failed = 0
    for seed in SEEDS:
        summary, problems = run(variant, seed)
        vectors = "-" if summary is None else summary[0]
        print(f"{name:28} seed {seed}  {vectors:>7} vectors  {'FAIL ' + '; '.join(problems) if problems else 'pass'}")
        failed += bool(problems)
    return failed


def main():
    parser = argparse.ArgumentParser(description="The peak detector's replace test against the specification's "
                                                 "rule, on forced operands at their extremes, at ties and at random.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "peak_replace")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--faults", action="store_true", help="also run every patch in faults/, each must fail")
    args = parser.parse_args()

    start = time.monotonic()
    if shutil.which("verilator") is None:
        print("peak_replace: verilator is not installed: FAIL")
        return 1
    folder = args.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    failures = 0
    clean = variant_runs("rtl", folder / "rtl", None, args.jobs)
    if clean is None or clean:
        failures += 1
    if args.faults:
        patches = sorted((HERE / "faults").glob("*.patch"))
        if not patches:
            print(f"peak_replace: no fault patches in {HERE / 'faults'}: FAIL")
            failures += 1
        for patch in patches:
            caught = variant_runs(patch.stem, folder / patch.stem, patch, args.jobs)
            if not caught:
                print(f"{patch.stem}: the planted fault was caught by no run: FAIL")
                failures += 1
    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"peak_replace: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
