import bisect
import math
import operator
from dataclasses import dataclass, field

from shaula_params import *

WORD_MASK = (1 << PHASE_W) - 1
COARSE_SHIFT = PHASE_W - ANGLE_W - (SEGMENT_LEN.bit_length() - 1)
ACQUIRE = 0
LOCKED = 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check_signed(value, width, name):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise OverflowError(f"{name} = {value} does not fit {width} signed bits")
    return value


def check_unsigned(value, width, name):
    if not 0 <= value < 1 << width:
        raise OverflowError(f"{name} = {value} does not fit {width} unsigned bits")
    return value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# fixed tables

def segment_symbols(re_negative, im_negative):
    return [(-1 if re_negative >> i & 1 else 1, -1 if im_negative >> i & 1 else 1) for i in range(SEGMENT_LEN)]


P = segment_symbols(P_RE_NEGATIVE, P_IM_NEGATIVE)
Q = segment_symbols(Q_RE_NEGATIVE, Q_IM_NEGATIVE)

TABLE_SIZE = 1 << TABLE_ADDR_W
TABLE_SCALE = 1 << (TABLE_W - 2)
COSINE = [round_half_away(TABLE_SCALE * math.cos(2 * math.pi * a / TABLE_SIZE)) for a in range(TABLE_SIZE)]
SINE = [round_half_away(TABLE_SCALE * math.sin(2 * math.pi * a / TABLE_SIZE)) for a in range(TABLE_SIZE)]
ARCTANGENT = [round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_W))
              for i in range(CORDIC_ITERATIONS)]
RECIPROCAL = [0, 65536, 32768, 21845, 16384, 13107, 10923, 9362]


# configuration

FIELDS = {
    ADDR_FRAME_LENGTH: ("frame_length", FRAME_LENGTH_W),
    ADDR_WINDOW: ("window", WINDOW_W),
    ADDR_MISS_LIMIT: ("miss_limit", MISS_LIMIT_W),
    ADDR_DETECT_THRESHOLD: ("detect_threshold", ENERGY_W),
    ADDR_FADE_THRESHOLD: ("fade_threshold", POWER_W),
    ADDR_MIN_KEPT: ("min_kept", KEPT_W),
    ADDR_RATE_BASE: ("rate_base", RATE_W),
    ADDR_RATE_STEP: ("rate_step", RATE_W),
}

RESET_CONFIG = {
    "frame_length": RESET_FRAME_LENGTH,
    "window": RESET_WINDOW,
    "miss_limit": RESET_MISS_LIMIT,
    "detect_threshold": RESET_DETECT_THRESHOLD,
    "fade_threshold": RESET_FADE_THRESHOLD,
    "min_kept": RESET_MIN_KEPT,
    "rate_base": 0,
    "rate_step": 0,
}


def field_value(name, width, value):
    if name == "frame_length":
        return min(max(value, FRAME_LENGTH_MIN), FRAME_LENGTH_MAX)
    if name == "miss_limit" and value == 0:
        return 1
    if name == "min_kept":
        return min(max(value, 1), REPETITIONS)

    # no clamp is defined for the other fields, so a value wider than the field is refused
    if value >> width:
        raise ValueError(f"{name} value {value:#x} does not fit {width} bits")
    return value


@dataclass
class Timing:
    config_delay: int = 1
    detector_lag: int = CORRELATOR_LATENCY + COMBINER_LATENCY + PEAK_LATENCY - 1
    confirm_keeps_candidate: bool = False
    busy_inclusive: bool = True


class ConfigTimeline:
    def __init__(self, applies):
        self.cycles = [cycle for cycle, _ in applies]
        self.snapshots = []
        current = dict(RESET_CONFIG)
        for _, writes in applies:
            current = {**current, **writes}
            self.snapshots.append(current)

    def visible(self, cycle, delay):
        index = bisect.bisect_right(self.cycles, cycle - delay)
        return self.snapshots[index - 1] if index else RESET_CONFIG


# input register and configuration decoder

def decode(stimulus):
    samples = []
    valid = []
    applies = []
    packet_open = False
    pending = {}
    for cycle, (tvalid, tuser, tlast, tdata) in enumerate(stimulus):
        is_sample = bool(tvalid and not tuser)
        valid.append(is_sample)
        samples.append(tdata & WORD_MASK if is_sample else 0)
        if not (tvalid and tuser):
            continue

        start = tdata >> 31 & 1
        address = tdata >> 24 & 0x7F
        value = tdata & 0xFFFFFF
        if start:
            pending = {}
            packet_open = True
        if not packet_open:
            continue
        if address in FIELDS:
            name, width = FIELDS[address]
            pending[name] = field_value(name, width, value)
        if tlast:
            applies.append((cycle, pending))
            pending = {}
            packet_open = False
    return samples, valid, applies


