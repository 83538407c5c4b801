import functools
import os
import re
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), os.pardir))
sys.path.insert(0, os.path.join(ROOT, "model"))

import generate_cases
import shaula_params
from channel import Stream, config_beats
from shaula_model import *


def package_constants():
    text = open(os.path.join(ROOT, "rtl", "shaula_pkg.sv")).read()
    radix = {"d": 10, "h": 16, "b": 2, "o": 8}
    literal = re.compile(r"\d*'[sS]?([dDhHbBoO])([0-9a-fA-F_]+)")
    constants = {}
    for name, expression in re.findall(r"localparam\s+(?:int|logic\s*(?:\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);", text):
        expression = literal.sub(lambda m: str(int(m.group(2).replace("_", ""), radix[m.group(1).lower()])), expression)
        constants[name] = eval(expression, {"__builtins__": {}}, dict(constants))
    return constants


def outputs(outcome):
    return outcome.samples, outcome.estimates


def tag_list(case, outcome):
    return [(tag.slot, tag.locked, tag.detected, tag.result.hypothesis if tag.result else None, tag.faded)
            for tag in generate_cases.visible_tags(case, outcome)]


def expected_list(case):
    return [(e.slot, e.locked, e.detected, e.hypothesis, e.faded) for e in case.expected]


@functools.cache
def outcome_of(builder):
    return run(builder().stimulus)


# constants and tables

def test_package_constants_match():
    package = package_constants()
    model = {name: value for name, value in vars(shaula_params).items() if name.isupper()}
    assert len(package) > 50
    assert sorted(package) == sorted(model)
    assert {name: value for name, value in package.items() if model[name] != value} == {}


def test_preamble_properties():
    p = np.array([complex(*symbol) for symbol in P])
    q = np.array([complex(*symbol) for symbol in Q])
    assert np.array_equal(q, p * (-1) ** np.arange(SEGMENT_LEN))
    assert np.sum(q * np.conj(p)) == 0
    sidelobes = [abs(np.sum(np.roll(p, -lag) * np.conj(p))) for lag in range(1, SEGMENT_LEN)]
    assert abs(np.sum(p * np.conj(p))) == 64
    assert max(sidelobes) <= 8.95


def test_tables():
    assert COSINE[:4] == [256, 256, 256, 255] and SINE[:3] == [0, 6, 13]
    assert SINE[64] == 256 and COSINE[64] == 0
    assert COSINE[32] == 181 and COSINE[128] == -256
    assert ARCTANGENT[:4] == [8192, 4836, 2555, 1297]
    assert ARCTANGENT[12:] == [3, 1, 1, 0]
    assert RECIPROCAL[1:] == [round(65536 / count) for count in range(1, REPETITIONS)]


# configuration decoder

def test_config_decoder():
    beats = []
    beats += config_beats([(ADDR_WINDOW, 20)], start=False)
    beats += config_beats([(ADDR_RATE_BASE, 0x123456), (ADDR_MISS_LIMIT, 5)], last=False)
    beats += config_beats([(ADDR_FRAME_LENGTH, 100), (0x55, 1), (ADDR_MIN_KEPT, 12), (ADDR_MISS_LIMIT, 0)])
    beats += [(1, 0, 1, 0x01020304)]
    beats += config_beats([(ADDR_FRAME_LENGTH, 0xFFFFFF), (ADDR_MIN_KEPT, 0)])
    samples, valid, applies = decode(beats)
    assert valid == [False] * 7 + [True, False, False]
    assert samples[7] == 0x01020304 and samples[0] == 0
    assert applies == [(6, {"frame_length": 4096, "min_kept": 8, "miss_limit": 1}),
                       (9, {"frame_length": 1048576, "min_kept": 1})]
    with pytest.raises(ValueError):
        decode(config_beats([(ADDR_WINDOW, 256)]))


# peak detector

def peaks_for(spikes, min_kept=1, faded=()):
    energy = [0] * 1400
    power = [100000] * 1400
    for n, value in spikes.items():
        energy[n] = value
    for n in faded:
        power[n] = 0
    timeline = ConfigTimeline([(0, {"detect_threshold": 100, "min_kept": min_kept})])
    detects, _ = detect_peaks(energy, power, timeline, Timing(config_delay=0, detector_lag=0))
    return [peak for peak, _ in detects]


