#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
CHECKER = HERE / "gating_checker.sv"
CELLS = ROOT / "tests" / "write_copies" / "cell_models.sv"
SRAM_MODEL = ROOT / "tb" / "sram_model.v"
FAULT_MARK = "deliberate test bug"
BUILD_SECONDS = 900
RUN_SECONDS = 300

LIVE = ["live candidates", "live detections"]
SEARCH = ["search lanes", "frequency estimator", "search datapath"]
KINDS = LIVE + SEARCH
SUMMARY = {
    "live candidates": re.compile(r"^clock_gating: live candidates compared (\d+) cycles, (\d+) acquiring, "
                                  r"(\d+) before windows, (\d+) in windows, (\d+) candidates, (\d+) mismatches$"),
    "live detections": re.compile(r"^clock_gating: live detections compared (\d+) cycles, (\d+) acquiring, "
                                  r"(\d+) in windows, (\d+) detections, (\d+) in windows, (\d+) mismatches$"),
    "search lanes": re.compile(r"^clock_gating: search lanes compared (\d+) cycles, (\d+) reads, (\d+) mismatches$"),
    "frequency estimator": re.compile(r"^clock_gating: frequency estimator compared (\d+) cycles, "
                                      r"(\d+) mismatches$"),
    "search datapath": re.compile(r"^clock_gating: search datapath compared (\d+) cycles, (\d+) results, "
                                  r"(\d+) mismatches$"),
}
SEARCHES_LINE = re.compile(r"^clock_gating: searches (\d+)$")
BENCH_TAGS_LINE = re.compile(r"^\d+ clock stops checked, \d+ beats with latency measured, (\d+) detected tags seen")

# search_control's encodings as the checker assumes them
STATE_ORDER = ["IDLE", "FREQUENCY_READ", "LOAD", "PASS_READ", "PASS_WAIT", "SELECT", "RESULT"]
PREPARE_ORDER = ["PREPARE_IDLE", "PREPARE_MULTIPLY", "PREPARE_CONVERT", "PREPARE_DONE"]


def design():
    return json.loads((ROOT / "design.json").read_text())


def bench_runs():
    settings = design()
    period = settings["clocks"][0]["period_ns"]
    return [f"{entry} +period_ns={period}" for entry in settings["bench"]["plusargs"]]


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split() if not argument.startswith("+period_ns"))


def encodings_problem(rtl):
    text = (rtl / "search_control.sv").read_text()
    for order in (STATE_ORDER, PREPARE_ORDER):
        match = re.search(r"enum\s+logic\s*\[[^\]]*\]\s*\{([^}]*)\}\s*" + ("state_t" if order is STATE_ORDER
                                                                          else "prepare_t"), text)
        if not match or [name.strip() for name in match.group(1).split(",")] != order:
            return f"search_control.sv: the encoding of {'state_t' if order is STATE_ORDER else 'prepare_t'} " \
                   f"is not {', '.join(order)}"
    return None


def prepare_rtl(variant, patch):
    if variant.exists():
        shutil.rmtree(variant)
    shutil.copytree(ROOT / "rtl", variant / "rtl")
    if patch is not None:
        lines = patch.read_text().splitlines()
        if not lines or FAULT_MARK not in lines[0]:
            return f"{patch.name}: the first line does not say '{FAULT_MARK}'"
        if shutil.which("patch") is None:
            return "patch is not installed"
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=variant, capture_output=True, text=True)
        if result.returncode != 0:
            return f"{patch.name} did not apply: {' '.join((result.stdout + result.stderr).split())}"
    return encodings_problem(variant / "rtl")


def build(variant, jobs):
    settings = design()
    sources = []
    for name in settings["files"]:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] != "rtl":
            return f"design.json lists {name} outside rtl/"
        sources.append(variant / "rtl" / pathlib.Path(*path.parts[1:]))
    benches = [ROOT / name for name in settings["bench"]["files"]]

    # each run lasts seconds, so the C++ is compiled without optimization
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--output-split", "3000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", settings["bench"]["top"],
               "--Mdir", str(variant / "obj"), "-o", "sim"]
    command += [str(CELLS)] + [str(source) for source in sources]
    command += [str(SRAM_MODEL)] + [str(bench) for bench in benches] + [str(CHECKER)]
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


