import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from shaula_params import *
from shaula_model import Timing, correlate, decode, run
from channel import Stream, polarization_matrix

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")

RATE_STEP = 32768
RATE_BASE = -5 * RATE_STEP
FRAME = 4096
LEAD_IN = 314
AMPLITUDE = 40.0

TIMING_VARIANTS = [
    Timing(),
    Timing(config_delay=3),
    Timing(detector_lag=1),
    Timing(detector_lag=13),
    Timing(confirm_keeps_candidate=True),
    Timing(busy_inclusive=False),
]


def rate_of(hypothesis, base=RATE_BASE, step=RATE_STEP):
    return base + hypothesis * step


def setup(detect_threshold, fade_threshold=50000, min_kept=6, miss_limit=3, window=8, frame_length=FRAME,
          base=RATE_BASE, step=RATE_STEP):
    return [
        (ADDR_FRAME_LENGTH, frame_length),
        (ADDR_WINDOW, window),
        (ADDR_MISS_LIMIT, miss_limit),
        (ADDR_DETECT_THRESHOLD, detect_threshold),
        (ADDR_FADE_THRESHOLD, fade_threshold),
        (ADDR_MIN_KEPT, min_kept),
        (ADDR_RATE_BASE, base & 0xFFFFFF),
        (ADDR_RATE_STEP, step & 0xFFFFFF),
    ]


@dataclass
class Expected:
    slot: int
    locked: int
    detected: int
    hypothesis: int = None
    faded: int = 0


@dataclass
class Case:
    name: str
    summary: str
    stimulus: list
    expected: list


# cases

def workload():
    winner = 7
    stream = Stream(seed=11, amplitude=AMPLITUDE, noise=1.0, frequency=0.003, rate=rate_of(winner),
                    rotation=0.3, rotation_speed=2e-5, retardance=0.4)
    stream.config(setup(detect_threshold=6000))
    stream.payload(LEAD_IN)
    expected = []
    for frame in range(4):
        peak = stream.preamble()
        stream.payload(FRAME - PREAMBLE_LEN)
        expected.append(Expected(peak + 1, int(frame > 0), 1, winner))
    summary = ("Configuration packet, then four back-to-back frames of continuous samples with a frequency offset "
               f"of 0.003 turn per sample, Doppler rate {rate_of(winner)} (hypothesis {winner}), slow polarization "
               "rotation and light noise.")
    return Case("workload", summary, stream.render(), expected)


def single_frame(name, seed, true_hypothesis, winner, summary):
    stream = Stream(seed=seed, amplitude=AMPLITUDE, noise=1.0, frequency=-0.002, rate=rate_of(true_hypothesis),
                    rotation=0.9, rotation_speed=1e-5, retardance=-0.7)
    stream.config(setup(detect_threshold=6000))
    stream.payload(LEAD_IN)
    peak = stream.preamble()
    stream.payload(512)
    return Case(name, summary, stream.render(), [Expected(peak + 1, 0, 1, winner)])


def doppler_first():
    return single_frame("doppler_first", 21, 1, 1,
                        f"One frame at Doppler rate {rate_of(1)}, so hypothesis 1 wins in the first pass.")


def doppler_last():
    return single_frame("doppler_last", 22, 11, 11,
                        f"One frame at Doppler rate {rate_of(11)}, so hypothesis 11 wins in the last pass.")


# these seeds put some derotated samples of the winning hypothesis exactly on a rounding step
def doppler_three():
    return single_frame("doppler_three", 21, 3, 3,
                        f"One frame at Doppler rate {rate_of(3)}, so hypothesis 3 wins.")


def doppler_four():
    return single_frame("doppler_four", 31, 4, 4,
                        f"One frame at Doppler rate {rate_of(4)}, so hypothesis 4 wins.")


def doppler_five():
    return single_frame("doppler_five", 30, 5, 5,
                        f"One frame at Doppler rate {rate_of(5)}, so hypothesis 5 wins.")


def doppler_six():
    return single_frame("doppler_six", 39, 6, 6,
                        f"One frame at Doppler rate {rate_of(6)}, so hypothesis 6 wins.")


def doppler_eight():
    return single_frame("doppler_eight", 37, 8, 8,
                        f"One frame at Doppler rate {rate_of(8)}, so hypothesis 8 wins.")