def test_peak_rule():
    # one energy sample enters the metric eight times, 32 samples apart, so its run is a row of ties
    assert peaks_for({600: 5000}) == [600]
    assert peaks_for({600: 5000, 631: 6000}) == [631]
    assert peaks_for({600: 5000, 610: 5000}) == [600]

    # a greater candidate PEAK_HOLD samples after the best replaces it, and one a sample later is a run of its own
    assert peaks_for({600: 5000, 600 + PEAK_HOLD: 6000}) == [600 + PEAK_HOLD]
    assert peaks_for({600: 5000, 601 + PEAK_HOLD: 6000}) == [600, 601 + PEAK_HOLD]


def test_peak_needs_min_kept():
    assert peaks_for({600: 5000}, min_kept=8) == [600]

    # the faded window lowers K at 664 to 824, whose margin then beats the qualified 600 and 632
    assert peaks_for({600: 5000}, min_kept=8, faded=(664,)) == []


def test_reset_blanking():
    # the cases start from a core reset at line 0
    assert PREAMBLE_LEN - 1 + RUN_SPAN == 510
    assert peaks_for({510: 5000}) == [510]
    assert peaks_for({509: 5000}) == []
    assert peaks_for({300: 5000}) == []
    assert peaks_for({300: 5000, 700: 5000}) == [700]


# search

def noise_free_frame(matrix):
    stream = Stream(seed=1, amplitude=1.0, noise=0.0, frequency=0.0, rate=0)
    stream.config(generate_cases.setup(detect_threshold=1000, fade_threshold=1000, base=0, step=0))
    stream.silence(300)
    peak = stream.preamble(matrix=matrix)
    stream.silence(200)
    return stream.render(pad=LATENCY + 8), peak


def test_estimate_scale():
    matrix = np.array([[30 + 10j, -12 + 7j], [5 - 20j, 25 + 15j]])
    stimulus, peak = noise_free_frame(matrix)
    outcome = run(stimulus)
    assert [tag.slot for tag in outcome.tags if tag.detected] == [peak + 1]
    beats = [beat for _, beat in outcome.estimates]
    expected = []
    for row in matrix:
        words = [int(v) & 0xFFFF for h in row for v in (64 * h.real, 64 * h.imag)]
        expected.append(words[0] << 48 | words[1] << 32 | words[2] << 16 | words[3])
    assert beats[:2] == expected
    assert beats[2] >> 40 == 0x0008
    assert outcome.estimates[0][0] == peak + 1 + LATENCY


@pytest.mark.parametrize("builder, winner", [
    (generate_cases.workload, 7),
    (generate_cases.doppler_first, 1),
    (generate_cases.doppler_three, 3),
    (generate_cases.doppler_four, 4),
    (generate_cases.doppler_five, 5),
    (generate_cases.doppler_six, 6),
    (generate_cases.doppler_eight, 8),
    (generate_cases.doppler_last, 11),
    (generate_cases.rate_outside, 11),
])
def test_known_rate_wins(builder, winner):
    case = builder()
    outcome = run(case.stimulus)
    tags = [tag for tag in outcome.tags if tag.detected]
    assert tags and all(tag.result.hypothesis == winner for tag in tags)
    assert all(max(tag.result.metrics) == HYPOTHESES - 1 for tag in tags)


def test_lanes_identical():
    case = generate_cases.rate_outside()
    cache = {}
    reference = run(case.stimulus, lanes=3, cache=cache)
    for lanes in (4, 5, 6):
        assert outputs(run(case.stimulus, lanes=lanes, cache=cache)) == outputs(reference)


# whole cases

def test_fades():
    case = generate_cases.fades()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    masks = [tag.kept_mask for tag in outcome.tags if tag.detected]
    assert masks == [0x7F, 0xFE, 0xE1]
    assert len(outcome.estimates) == 9
    assert [tag.faded for tag in outcome.tags] == [1, 1, 1, 0]