def components(word):
    return (to_signed(word >> 24, 8), to_signed(word >> 16, 8), to_signed(word >> 8, 8), to_signed(word, 8))


# live correlator

def correlate(samples):
    parts = [components(word) for word in samples]
    history = [(0, 0, 0, 0)] * (SEGMENT_LEN - 1) + parts
    xr = [part[0] for part in history]
    xi = [part[1] for part in history]
    yr = [part[2] for part in history]
    yi = [part[3] for part in history]
    p_re = [p[0] for p in P]
    p_im = [p[1] for p in P]
    sample_power = [a * a + b * b + c * c + d * d for a, b, c, d in history]
    dot = lambda values, taps: sum(map(operator.mul, values, taps))

    energy = []
    power = []
    running = sum(sample_power[:SEGMENT_LEN - 1])
    for n in range(len(samples)):
        window = slice(n, n + SEGMENT_LEN)
        cx_re = dot(xr[window], p_re) + dot(xi[window], p_im)
        cx_im = dot(xi[window], p_re) - dot(xr[window], p_im)
        cy_re = dot(yr[window], p_re) + dot(yi[window], p_im)
        cy_im = dot(yi[window], p_re) - dot(yr[window], p_im)
        for value in (cx_re, cx_im, cy_re, cy_im):
            check_signed(value, LIVE_CORR_W, "live correlation")
        full = cx_re * cx_re + cx_im * cx_im + cy_re * cy_re + cy_im * cy_im
        energy.append(check_unsigned(full >> ENERGY_SHIFT, ENERGY_W, "stored energy"))

        running += sample_power[n + SEGMENT_LEN - 1]
        power.append(check_unsigned(running, POWER_W, "power"))
        running -= sample_power[n]
    return energy, power


# combiner and peak detector

# the cases start from a core reset at line 0 (t0 = 0)
FIRST_CANDIDATE = PREAMBLE_LEN - 1
FIRST_ELIGIBLE = FIRST_CANDIDATE + RUN_SPAN


def detect_peaks(energy, power, timeline, timing):
    faded = []
    detects = []
    held = None
    metrics = []
    thresholds = None
    for n in range(len(energy)):
        if held is None:
            thresholds = timeline.visible(n + timing.detector_lag, timing.config_delay)
        faded.append(power[n] < thresholds["fade_threshold"])

        metric = 0
        kept = 0
        mask = 0
        for r in range(REPETITIONS):
            m = n - SEGMENT_LEN * (REPETITIONS - 1 - r)
            if m >= 0 and not faded[m]:
                metric += energy[m]
                kept += 1
                mask |= 1 << r
        check_unsigned(metric, METRIC_W, "combined metric")
        metrics.append((metric, kept, mask))
        candidate = n >= FIRST_CANDIDATE and kept >= 1 and metric >= thresholds["detect_threshold"] * kept
        detectable = kept >= thresholds["min_kept"] and n >= FIRST_ELIGIBLE

        # the peak is the greatest margin over the threshold in a whole run, so a kept
        # window with low correlation counts against its position
        score = metric - thresholds["detect_threshold"] * kept
        if held is not None and candidate and score > held[1]:
            held = (n, score, mask, detectable)
        elif held is not None and n - held[0] >= PEAK_HOLD:
            if held[3]:
                detects.append((held[0], held[2]))
            held = (n, score, mask, detectable) if candidate and timing.confirm_keeps_candidate else None
        elif held is None and candidate:
            held = (n, score, mask, detectable)
    return detects, metrics


# search

def lane_pass(window, frequency, rate, segment_mode=False):
    phase = 0
    totals = [0] * 8
    segments = []
    for n, (xr, xi, yr, yi) in enumerate(window):
        address = phase >> (PHASE_W - TABLE_ADDR_W)
        c = COSINE[address]
        s = SINE[address]
        dxr = (xr * c + xi * s) >> DEROTATE_SHIFT
        dxi = (xi * c - xr * s) >> DEROTATE_SHIFT
        dyr = (yr * c + yi * s) >> DEROTATE_SHIFT
        dyi = (yi * c - yr * s) >> DEROTATE_SHIFT
        for value in (dxr, dxi, dyr, dyi):
            check_signed(value, DEROTATED_W, "derotated sample")

        pr, pi = P[n % SEGMENT_LEN]
        qr, qi = Q[n % SEGMENT_LEN]
        totals[0] += dxr * pr + dxi * pi
        totals[1] += dxi * pr - dxr * pi
        totals[2] += dxr * qr + dxi * qi
        totals[3] += dxi * qr - dxr * qi
        totals[4] += dyr * pr + dyi * pi
        totals[5] += dyi * pr - dyr * pi
        totals[6] += dyr * qr + dyi * qi
        totals[7] += dyi * qr - dyr * qi

        if segment_mode and n % SEGMENT_LEN == SEGMENT_LEN - 1:
            dump = (totals[0], totals[1], totals[4], totals[5])
            for value in dump:
                check_signed(value, SEGMENT_CORR_W, "segment correlation")
            segments.append(dump)
            totals = [0] * 8

        phase = (phase + frequency) & WORD_MASK
        frequency = (frequency + rate) & WORD_MASK

    if segment_mode:
        return segments
    for value in totals:
        check_signed(value, LANE_CORR_W, "lane correlation")
    return totals