def rate_outside():
    return single_frame("rate_outside", 23, 12, 11,
                        f"One frame at Doppler rate {rate_of(12)}, one step beyond the sweep, so the edge "
                        "hypothesis 11 wins and idle lanes never take part.")


# a faded first or last repetition leaves a neighbour 32 samples away with one more kept repetition and a
# metric of 7P + e, so the threshold is set between (7P + e) / 8 and the per-repetition energy P (about 12,400)
FADES_DETECT_THRESHOLD = 6000


def fades():
    winner = 7
    stream = Stream(seed=31, amplitude=AMPLITUDE, noise=1.0, frequency=0.002, rate=rate_of(winner),
                    rotation=0.5, rotation_speed=0.0, retardance=0.2)
    stream.config(setup(detect_threshold=FADES_DETECT_THRESHOLD, min_kept=4))
    stream.payload(LEAD_IN)
    peaks = []
    for faded in [(7,), (0,), (1, 2, 3, 4), (0, 1, 2, 3, 4)]:
        peaks.append(stream.preamble(faded=faded))
        stream.payload(FRAME - PREAMBLE_LEN if len(peaks) < 4 else 300)
    expected = [Expected(peaks[0] + 1, 0, 1, winner, faded=1), Expected(peaks[1] + 1, 1, 1, winner, faded=1),
                Expected(peaks[2] + 1, 1, 1, winner, faded=1), Expected(peaks[3] + 1, 1, 0)]
    summary = ("Four frames at Doppler rate "
               f"{rate_of(winner)} (hypothesis {winner}) with minimum kept count 4: the last repetition faded, the "
               "first repetition faded, repetitions 1 to 4 faded, and repetitions 0 to 4 faded (three kept, so the "
               "frame is coasted).")
    return Case("fades", summary, stream.render(), expected)


def noise():
    stream = Stream(seed=41, amplitude=AMPLITUDE, noise=1.0, frequency=0.003, rate=0,
                    rotation=0.2, rotation_speed=3e-5, retardance=0.5)
    stream.config(setup(detect_threshold=6000))
    stream.payload(4000)
    stream.silence(2000, sigma=12.0)
    stream.payload(3200, sigma=6.0)
    summary = ("Payload with light noise, strong noise alone, then payload with heavier noise, 9,200 samples "
               "without a preamble and the workload thresholds.")
    return Case("noise", summary, stream.render(), [])


def gaps():
    stream = Stream(seed=51, amplitude=AMPLITUDE, noise=1.0, frequency=0.001, rate=0,
                    rotation=0.4, rotation_speed=0.0, retardance=0.3)
    stream.config(setup(detect_threshold=6000, base=0, step=0))
    stream.alternate(2200)
    stream.idle(2200, garbage=True)
    stream.payload(400)
    first = stream.preamble()
    stream.payload(FRAME - PREAMBLE_LEN)
    second = stream.preamble()
    stream.idle(1)
    stream.payload(400)
    summary = ("Alternating valid and idle cycles for 2,200 cycles, a gap of 2,200 idle cycles, then two frames. "
               "Idle cycles carry random tdata, tuser and tlast. The slot after the second preamble is idle, so "
               "that tag is not shown while its estimate still leaves.")
    return Case("gaps", summary, stream.render(), [Expected(first + 1, 0, 1, 0), Expected(second + 1, 1, 1, 0)])


def config():
    first_winner = 4
    later_winner = 9
    later_base = rate_of(first_winner) - later_winner * RATE_STEP
    stream = Stream(seed=61, amplitude=AMPLITUDE, noise=1.0, frequency=0.0025, rate=rate_of(first_winner),
                    rotation=0.6, rotation_speed=1e-5, retardance=0.1)
    stream.config(setup(detect_threshold=6000, frame_length=5000))
    stream.payload(LEAD_IN)
    first = stream.preamble()

    # rate fields change while the first search runs
    stream.payload(400)
    stream.config([(ADDR_RATE_BASE, later_base & 0xFFFFFF), (ADDR_RATE_STEP, RATE_STEP)])

    # packet without a start bit is ignored
    stream.payload(1100)
    stream.config([(ADDR_FRAME_LENGTH, 6000), (ADDR_RATE_STEP, 0x1234)], start=False)

    # interrupted packet, then frame length below range
    stream.payload(500)
    stream.config([(ADDR_RATE_BASE, 0x7FFFFF), (ADDR_WINDOW, 200)], last=False)
    stream.config([(ADDR_FRAME_LENGTH, 100), (0x55, 0xABCDEF), (ADDR_MIN_KEPT, 6)])

    stream.payload(first + 5000 - PREAMBLE_LEN + 1 - len(stream))
    second = stream.preamble()
    stream.payload(FRAME - PREAMBLE_LEN)
    third = stream.preamble()
    stream.payload(600)
    summary = ("Frame length 5,000 at first. A packet during the first search moves rate_base, a packet without a "
               "start bit is ignored, an open packet is discarded by a new start beat, and frame length 100 is "
               "clamped to 4,096, so the third frame lands in the window.")
    return Case("config", summary, stream.render(), [
        Expected(first + 1, 0, 1, first_winner), Expected(second + 1, 1, 1, later_winner),
        Expected(third + 1, 1, 1, later_winner)])