def test_margins():
    case = generate_cases.margins()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    samples, _, applies = decode(case.stimulus)
    energy, _ = correlate(samples)
    first, second = case.expected[0].slot - 1, case.expected[1].slot - 1
    thresholds = [writes["detect_threshold"] for _, writes in applies]
    first_metric, first_kept, _ = outcome.metrics[first]
    second_metric, second_kept, _ = outcome.metrics[second]
    assert 0 <= first_metric - thresholds[0] * first_kept < first_kept
    assert 0 < thresholds[1] * second_kept - second_metric <= second_kept
    for peak in (first, second):
        assert all(energy[peak - SEGMENT_LEN * r] >> 17 == 1 for r in range(REPETITIONS))


def test_fade_edges():
    case = generate_cases.fade_edges()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    samples, _, applies = decode(case.stimulus)
    _, power = correlate(samples)
    thresholds = [writes["fade_threshold"] for _, writes in applies]
    first, second = [tag for tag in outcome.tags if tag.detected]
    assert power[first.peak - SEGMENT_LEN * (REPETITIONS - 1)] == thresholds[0]
    assert power[second.peak - SEGMENT_LEN * (REPETITIONS - 1)] == thresholds[1] - 1
    assert (first.kept_mask, second.kept_mask) == (0xFF, 0xFE)
    assert (first.faded, second.faded) == (0, 1)


def lag_sum_at(case, outcome, tag):
    samples, _, _ = decode(case.stimulus)
    window = [components(samples[n]) for n in range(tag.peak - PREAMBLE_LEN + 1, tag.peak + 1)]
    return lag_sum(lane_pass(window, 0, 0, segment_mode=True), tag.kept_mask)


def test_pairs():
    case = generate_cases.pairs()
    outcome = run(case.stimulus)
    assert [tag[:3] for tag in tag_list(case, outcome)] == [tag[:3] for tag in expected_list(case)]
    first, second = [tag for tag in outcome.tags if tag.detected]
    assert first.kept_mask == 0x7F and second.kept_mask == 0xFF
    assert (first.faded, second.faded) == (1, 0)
    assert lag_sum_at(case, outcome, first) == (0, 0)
    assert lag_sum_at(case, outcome, second) == (1 << 16, 0)


# faded tag bit

@pytest.mark.parametrize("detected, mask, faded", [
    (1, 0xFF, 0), (1, 0x7F, 1), (1, 0xFE, 1), (1, 0x7E, 1), (1, 0xF7, 1), (1, 0x01, 1), (0, None, 0),
])
def test_faded_word(detected, mask, faded):
    for locked in (0, 1):
        tag = Tag(600, 0xFFFF, locked, detected, 640, 599 if detected else None, mask)
        assert tag.faded == faded
        assert tag.word == faded << 19 | locked << 18 | detected << 17 | 1 << 16 | 0xFFFF
        assert tag.word >> 20 == 0


def test_faded_tags():
    case = generate_cases.faded_tags()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    tags = [tag for tag in outcome.tags if tag.detected]
    assert [tag.kept_mask for tag in tags] == [0x7E, 0xFF, 0xF7, 0xEF]
    assert [tag.faded for tag in tags] == [1, 0, 1, 1]
    assert [beat >> 40 & 0xF for _, beat in outcome.estimates[2::3]] == [6, 8, 7, 7]

    # the last tag's slot is idle, so its faded bit never reaches the port while its estimate does
    shown = {cycle - LATENCY: tuser for cycle, tuser, _ in outcome.samples if tuser}
    assert sorted(shown) == [tag.slot for tag in tags[:3]]
    assert [shown[tag.slot] >> 19 & 1 for tag in tags[:3]] == [1, 0, 1]
    assert tags[3].slot + LATENCY in [cycle for cycle, _ in outcome.estimates]


def test_faded_situations_present():
    cases = {}
    for builder in generate_cases.CASES:
        for tag in outcome_of(builder).tags:
            if tag.detected:
                cases.setdefault(tag.kept_mask, set()).add(builder.__name__)
    assert {"faded_tags"} <= cases[0x7E] & cases[0xF7] & cases[0xFF]
    assert "fades" in cases[0x7F] & cases[0xFE] & cases[0xE1]


