import functools
from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

from shaula_params import *
from channel import P_SYMBOLS, Q_SYMBOLS, config_beats, polarization_matrix

FRAME = 4096
AMPLITUDE = 40.0
LEAD_IN = 314
TAIL = 300
MISS_LIMIT = 3
MIN_KEPT = 6
SWEEP_FADE_THRESHOLD = 8192
NOISE = 0.25
MATRIX = polarization_matrix(0.5, 0.3)

# sweep payload: a tone, so every window that holds no preamble sample has nearly the same
# stored energy, just under the detect threshold
TONE_FREQUENCY = 0.4085
TONE_LEVEL = 0.86

# threshold case: a burst ending at n_pred with seven windows at 1.125 T and a first window of low
# correlation whose power lies between the old and the new fade threshold
BURST_LEVEL = 1.125
BURST_FIRST_GAIN = 0.25
RANDOM_AMPLITUDE = 10.0
THRESHOLD_STRENGTH = 20

# the second preamble of the case outside the operating conditions, which the gated detector tests
# only from n_pred - W - 110 on
THRESHOLD_EARLY = 400

# repetitions of 56 T and 20 T give misaligned end candidates such as p - 233, and 3 T is a weak preamble
STRENGTHS = (3, 20, 56)


@dataclass
class Run:
    name: str
    lines: list
    lock_peak: int
    predicted: int
    window: int
    facts: dict = field(default_factory=dict)


class Builder:
    def __init__(self, seed, noise=NOISE):
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.x = []
        self.y = []
        self.raw = {}
        self.preamble_lines = []

    def __len__(self):
        return sum(len(part) for part in self.x)

    def _append(self, x, y):
        self.x.append(np.asarray(x, dtype=complex))
        self.y.append(np.asarray(y, dtype=complex))

    def config(self, writes):
        for beat in config_beats(writes):
            self.raw[len(self)] = beat
            self._append(np.zeros(1), np.zeros(1))

    def tone(self, count, amplitude):
        phase = 2 * np.pi * TONE_FREQUENCY * np.arange(len(self), len(self) + count)
        self._append(amplitude * np.exp(1j * phase), amplitude * np.exp(1j * (phase + 2.0)))

    def random(self, count, amplitude):
        bits = self.rng.integers(0, 2, (count, 4)) * 2 - 1
        self._append(amplitude * (bits[:, 0] + 1j * bits[:, 1]), amplitude * (bits[:, 2] + 1j * bits[:, 3]))

    def preamble(self, amplitude, first_gain=1.0):
        gains = np.full(PREAMBLE_LEN, amplitude)
        gains[:SEGMENT_LEN] *= first_gain
        start = len(self)
        self._append(gains * np.tile(P_SYMBOLS, REPETITIONS), gains * np.tile(Q_SYMBOLS, REPETITIONS))
        self.preamble_lines.append((start, len(self) - 1))
        return len(self) - 1

    def render(self, pad=LATENCY + 16):
        received = MATRIX @ np.vstack([np.concatenate(self.x), np.concatenate(self.y)])
        received += self.noise * (self.rng.standard_normal(received.shape) + 1j * self.rng.standard_normal(
            received.shape))
        parts = np.stack([received[0].real, received[0].imag, received[1].real, received[1].imag], axis=1)
        quantized = np.clip(np.sign(parts) * np.floor(np.abs(parts) + 0.5), -128, 127).astype(np.int64) & 0xFF
        words = (1 << 34) | quantized[:, 0] << 24 | quantized[:, 1] << 16 | quantized[:, 2] << 8 | quantized[:, 3]
        lines = [int(word) for word in words]
        for line, (tvalid, tuser, tlast, tdata) in self.raw.items():
            lines[line] = tvalid << 34 | tuser << 33 | tlast << 32 | tdata
        return lines + [0] * pad


def config_line(address, value):
    (tvalid, tuser, tlast, tdata), = config_beats([(address, value)])
    return tvalid << 34 | tuser << 33 | tlast << 32 | tdata


def setup(detect_threshold, fade_threshold, window):
    return [
        (ADDR_FRAME_LENGTH, FRAME),
        (ADDR_WINDOW, window),
        (ADDR_MISS_LIMIT, MISS_LIMIT),
        (ADDR_DETECT_THRESHOLD, detect_threshold),
        (ADDR_FADE_THRESHOLD, fade_threshold),
        (ADDR_MIN_KEPT, MIN_KEPT),
    ]