EARLY_FRAME = 24


def flywheel():
    winner = 5
    stream = Stream(seed=71, amplitude=AMPLITUDE, noise=1.0, frequency=0.0015, rate=rate_of(winner),
                    rotation=0.1, rotation_speed=2e-5, retardance=0.6)
    stream.config(setup(detect_threshold=6000, miss_limit=2))
    stream.payload(LEAD_IN)
    first = stream.preamble()

    # lone burst ahead of the window, through another polarization state
    stream.payload(FRAME - 1000 - PREAMBLE_LEN)
    stream.preamble(gain=1.1, matrix=polarization_matrix(1.2, -0.9))
    stream.payload(1000 - PREAMBLE_LEN)
    second = stream.preamble()

    # third frame early, so it is coasted. Its peak is 16 samples before the window opens, and the candidate 32
    # samples later, on the window's last position, lies in the peak's hold and is never confirmed.
    stream.payload(FRAME - EARLY_FRAME - PREAMBLE_LEN)
    stream.preamble()

    # two misses reach the miss limit, and a burst during the busy time is dropped
    stream.payload(FRAME + EARLY_FRAME + 1000 - PREAMBLE_LEN)
    stream.preamble(gain=0.9, matrix=polarization_matrix(-0.4, 0.3))
    stream.payload(FRAME - 1000 - PREAMBLE_LEN)
    fifth = stream.preamble()
    stream.payload(600)
    summary = ("Lock on the first frame, a lone preamble burst 1,000 samples ahead of the second frame, a third "
               f"frame {EARLY_FRAME} samples early at window 8 (coasted) and a fourth without a preamble "
               "(coasted, reaching miss limit 2), a burst while the last coasted tag is still in the delay line, "
               "then acquisition again on the fifth frame.")
    return Case("flywheel", summary, stream.render(), [
        Expected(first + 1, 0, 1, winner), Expected(second + 1, 1, 1, winner),
        Expected(second + FRAME + 1, 1, 0), Expected(second + 2 * FRAME + 1, 1, 0),
        Expected(fifth + 1, 0, 1, winner)])


# both end repetitions faded, none, one in the middle, and one in the middle again with the tagged slot idle, so
# the faded bit changes between every pair of visible tags and is held off an empty slot
def faded_tags():
    winner = 9
    stream = Stream(seed=121, amplitude=AMPLITUDE, noise=1.0, frequency=-0.0025, rate=rate_of(winner),
                    rotation=0.7, rotation_speed=1e-5, retardance=-0.4)
    stream.config(setup(detect_threshold=FADES_DETECT_THRESHOLD))
    stream.payload(LEAD_IN)
    both_ends = stream.preamble(faded=(0, 7))
    stream.payload(FRAME - PREAMBLE_LEN)
    all_kept = stream.preamble()
    stream.payload(FRAME - PREAMBLE_LEN)
    middle = stream.preamble(faded=(3,))
    stream.payload(FRAME - PREAMBLE_LEN)
    hidden = stream.preamble(faded=(4,))
    stream.idle(1)
    stream.payload(600)
    summary = (f"Four frames at Doppler rate {rate_of(winner)} (hypothesis {winner}) with minimum kept count 6: the "
               "first and the last repetition faded, all eight kept, repetition 3 faded, and repetition 4 faded with "
               "the tagged slot idle, so that faded tag is not shown while its estimate still leaves.")
    return Case("faded_tags", summary, stream.render(), [
        Expected(both_ends + 1, 0, 1, winner, faded=1), Expected(all_kept + 1, 1, 1, winner),
        Expected(middle + 1, 1, 1, winner, faded=1), Expected(hidden + 1, 1, 1, winner, faded=1)])