@pytest.mark.parametrize("builder", generate_cases.CASES, ids=lambda builder: builder.__name__)
def test_faded_bit_in_outputs(builder):
    outcome = outcome_of(builder)
    estimates = dict(outcome.estimates)
    tagged = {tag.slot + LATENCY: tag for tag in outcome.tags}
    for cycle, tuser, _ in outcome.samples:
        tag = tagged.get(cycle)
        if tag is None:
            assert tuser == 0
            continue
        assert tuser >> 20 == 0
        assert tuser >> 19 & 1 == tag.faded
        if tag.detected:
            assert tuser >> 19 & 1 == int(estimates[cycle + 2] >> 40 & 0xF < REPETITIONS)
        else:
            assert tuser >> 19 & 1 == 0


def test_limits():
    case = generate_cases.limits()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    first, second = [tag.slot for tag in outcome.tags if tag.detected]
    coasted = [tag.slot for tag in outcome.tags if not tag.detected]
    frame = generate_cases.ODD_FRAME
    assert coasted == [first + k * frame for k in (1, 2, 3)] + [second + k * frame for k in (1, 2)]


def test_noise_has_no_detection():
    case = generate_cases.noise()
    outcome = run(case.stimulus)
    assert outcome.detects == []
    assert outcome.estimates == []
    assert all(tuser == 0 for _, tuser, _ in outcome.samples)


def test_flywheel():
    case = generate_cases.flywheel()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    assert [tag.count for tag in generate_cases.visible_tags(case, outcome)] == [0, 1, 2, 3, 4]
    reasons = {reason for _, reason in outcome.dropped}
    assert reasons == {"window", "busy"}

    # the early frame's peak falls outside the window, and the candidate 32 samples later lies in its hold
    predicted = case.expected[2].slot - 1
    early = predicted - generate_cases.EARLY_FRAME
    assert (early, "window") in outcome.dropped
    assert all(peak != early + SEGMENT_LEN for peak, _ in outcome.detects)


def test_early_burst():
    case = generate_cases.early_burst()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    window = [peak for peak, reason in outcome.dropped if reason == "window"]
    assert len(window) == generate_cases.EARLY_MISS_LIMIT
    assert not any(abs(peak - (tag.slot - 1)) <= generate_cases.EARLY_WINDOW
                   for peak in window for tag in outcome.tags if not tag.detected)

    # one detection for each preamble, at its end
    assert len(outcome.detects) == 4 + generate_cases.EARLY_MISS_LIMIT


def test_fewer_kept():
    case = generate_cases.fewer_kept()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    assert [mask for _, mask in outcome.detects] == [0xFF]


def test_late_peak():
    case = generate_cases.late_peak()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)
    for tag in outcome.tags:
        margins = {}
        for offset in (-64, -32, 0):
            metric, kept, _ = outcome.metrics[tag.peak + offset]
            margins[offset] = metric - RESET_DETECT_THRESHOLD * kept
        assert margins == {-64: 13056, -32: 11008, 0: 15104}


def test_window_packets():
    case = generate_cases.window_packets()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)

    # the second frame lies inside the wide window and outside the reset one, the third outside the narrow window
    first, second, coasted, fourth = [tag.slot - 1 for tag in generate_cases.visible_tags(case, outcome)]
    assert second - (first + generate_cases.FRAME) == generate_cases.WIDE_LATE
    assert RESET_WINDOW < generate_cases.WIDE_LATE <= generate_cases.WIDE_WINDOW
    assert generate_cases.NARROW_WINDOW < generate_cases.NARROW_LATE <= generate_cases.WIDE_WINDOW
    assert (coasted + generate_cases.NARROW_LATE, "window") in outcome.dropped
    assert fourth == second + 2 * generate_cases.FRAME


def test_config_timing():
    case = generate_cases.config()
    outcome = run(case.stimulus)
    assert tag_list(case, outcome) == expected_list(case)


def test_latency():
    case = generate_cases.gaps()
    outcome = run(case.stimulus)
    inputs = [t for t, (tvalid, tuser, _, _) in enumerate(case.stimulus) if tvalid and not tuser]
    assert [cycle for cycle, _, _ in outcome.samples] == [t + LATENCY for t in inputs]
    assert [data for _, _, data in outcome.samples] == [case.stimulus[t][3] for t in inputs]
    assert tag_list(case, outcome) == expected_list(case)


def test_cases_up_to_date():
    script = os.path.join(ROOT, "model", "generate_cases.py")
    result = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