# stored energy E_s(n) and window power(n) of every line, as the correlator forms them
def live(lines):
    words = np.array(lines, dtype=np.int64)
    sample = (words >> 34 & 1 == 1) & (words >> 33 & 1 == 0)
    parts = np.stack([(words >> shift & 0xFF) for shift in (24, 16, 8, 0)], axis=1)
    parts = np.where(parts >= 128, parts - 256, parts) * sample[:, None]
    history = np.vstack([np.zeros((SEGMENT_LEN - 1, 4), dtype=np.int64), parts])
    windows = sliding_window_view(history, SEGMENT_LEN, axis=0)
    p_re = np.real(P_SYMBOLS).astype(np.int64)
    p_im = np.imag(P_SYMBOLS).astype(np.int64)
    xr, xi, yr, yi = (windows[:, k, :] for k in range(4))
    cx_re = xr @ p_re + xi @ p_im
    cx_im = xi @ p_re - xr @ p_im
    cy_re = yr @ p_re + yi @ p_im
    cy_im = yi @ p_re - yr @ p_im
    energy = (cx_re ** 2 + cx_im ** 2 + cy_re ** 2 + cy_im ** 2) >> ENERGY_SHIFT
    power = (windows ** 2).sum(axis=(1, 2))
    return energy, power


# lines whose correlator window holds no preamble sample
def payload_windows(builder, count):
    clear = np.ones(count, dtype=bool)
    for start, end in builder.preamble_lines:
        clear[start:min(end + SEGMENT_LEN, count)] = False
    return clear


# detect threshold for a repetition of `strength` T, and the tone amplitude for TONE_LEVEL T
@functools.lru_cache(maxsize=None)
def levels(strength):
    probe = Builder(seed=1, noise=0.0)
    probe.preamble(AMPLITUDE)
    probe.tone(4 * SEGMENT_LEN, 10.0)
    energy, _ = live(probe.render(pad=0))
    repetition = int(np.median([energy[PREAMBLE_LEN - 1 - SEGMENT_LEN * k] for k in range(REPETITIONS)]))
    threshold = repetition // strength
    unit = float(np.median(energy[PREAMBLE_LEN + 2 * SEGMENT_LEN:]))
    return threshold, 10.0 * np.sqrt(TONE_LEVEL * threshold / unit)


def sweep_run(window, early, second, strength):
    # a weak preamble is a quieter one against the threshold of THRESHOLD_STRENGTH, since the tone
    # for its own threshold would clip
    threshold, tone = levels(max(strength, THRESHOLD_STRENGTH))
    amplitude = AMPLITUDE * np.sqrt(min(strength / THRESHOLD_STRENGTH, 1.0))
    builder = Builder(seed=((window * 2000 + early + 1000) * 2 + second) * 64 + strength)
    builder.config(setup(threshold, SWEEP_FADE_THRESHOLD, window))
    builder.tone(LEAD_IN, tone)
    lock = builder.preamble(AMPLITUDE)
    predicted = lock + FRAME
    peak = predicted - window - early
    if second and peak > predicted - PREAMBLE_LEN:
        raise ValueError(f"the preamble ending at {peak} overlaps the one on time")
    builder.tone(peak - PREAMBLE_LEN + 1 - len(builder), tone)
    builder.preamble(amplitude)
    if second:
        builder.tone(predicted - PREAMBLE_LEN + 1 - len(builder), tone)
        builder.preamble(AMPLITUDE)
    builder.tone(max(predicted + window, peak) + TAIL - len(builder), tone)
    lines = builder.render()

    # the operating conditions: every window without a preamble sample below the detect threshold
    energy, _ = live(lines)
    clear = payload_windows(builder, len(energy))
    highest = int(energy[clear].max())
    if highest >= threshold:
        raise ValueError(f"a payload window has E_s {highest}, not below the detect threshold {threshold}")
    name = f"w{window}_e{early}_{'second' if second else 'alone'}_{strength}t"
    return Run(name, lines, lock, predicted, window,
               {"threshold": threshold, "payload": highest / threshold})