def lag_sum(segments, kept_mask):
    z_re = 0
    z_im = 0
    for k in range(1, REPETITIONS):
        if not (kept_mask >> k & 1 and kept_mask >> (k - 1) & 1):
            continue
        for a_re, a_im, b_re, b_im in ((segments[k][0], segments[k][1], segments[k - 1][0], segments[k - 1][1]),
                                       (segments[k][2], segments[k][3], segments[k - 1][2], segments[k - 1][3])):
            z_re += a_re * b_re + a_im * b_im
            z_im += a_im * b_re - a_re * b_im
    check_signed(z_re, LAG_SUM_W, "lag sum")
    check_signed(z_im, LAG_SUM_W, "lag sum")
    return z_re, z_im


def cordic_angle(z_re, z_im):
    largest = max(abs(z_re), abs(z_im))
    shift = max(0, largest.bit_length() - (CORDIC_IN_W - 1))
    a = check_signed(z_re >> shift, CORDIC_IN_W, "cordic input")
    b = check_signed(z_im >> shift, CORDIC_IN_W, "cordic input")

    accumulator = 0
    if a < 0:
        x, y, accumulator = -a, -b, 1 << (ANGLE_W - 1)
    else:
        x, y = a, b
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, accumulator = x + (y >> i), y - (x >> i), accumulator + ARCTANGENT[i]
        else:
            x, y, accumulator = x - (y >> i), y + (x >> i), accumulator - ARCTANGENT[i]
        check_signed(x, CORDIC_W, "cordic x")
        check_signed(y, CORDIC_W, "cordic y")
    return to_signed(accumulator, ANGLE_W)


def centre_estimate(kept_mask):
    pairs = [k for k in range(1, REPETITIONS) if kept_mask >> k & 1 and kept_mask >> (k - 1) & 1]
    count = len(pairs)
    if count == 0:
        return CENTRE_DEFAULT
    centre = ((256 * sum(pairs) - 4 * count) * RECIPROCAL[count] + 32768) >> 16
    return check_unsigned(centre, CENTRE_W, "centre")


@dataclass
class SearchResult:
    hypothesis: int
    metric: int
    correlations: list
    coarse_frequency: int
    centre: int
    angle: int
    metrics: dict = field(default_factory=dict)