def run(variant, plusargs):
    name = run_name(plusargs)
    log = variant / f"run_{name.replace('=', '_').replace(',', '_')}.log"
    outcome = {"name": name, "problems": [], "gaps": [], "bench": "none", "searches": None, "tags": None,
               "counts": {}, "mismatch_lines": []}
    try:
        result = subprocess.run([str(variant / "obj" / "sim")] + shlex.split(plusargs), cwd=ROOT,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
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
        elif SEARCHES_LINE.match(line):
            outcome["searches"] = int(SEARCHES_LINE.match(line).group(1))
        elif BENCH_TAGS_LINE.match(line):
            outcome["tags"] = int(BENCH_TAGS_LINE.match(line).group(1))
        elif line.startswith("clock_gating: MISMATCH"):
            if len(outcome["mismatch_lines"]) < 2:
                outcome["mismatch_lines"].append(line[len("clock_gating: "):])
        elif line.startswith("clock_gating:"):
            for kind, pattern in SUMMARY.items():
                if pattern.match(line):
                    outcome["counts"][kind] = [int(field) for field in pattern.match(line).groups()]
                    break
            else:
                outcome["problems"].append(f"unparsed line '{line}'")

    missing = [kind for kind in KINDS if kind not in outcome["counts"]]
    if missing or outcome["searches"] is None:
        outcome["problems"].append(f"no summary line for {', '.join(missing) or 'searches'}, see {log}")
        return outcome

    # a run without a search has nothing for the search checks, which the bench's own count must confirm
    for kind in LIVE:
        if compared(outcome, kind) == 0:
            outcome["gaps"].append(f"{kind}: no cycle compared")
    if outcome["searches"]:
        for kind in SEARCH:
            if compared(outcome, kind) == 0:
                outcome["gaps"].append(f"{kind}: no cycle compared")
        if outcome["counts"]["search datapath"][1] == 0:
            outcome["gaps"].append("search datapath: no result compared")
    elif outcome["tags"] != 0:
        outcome["gaps"].append(f"no search, while the bench saw {outcome['tags']} detected tags")
    return outcome


def compared(outcome, kind):
    return outcome["counts"][kind][0] if kind in outcome["counts"] else None


def mismatches(outcome, kinds):
    if any(kind not in outcome["counts"] for kind in kinds):
        return None
    return sum(outcome["counts"][kind][-1] for kind in kinds)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the clock-gated search and live detector with copies on the ungated core clock, on "
                    "every bench run of the RTL and of copies with planted faults.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "clock_gating")
    parser.add_argument("--faults", action="store_true", help="also run the planted faults")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("clock_gating: verilator is not installed")
        return 1
    start = time.monotonic()
    runs = bench_runs()
    variants = [("rtl", None)]
    if args.faults:
        patches = sorted((HERE / "faults").glob("*.patch"))
        if not patches:
            print(f"clock_gating: no fault patches in {HERE / 'faults'}")
            return 1
        variants += [(patch.stem, patch) for patch in patches]
    args.build.mkdir(parents=True, exist_ok=True)
    failed = []

    print(f"bench {', '.join(design()['bench']['files'])} with the gating checker bound into shaula_acq, "
          f"{len(runs)} runs")
    columns = "".join(f"{kind.split()[-1][:10]:>11}" for kind in KINDS)
    print(f"{'variant':26} {'run':20} {'bench':5} {'searches':>8}{columns} {'mismatches':>10}  verdict")
    totals = {"candidate cycles before windows": 0, "candidate cycles in windows": 0,
              "detections in windows": 0, "acquiring cycles": 0, "searches": 0, "results": 0}
    for name, patch in variants:
        variant = args.build / name
        built = time.monotonic()
        problem = prepare_rtl(variant, patch) or build(variant, args.jobs)
        if problem:
            print(f"{name:26} {'-':20} {'-':5} {'-':>8}{'':>{11 * len(KINDS)}} {'-':>10}  FAIL {problem}")
            failed.append(name)
            continue
        built = time.monotonic() - built

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outcomes = list(pool.map(lambda plusargs: run(variant, plusargs), runs))

        # a search fault must show in the search checks, a detector fault in the live ones
        target = SEARCH if name.startswith("search") else LIVE if name.startswith("live") else KINDS
        caught = 0
        for outcome in outcomes:
            count = mismatches(outcome, KINDS)
            problems = list(outcome["problems"])
            if patch is None:
                problems += outcome["gaps"]
                if outcome["bench"] != "PASS":
                    problems.append(f"bench verdict {outcome['bench']}")
                if count:
                    problems.append("the gated units differ from the ungated copies")
                if count is not None:
                    totals["candidate cycles before windows"] += outcome["counts"]["live candidates"][2]
                    totals["candidate cycles in windows"] += outcome["counts"]["live candidates"][3]
                    totals["detections in windows"] += outcome["counts"]["live detections"][4]
                    totals["acquiring cycles"] += outcome["counts"]["live detections"][1]
                    totals["searches"] += outcome["searches"]
                    totals["results"] += outcome["counts"]["search datapath"][1]
                verdict = "FAIL " + "; ".join(problems) if problems else "pass"
            else:
                # a fault may stop the search or the bench, which leaves gaps but no doubt about the catch
                seen = mismatches(outcome, target)
                caught += bool(seen) and not problems
                verdict = "FAIL " + "; ".join(problems) if problems else "caught" if seen else "not caught"
                if seen and outcome["bench"] != "PASS":
                    verdict += ", bench fails too"
            cells = "".join(f"{'-' if compared(outcome, kind) is None else compared(outcome, kind):>11}"
                            for kind in KINDS)
            shown = "-" if count is None else str(count)
            searches = "-" if outcome["searches"] is None else str(outcome["searches"])
            print(f"{name:26} {outcome['name']:20} {outcome['bench']:5} {searches:>8}{cells} {shown:>10}  {verdict}")
            for line in outcome["mismatch_lines"]:
                print(f"{'':28}{line}")
            if problems:
                failed.append(f"{name} {outcome['name']}")
        if patch is not None and not caught:
            print(f"{name}: the planted fault was caught by no run: FAIL")
            failed.append(name)
        print(f"{name}: built in {built:.0f} s")

    # the clean runs must reach lock, its windows and the searches
    shown = ", ".join(f"{count} {what}" for what, count in totals.items())
    missing = [what for what, count in totals.items() if count == 0]
    print(f"clean runs reached: {shown}")
    if missing:
        print(f"not reached by the clean runs: {', '.join(missing)}: FAIL")
        failed.append("coverage")

    print(f"run time {time.monotonic() - start:.0f} s")
    print(f"clock_gating: {'FAIL' if failed else 'pass'}, {len(runs)} runs, {len(variants) - 1} planted faults, "
          f"{len(failed)} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