# early counts samples from the preamble's end p back to n_pred - W, the window's first sample
def sweep_set():
    first = DETECT_LOOKBACK
    cut = DETECT_LOOKBACK + RUN_SPAN
    runs = []
    for strength in STRENGTHS:
        for window in (0, 8, 100, 255):
            # runs cut by the restart, each sample at the three edges: the last run that reaches the window,
            # the peak on the first candidate, and the run whose last candidate is the first candidate
            edges = set()
            for edge in (RUN_SPAN, first, cut):
                edges.update(range(edge - 10, edge + 11))
            edges.update(range(RUN_SPAN - 10, cut + 11, 4))
            for early in sorted(edges):
                for second in (False, True):
                    if not second or early >= PREAMBLE_LEN - window:
                        runs.append((window, early, second, strength))

            # preambles in the window, after it, and wholly before the restart
            inside = range(-2 * window, 1, max(1, window // 16))
            after = list(range(-2 * window - 1, -2 * window - 41, -1)) + list(range(-2 * window - 60,
                                                                                    -2 * window - 301, -20))
            before = range(cut + 16, cut + 400, 16)
            for early in list(inside) + after + list(before) + list(range(0, RUN_SPAN - 10, 8)):
                runs.append((window, early, False, strength))
    return sorted(set(runs))


# the threshold case without its packet, with the fade thresholds chosen from its powers, and with or
# without a second preamble ending `early` samples before n_pred - W
@functools.lru_cache(maxsize=None)
def threshold_base(early=None):
    threshold, _ = levels(THRESHOLD_STRENGTH)
    window = 0
    builder = Builder(seed=7)
    builder.config(setup(threshold, 0, window))
    setup_lines = sorted(builder.raw)
    builder.random(LEAD_IN, RANDOM_AMPLITUDE)
    lock = builder.preamble(AMPLITUDE)
    predicted = lock + FRAME
    if early is not None:
        builder.random(predicted - window - early - PREAMBLE_LEN + 1 - len(builder), RANDOM_AMPLITUDE)
        builder.preamble(AMPLITUDE)
    builder.random(predicted - PREAMBLE_LEN + 1 - len(builder), RANDOM_AMPLITUDE)
    builder.preamble(AMPLITUDE * np.sqrt(BURST_LEVEL / THRESHOLD_STRENGTH), BURST_FIRST_GAIN)
    builder.random(predicted + window + TAIL - len(builder), RANDOM_AMPLITUDE)
    lines = builder.render()

    # the burst must be a candidate with its first window faded and none with it kept
    energy, power = live(lines)
    ends = [predicted - SEGMENT_LEN * (REPETITIONS - 1 - r) for r in range(REPETITIONS)]
    kept_seven = int(sum(energy[end] for end in ends[1:]))
    kept_eight = kept_seven + int(energy[ends[0]])
    if not (kept_seven >= 7 * threshold and kept_eight < 8 * threshold):
        raise ValueError(f"burst metrics {kept_seven} and {kept_eight} against 7 T and 8 T (T = {threshold})")
    first_power = int(power[ends[0]])
    new_fade = first_power // 2
    old_fade = 2 * first_power
    if min(int(power[end]) for end in ends[1:]) < old_fade:
        raise ValueError(f"the old fade threshold {old_fade} would fade the burst's later windows")

    # from the restart's first candidate to the window, only windows that share samples with the
    # burst's first repetition may lie between the two fade thresholds
    between = [n for n in range(predicted - window - DETECT_LOOKBACK, predicted + window + 1)
               if new_fade <= power[n] < old_fade and abs(n - ends[0]) >= SEGMENT_LEN]
    if between:
        raise ValueError(f"windows {between[:4]} lie between the fade thresholds {new_fade} and {old_fade}")
    clear = payload_windows(builder, len(energy))
    highest = int(energy[clear].max())
    if highest >= threshold:
        raise ValueError(f"a payload window has E_s {highest}, not below the detect threshold {threshold}")

    for line, (address, value) in zip(setup_lines, setup(threshold, old_fade, window)):
        lines[line] = config_line(address, value)
    facts = {"threshold": threshold, "old_fade": old_fade, "new_fade": new_fade, "first_power": first_power,
             "kept_seven": kept_seven / threshold, "kept_eight": kept_eight / threshold,
             "payload": highest / threshold}
    return lines, lock, predicted, window, facts


# the packet's tlast on n_pred + offset, or no packet
def threshold_run(early, offset):
    lines, lock, predicted, window, facts = threshold_base(early)
    lines = list(lines)
    name = "alone" if early is None else f"e{early}"
    if offset is None:
        name += "_no_packet"
    else:
        lines[predicted + offset] = config_line(ADDR_FADE_THRESHOLD, facts["new_fade"])
        name += f"_tlast_{offset:+d}"
    return Run(name, lines, lock, predicted, window, dict(facts, offset=offset, early=early))