# a threshold placed exactly at a frame's metric, so any change of the live energy moves the outcome. Both
# polarizations carry P at 110 per component, which puts every stored energy above 2^17.
MARGIN_MATRIX = np.array([[1j, 0], [1j, 0]])
MARGIN_GAIN = 110 / AMPLITUDE


def margins():
    def build(first_threshold, second_threshold):
        stream = Stream(seed=81, amplitude=AMPLITUDE, noise=1.0, frequency=0.0, rate=0,
                        rotation=0.7, rotation_speed=1e-5, retardance=0.2)
        stream.config(setup(detect_threshold=first_threshold))
        stream.payload(LEAD_IN)
        first = stream.preamble(gain=MARGIN_GAIN, matrix=MARGIN_MATRIX)
        stream.payload(2000)
        stream.config([(ADDR_DETECT_THRESHOLD, second_threshold)])
        stream.payload(first + FRAME - PREAMBLE_LEN + 1 - len(stream))
        second = stream.preamble(gain=MARGIN_GAIN, matrix=MARGIN_MATRIX)
        stream.payload(600)
        return stream, first, second

    stream, first, second = build(6000, 6000)
    metrics = run(stream.render()).metrics
    first_metric, first_kept, _ = metrics[first]
    second_metric, second_kept, _ = metrics[second]
    first_threshold = first_metric // first_kept
    second_threshold = second_metric // second_kept + 1
    stream, first, second = build(first_threshold, second_threshold)
    summary = (f"Two frames in which both polarizations carry P at 110 per component. The detect threshold of the "
               f"first ({first_threshold:,}) leaves a margin of {first_metric - first_kept * first_threshold} at its "
               f"peak, and that of the second ({second_threshold:,}) misses its peak by "
               f"{second_kept * second_threshold - second_metric}, so the second frame is coasted.")
    return Case("margins", summary, stream.render(), [Expected(first + 1, 0, 1, 5), Expected(second + 1, 1, 0)])


# the fade threshold placed exactly at the received power of a weak first repetition, which is kept in the first
# frame and faded by one unit in the second
FADE_EDGE_GAIN = 0.25


def fade_edges():
    def build(first_threshold, second_threshold):
        stream = Stream(seed=111, amplitude=AMPLITUDE, noise=1.0, frequency=0.002, rate=rate_of(2),
                        rotation=0.4, rotation_speed=1e-5, retardance=0.5)
        stream.config(setup(detect_threshold=6000, fade_threshold=first_threshold))
        stream.payload(LEAD_IN)
        first = stream.preamble(faded=(0,), fade_gain=FADE_EDGE_GAIN)
        stream.payload(2000)
        stream.config([(ADDR_FADE_THRESHOLD, second_threshold)])
        stream.payload(first + FRAME - PREAMBLE_LEN + 1 - len(stream))
        second = stream.preamble(faded=(0,), fade_gain=FADE_EDGE_GAIN)
        stream.payload(600)
        return stream, first, second

    stream, first, second = build(50000, 50000)
    _, power = correlate(decode(stream.render())[0])
    first_power = power[first - SEGMENT_LEN * (REPETITIONS - 1)]
    second_power = power[second - SEGMENT_LEN * (REPETITIONS - 1)]
    stream, first, second = build(first_power, second_power + 1)
    summary = (f"Two frames at Doppler rate {rate_of(2)} (hypothesis 2) whose first repetition arrives at a quarter "
               f"of the amplitude. The fade threshold of the first frame equals the power of that repetition "
               f"({first_power:,}), so it is kept, and that of the second is one above it ({second_power + 1:,}), "
               "so it is faded.")
    return Case("fade_edges", summary, stream.render(),
                [Expected(first + 1, 0, 1, 2), Expected(second + 1, 1, 1, 2, faded=1)])


# repetition signs whose kept pairs cancel (the last repetition is faded) or sum to one pair
CANCELLING_SIGNS = [1, 1, -1, -1, 1, 1, -1, 1]
ALTERNATING_SIGNS = [1, 1, -1, -1, 1, 1, -1, -1]