def search(window, kept_mask, rate_base, rate_step, lanes, centre_override=None):
    segments = lane_pass(window, 0, 0, segment_mode=True)
    z_re, z_im = lag_sum(segments, kept_mask)
    angle = cordic_angle(z_re, z_im)
    coarse = (angle << COARSE_SHIFT) & WORD_MASK
    centre = centre_estimate(kept_mask) if centre_override is None else centre_override

    base = to_signed(rate_base, RATE_W)
    step = to_signed(rate_step, RATE_W)
    passes = -(-HYPOTHESES // lanes)
    best = None
    metrics = {}
    for pass_index in range(passes):
        for lane in range(lanes):
            hypothesis = pass_index * lanes + lane
            if hypothesis >= HYPOTHESES:
                continue
            rate = (base + hypothesis * step) & WORD_MASK
            start = (coarse - ((to_signed(rate, PHASE_W) * centre) >> 3)) & WORD_MASK
            correlations = lane_pass(window, start, rate)
            metric = sum((value >> ESTIMATE_SHIFT) ** 2 for value in correlations)
            check_unsigned(metric, LANE_METRIC_W, "lane metric")
            metrics[hypothesis] = metric
            if best is None or metric > best[1]:
                best = (hypothesis, metric, correlations)
    return SearchResult(best[0], best[1], best[2], coarse, centre, angle, metrics)


def estimate_beats(result, frame_count, kept_mask):
    parts = [(value >> ESTIMATE_SHIFT) & 0xFFFF for value in result.correlations]
    for value in result.correlations:
        check_signed(value >> ESTIMATE_SHIFT, ESTIMATE_W, "estimate")
    pack = lambda a, b, c, d: a << 48 | b << 32 | c << 16 | d
    kept_count = bin(kept_mask).count("1")
    status = (frame_count & 0xFFFF) << 48 | result.hypothesis << 44 | kept_count << 40 | result.coarse_frequency
    return [pack(*parts[0:4]), pack(*parts[4:8]), status]


# flywheel

@dataclass
class Tag:
    slot: int
    count: int
    locked: int
    detected: int
    decided: int
    peak: int = None
    kept_mask: int = None
    result: SearchResult = None

    @property
    def faded(self):
        return int(bool(self.detected) and bin(self.kept_mask).count("1") < REPETITIONS)

    @property
    def word(self):
        return self.faded << 19 | self.locked << 18 | self.detected << 17 | 1 << 16 | (self.count & 0xFFFF)


def track(detects, timeline, timing, horizon, start_search):
    tags = []
    dropped = []
    state = ACQUIRE
    count = 0
    leave = None
    predicted = None
    window = None
    miss_limit = None
    frame_length = None
    misses = 0
    queue = sorted((peak + DETECT_OFFSET, peak, mask) for peak, mask in detects)
    index = 0

    def latch(cycle):
        config = timeline.visible(cycle, timing.config_delay)
        return config["frame_length"], config["window"], config["miss_limit"]

    while True:
        detect_cycle = queue[index][0] if index < len(queue) else None
        coast_cycle = predicted + window + DETECT_OFFSET if state == LOCKED else None
        if detect_cycle is None and (coast_cycle is None or predicted + 1 >= horizon):
            break

        if detect_cycle is not None and (coast_cycle is None or detect_cycle <= coast_cycle):
            cycle, peak, mask = queue[index]
            index += 1
            if state == ACQUIRE:
                busy = leave is not None and (cycle <= leave if timing.busy_inclusive else cycle < leave)
                if busy:
                    dropped.append((peak, "busy"))
                    continue
            elif abs(peak - predicted) > window:
                dropped.append((peak, "window"))
                continue
            result = start_search(peak, mask, cycle)
            tags.append(Tag(peak + 1, count, state, 1, cycle, peak, mask, result))
            frame_length, window, miss_limit = latch(cycle)
            count = (count + 1) % (1 << FRAME_COUNT_W)
            leave = peak + 1 + LATENCY
            predicted = peak + frame_length
            misses = 0
            state = LOCKED
        else:
            tags.append(Tag(predicted + 1, count, LOCKED, 0, coast_cycle))
            count = (count + 1) % (1 << FRAME_COUNT_W)
            leave = predicted + 1 + LATENCY
            misses += 1
            limit = miss_limit
            frame_length, window, miss_limit = latch(coast_cycle)
            predicted += frame_length
            if misses >= limit:
                state = ACQUIRE
    return tags, dropped


# whole block

@dataclass
class Outcome:
    samples: list
    estimates: list
    tags: list
    detects: list
    dropped: list
    applies: list
    metrics: list


def run(stimulus, lanes=4, timing=None, centre_override=None, cache=None):
    timing = timing or Timing()
    if not 3 <= lanes <= 6:
        raise ValueError("lanes must be 3 to 6")
    samples, valid, applies = decode(stimulus)
    timeline = ConfigTimeline(applies)
    if cache is not None and "live" in cache:
        energy, power = cache["live"]
    else:
        energy, power = correlate(samples)
        if cache is not None:
            cache["live"] = (energy, power)
    detects, metrics = detect_peaks(energy, power, timeline, timing)
    parts = [components(word) for word in samples]

    def start_search(peak, mask, cycle):
        config = timeline.visible(cycle, timing.config_delay)
        window = [parts[n] if n >= 0 else (0, 0, 0, 0) for n in range(peak - PREAMBLE_LEN + 1, peak + 1)]
        return search(window, mask, config["rate_base"], config["rate_step"], lanes, centre_override)

    tags, dropped = track(detects, timeline, timing, len(stimulus), start_search)

    tag_words = {tag.slot: tag.word for tag in tags}
    sample_beats = [(t + LATENCY, tag_words.get(t, 0), samples[t]) for t in range(len(stimulus)) if valid[t]]
    estimate_beats_out = []
    for tag in tags:
        if tag.detected:
            for k, beat in enumerate(estimate_beats(tag.result, tag.count, tag.kept_mask)):
                estimate_beats_out.append((tag.slot + LATENCY + k, beat))
    return Outcome(sample_beats, estimate_beats_out, tags, detects, dropped, applies, metrics)