def pairs():
    stream = Stream(seed=91, amplitude=AMPLITUDE, noise=0.0, frequency=0.0, rate=0,
                    rotation=0.0, rotation_speed=0.0, retardance=0.0)
    stream.config(setup(detect_threshold=6000))
    stream.payload(LEAD_IN)
    first = stream.preamble(faded=(7,), signs=CANCELLING_SIGNS)
    stream.payload(600)
    stream.silence(400)
    stream.config(setup(detect_threshold=4, fade_threshold=64))
    stream.silence(first + FRAME - PREAMBLE_LEN + 1 - len(stream))
    second = stream.preamble(gain=1 / AMPLITUDE, signs=ALTERNATING_SIGNS)
    stream.silence(600)
    summary = ("Two noise-free frames without frequency offset whose repetitions change sign. In the first the "
               "last repetition is faded and the six kept pairs cancel, so the lag-one sum is zero. The second "
               "has unit amplitude in silence, with thresholds to suit, and its pairs sum to one, so the lag-one "
               "sum is exactly 2^16.")
    return Case("pairs", summary, stream.render(),
                [Expected(first + 1, 0, 1, None, faded=1), Expected(second + 1, 1, 1, None)])


# an odd frame length just above the clamp, so the coast decisions fall an odd number of cycles apart
ODD_FRAME = FRAME + 1


def limits():
    winner = 3
    stream = Stream(seed=101, amplitude=AMPLITUDE, noise=1.0, frequency=-0.0015, rate=rate_of(winner),
                    rotation=0.8, rotation_speed=2e-5, retardance=-0.3)
    stream.config(setup(detect_threshold=6000, frame_length=ODD_FRAME, miss_limit=3))
    stream.payload(LEAD_IN)
    first = stream.preamble()
    stream.payload(3 * ODD_FRAME + 300)
    stream.config([(ADDR_MISS_LIMIT, 2)])
    stream.payload(2400)
    second = stream.preamble()
    stream.payload(3 * ODD_FRAME + 200)
    summary = (f"Frame length {ODD_FRAME:,}. Lock with miss limit 3 and three coasted frames, then acquisition "
               "again with miss limit 2, two coasted frames and payload past the place of a third.")
    expected = [Expected(first + 1, 0, 1, winner)]
    expected += [Expected(first + k * ODD_FRAME + 1, 1, 0) for k in (1, 2, 3)]
    expected += [Expected(second + 1, 0, 1, winner)]
    expected += [Expected(second + k * ODD_FRAME + 1, 1, 0) for k in (1, 2)]
    return Case("limits", summary, stream.render(), expected)


# a burst that arrives W + 4 samples early and keeps that period. Each of its frames lies outside the window and
# is coasted, the positions 64 samples later in its run lie inside the window and are never confirmed, and after
# miss_limit misses the flywheel acquires the burst at its preamble end.
EARLY_BURST = 52
EARLY_WINDOW = 48
EARLY_MISS_LIMIT = 15


def early_burst():
    winner = 5
    stream = Stream(seed=131, amplitude=AMPLITUDE, noise=1.0, frequency=0.001, rate=rate_of(winner),
                    rotation=0.3, rotation_speed=1e-5, retardance=0.5)
    stream.config(setup(detect_threshold=6000, window=EARLY_WINDOW, miss_limit=EARLY_MISS_LIMIT))
    stream.payload(LEAD_IN)
    first = stream.preamble()
    stream.payload(FRAME - PREAMBLE_LEN)
    second = stream.preamble()
    stream.payload(FRAME - EARLY_BURST - PREAMBLE_LEN)
    early = []
    for _ in range(EARLY_MISS_LIMIT + 2):
        early.append(stream.preamble())
        stream.payload(FRAME - PREAMBLE_LEN if len(early) < EARLY_MISS_LIMIT + 2 else 600)
    expected = [Expected(first + 1, 0, 1, winner), Expected(second + 1, 1, 1, winner)]
    expected += [Expected(second + k * FRAME + 1, 1, 0) for k in range(1, EARLY_MISS_LIMIT + 1)]
    expected += [Expected(early[-2] + 1, 0, 1, winner), Expected(early[-1] + 1, 1, 1, winner)]
    summary = (f"Lock at frame length {FRAME:,}, window {EARLY_WINDOW} and miss limit {EARLY_MISS_LIMIT}, then a burst "
               f"{EARLY_BURST} samples early that keeps that period. Its frames are coasted "
               f"{EARLY_MISS_LIMIT} times, and the flywheel then acquires it at its preamble end and locks again.")
    return Case("early_burst", summary, stream.render(), expected)


# min_kept 8 and bursts with one middle repetition at zero, so no position of their runs qualifies. A full burst
# at the end is detected.
def fewer_kept():
    stream = Stream(seed=141, amplitude=AMPLITUDE, noise=1.0, frequency=0.002, rate=0,
                    rotation=0.6, rotation_speed=1e-5, retardance=0.3)
    stream.config([(ADDR_MIN_KEPT, REPETITIONS)])
    stream.payload(LEAD_IN, gain=0.5)
    for zero in (1, 3, 6):
        stream.preamble(faded=(zero,), fade_gain=0.0)
        stream.payload(800, gain=0.5)
    full = stream.preamble()
    stream.payload(600, gain=0.5)
    summary = ("Minimum kept count 8 with every other register at its reset value. Three bursts with repetition 1, 3 "
               "or 6 at zero keep seven repetitions and are not detected, and a full burst after them is.")
    return Case("fewer_kept", summary, stream.render(), [Expected(full + 1, 0, 1, 0)])


# reset thresholds, 96 empty slots, then repetitions at 28, 16 and 32 per component (E_s 6,272, 2,048 and 8,192).
# The margins are 13,056 at p - 64, 11,008 at p - 32 and 15,104 at p, so a lesser best comes 64 samples ahead of
# the peak. The second frame is the same at window 64, where both lie inside the window.
LATE_PEAK_GAINS = [0.7] * 6 + [0.4, 0.8]
LATE_PEAK_EMPTY = 96
LATE_PEAK_WINDOW = 64


def late_peak():
    stream = Stream(seed=151, amplitude=AMPLITUDE, noise=0.0, frequency=0.0, rate=0,
                    rotation=0.0, rotation_speed=0.0, retardance=0.0)
    stream.config([(ADDR_FRAME_LENGTH, FRAME), (ADDR_WINDOW, LATE_PEAK_WINDOW)])
    stream.payload(LEAD_IN, gain=0.5)
    stream.idle(LATE_PEAK_EMPTY)
    first = stream.preamble(gains=LATE_PEAK_GAINS)
    stream.payload(FRAME - LATE_PEAK_EMPTY - PREAMBLE_LEN, gain=0.5)
    stream.idle(LATE_PEAK_EMPTY)
    second = stream.preamble(gains=LATE_PEAK_GAINS)
    stream.payload(600, gain=0.5)
    summary = ("Detector registers at their reset values, frame length 4,096 and window 64. Two frames, each after "
               f"{LATE_PEAK_EMPTY} empty slots, whose repetitions 0 to 5, 6 and 7 carry 28, 16 and 32 per component. "
               "Their run has a lesser best 64 samples ahead of the peak, which is detected at the preamble end, in "
               "acquisition and inside the window.")
    return Case("late_peak", summary, stream.render(), [Expected(first + 1, 0, 1, 0), Expected(second + 1, 1, 1, 0)])


# packets whose last beat writes the window, so that the field is taken from that beat itself. The first packet
# opens the window to 40 and the second, sent after the first frame's decision, narrows it to 4. The second frame
# comes 20 samples late, inside 40 and outside the reset window of 8, and the third 6 samples late, outside 4 and
# inside 40. The fourth is on time.
WIDE_WINDOW = 40
NARROW_WINDOW = 4
WIDE_LATE = 20
NARROW_LATE = 6


def window_packets():
    winner = 6

    def build(wide, narrow):
        stream = Stream(seed=161, amplitude=AMPLITUDE, noise=1.0, frequency=0.002, rate=rate_of(winner),
                        rotation=0.5, rotation_speed=1e-5, retardance=0.2)
        writes = setup(detect_threshold=6000, window=wide)
        stream.config([write for write in writes if write[0] != ADDR_WINDOW] + [(ADDR_WINDOW, wide)])
        stream.payload(LEAD_IN)
        first = stream.preamble()
        stream.payload(1500)
        stream.config([(ADDR_MISS_LIMIT, 3), (ADDR_WINDOW, narrow)])
        stream.payload(first + FRAME + WIDE_LATE - PREAMBLE_LEN + 1 - len(stream))
        second = stream.preamble()
        stream.payload(FRAME + NARROW_LATE - PREAMBLE_LEN)
        third = stream.preamble()
        stream.payload(FRAME - NARROW_LATE - PREAMBLE_LEN)
        fourth = stream.preamble()
        stream.payload(600)
        return stream, first, second, third, fourth

    # the same stream with other windows: with the reset window in both packets the second frame is coasted, and
    # with the first packet's window in both the third is detected, so each written window shows in the tags
    def tags(wide, narrow):
        stream = build(wide, narrow)[0]
        case = Case("window_packets", "", stream.render(), [])
        return [(tag.slot, tag.locked, tag.detected) for tag in visible_tags(case, run(case.stimulus))]

    stream, first, second, third, fourth = build(WIDE_WINDOW, NARROW_WINDOW)
    if tags(RESET_WINDOW, RESET_WINDOW)[1] != (first + FRAME + 1, 1, 0):
        raise RuntimeError("window_packets: the second frame is not coasted at the reset window")
    if tags(WIDE_WINDOW, WIDE_WINDOW)[2] != (third + 1, 1, 1):
        raise RuntimeError("window_packets: the third frame is not detected when the window stays wide")

    summary = (f"Two packets whose last beat writes the window: the first opens it to {WIDE_WINDOW}, and the second, "
               f"during the first frame's payload, narrows it to {NARROW_WINDOW}. The second frame comes "
               f"{WIDE_LATE} samples late and is detected, the third {NARROW_LATE} samples late and is coasted, and "
               f"the fourth on time is detected. The generator checks that the second frame is coasted if both packets "
               f"write the reset window of {RESET_WINDOW}, and that the third is detected if both write {WIDE_WINDOW}.")
    return Case("window_packets", summary, stream.render(), [
        Expected(first + 1, 0, 1, winner), Expected(second + 1, 1, 1, winner),
        Expected(second + FRAME + 1, 1, 0), Expected(fourth + 1, 1, 1, winner)])


CASES = [workload, doppler_first, doppler_three, doppler_four, doppler_five, doppler_six, doppler_eight, doppler_last,
         rate_outside, fades, fade_edges, faded_tags, margins, pairs, noise, gaps, config, limits, flywheel, early_burst,
         fewer_kept, late_peak, window_packets]


# checks

def visible_tags(case, outcome):
    valid = [tvalid and not tuser for tvalid, tuser, _, _ in case.stimulus]
    return [tag for tag in outcome.tags if tag.slot < len(valid) and (tag.detected or valid[tag.slot])]


def outputs(outcome):
    return outcome.samples, outcome.estimates


def check_case(case):
    cache = {}
    reference = run(case.stimulus, lanes=4, cache=cache)
    horizon = len(case.stimulus)
    shown = visible_tags(case, reference)
    problems = []
    if len(shown) != len(case.expected):
        problems.append(f"{len(shown)} tags, expected {len(case.expected)}")
    for tag, expected in zip(shown, case.expected):
        got = (tag.slot, tag.locked, tag.detected, tag.faded, tag.result.hypothesis if tag.result else None)
        want = (expected.slot, expected.locked, expected.detected, expected.faded, expected.hypothesis)

        # a frame whose lag-one sum is fixed has no particular winner
        if expected.detected and expected.hypothesis is None:
            got = got[:4]
            want = want[:4]
        if got != want:
            problems.append(f"tag {tag.count}: got {got}, expected {want}")
    if reference.estimates and reference.estimates[-1][0] >= horizon:
        problems.append("an estimate beat leaves after the stimulus ends")
    if reference.samples and reference.samples[-1][0] >= horizon:
        problems.append("a sample beat leaves after the stimulus ends")

    for lanes in (3, 5, 6):
        if outputs(run(case.stimulus, lanes=lanes, cache=cache)) != outputs(reference):
            problems.append(f"LANES = {lanes} differs")
    for timing in TIMING_VARIANTS[1:]:
        if outputs(run(case.stimulus, timing=timing, cache=cache)) != outputs(reference):
            problems.append(f"outputs depend on {timing}")
    if problems:
        raise RuntimeError(f"{case.name}: " + "; ".join(problems))
    return reference


# files

def case_files(case, outcome):
    stimulus = [f"{tvalid << 34 | tuser << 33 | tlast << 32 | tdata:09x}" for tvalid, tuser, tlast, tdata in case.stimulus]
    samples = [f"{tuser:06x}{tdata:08x}" for _, tuser, tdata in outcome.samples]
    estimates = [f"{data:016x}" for _, data in outcome.estimates]
    return {
        "stimulus.hex": stimulus,
        "expected_samples.hex": samples,
        "expected_est.hex": estimates,
        "counts.hex": [f"{len(stimulus):08x}", f"{len(samples):08x}", f"{len(estimates):08x}"],
        "expected_sample_cycles.hex": [f"{cycle:08x}" for cycle, _, _ in outcome.samples],
        "expected_est_cycles.hex": [f"{cycle:08x}" for cycle, _ in outcome.estimates],
    }


def readme(rows):
    lines = [
        "The files in this folder are generated by model/generate_cases.py from the reference model",
        "(model/shaula_model.py). Do not edit them by hand. Run python3 model/generate_cases.py to write them",
        "again, or add --check to compare them with a fresh run.",
        "",
        "Each case folder contains these files, one value per line in hex:",
        "",
        "  stimulus.hex                 {tvalid, tuser, tlast, tdata[31:0]} per cycle, 9 digits",
        "  expected_samples.hex         {tuser[23:0], tdata[31:0]} per m_axis beat with tvalid high, 14 digits",
        "  expected_est.hex             est_data per beat with est_valid high, 16 digits",
        "  counts.hex                   stimulus cycles, sample beats, estimate beats",
        "  expected_sample_cycles.hex   output cycle of each sample beat",
        "  expected_est_cycles.hex      output cycle of each estimate beat",
        "",
        "Cycle t is the clock edge that registers stimulus line t, counting from 0 for the first line after",
        f"reset. A sample driven on line t is presented on m_axis at edge t + {LATENCY}, and an estimate",
        "occupies the three edges starting at its tagged sample's output edge. Each stimulus ends with",
        f"{LATENCY + 16} idle cycles, so every expected beat leaves before the stimulus runs out. The cases",
        "start from reset with no configuration applied, and the model takes the correlator history before",
        f"line 0 as idle slots. Line 0 is the first accept edge after the reset, so no position before line",
        f"{PREAMBLE_LEN - 1} is a candidate and a best before line {PREAMBLE_LEN - 1 + RUN_SPAN} gives no detection.",
        "",
        "Bit 19 of the tag (faded) is 1 on a detected tag whose detection kept fewer than eight repetitions, so it",
        "equals kept_count < 8 in beat 2 of the estimate that follows. It is 0 on coasted tags, and bits 23:20 are 0.",
        "",
        "Every case gives identical outputs at LANES from 3 to 6. The generator also checks that the outputs do",
        "not depend on the configuration apply latency, on the detector pipeline depth, on whether a candidate",
        "in the confirming cycle of a peak is held, or on whether a detection in the cycle that the last tag",
        "leaves is dropped.",
        "",
        "  case            cycles  samples  est  tags (slot:locked,detected,faded,hypothesis)",
    ]
    for name, cycles, samples, estimates, tags, _ in rows:
        lines.append(f"  {name:<14} {cycles:>7} {samples:>8} {estimates:>4}  {tags}")
    lines.append("")
    for name, summary in ((row[0], row[5]) for row in rows):
        lines.append(f"{name}: {summary}")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    builders = [builder for builder in CASES if not arguments.names or builder.__name__ in arguments.names]
    rows = []
    stale = []
    for builder in builders:
        case = builder()
        outcome = check_case(case)
        files = case_files(case, outcome)
        shown = visible_tags(case, outcome)
        tags = " ".join(f"{tag.slot}:{tag.locked},{tag.detected},{tag.faded},"
                        f"{tag.result.hypothesis if tag.result else '-'}" for tag in shown) or "none"
        rows.append((case.name, len(case.stimulus), len(outcome.samples), len(outcome.estimates), tags, case.summary))
        print(f"{case.name}: {len(case.stimulus)} cycles, {len(outcome.samples)} samples, "
              f"{len(outcome.estimates)} estimate beats, tags {tags}")

        folder = os.path.join(CASES_DIR, case.name)
        for filename, lines in files.items():
            path = os.path.join(folder, filename)
            text = "".join(line + "\n" for line in lines)
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
                continue
            os.makedirs(folder, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)

    if not arguments.names:
        path = os.path.join(CASES_DIR, "README.txt")
        text = "\n".join(readme(rows))
        if arguments.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)

    if stale:
        print("stale: " + " ".join(os.path.relpath(path) for path in stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
