import numpy as np

from shaula_params import *
from shaula_model import P, Q

SAMPLE = 0
IDLE = 1
CONFIG = 2

P_SYMBOLS = np.array([complex(re, im) for re, im in P])
Q_SYMBOLS = np.array([complex(re, im) for re, im in Q])


def config_beats(writes, start=True, last=True):
    beats = []
    for index, (address, value) in enumerate(writes):
        first_bit = 1 if start and index == 0 else 0
        last_bit = 1 if last and index == len(writes) - 1 else 0
        beats.append((1, 1, last_bit, first_bit << 31 | (address & 0x7F) << 24 | (value & 0xFFFFFF)))
    return beats


def polarization_matrix(angle, retardance):
    c = np.cos(angle)
    s = np.sin(angle)
    return np.array([[c, -s * np.exp(-1j * retardance)], [s * np.exp(1j * retardance), c]])


class Stream:
    def __init__(self, seed, amplitude=40.0, noise=1.0, frequency=0.0, rate=0, phase=0.0,
                 rotation=0.3, rotation_speed=0.0, retardance=0.4):
        self.rng = np.random.default_rng(seed)
        self.amplitude = amplitude
        self.noise = noise
        self.frequency = frequency
        self.rate = rate
        self.phase = phase
        self.rotation = rotation
        self.rotation_speed = rotation_speed
        self.retardance = retardance
        self.kind = []
        self.tx = []
        self.gain = []
        self.sigma = []
        self.matrix = []
        self.raw = {}
        self.centres = []

    def __len__(self):
        return len(self.kind)

    def _add(self, kind, x=0j, y=0j, gain=1.0, sigma=None, matrix=None):
        self.kind.append(kind)
        self.tx.append((x, y))
        self.gain.append(gain)
        self.sigma.append(self.noise if sigma is None else sigma)
        self.matrix.append(matrix)

    def _symbol(self):
        bits = self.rng.integers(0, 2, 4) * 2 - 1
        return complex(bits[0], bits[1]), complex(bits[2], bits[3])

    def config(self, writes, start=True, last=True):
        for beat in config_beats(writes, start, last):
            self.raw[len(self.kind)] = beat
            self._add(CONFIG)
        return len(self.kind) - 1

    def payload(self, length, gain=1.0, sigma=None):
        for _ in range(length):
            x, y = self._symbol()
            self._add(SAMPLE, x, y, gain, sigma)

    def silence(self, length, sigma=None):
        for _ in range(length):
            self._add(SAMPLE, gain=0.0, sigma=sigma)

    def preamble(self, faded=(), fade_gain=0.02, gain=1.0, matrix=None, centre=True, signs=None, gains=None):
        start = len(self.kind)
        signs = signs or [1] * REPETITIONS
        gains = gains or [fade_gain if repetition in faded else gain for repetition in range(REPETITIONS)]
        for n in range(PREAMBLE_LEN):
            repetition = n // SEGMENT_LEN
            repetition_gain = gains[repetition] * signs[repetition]
            self._add(SAMPLE, P_SYMBOLS[n % SEGMENT_LEN], Q_SYMBOLS[n % SEGMENT_LEN], repetition_gain, matrix=matrix)
        if centre:
            self.centres.append(start + (PREAMBLE_LEN - 1) / 2)
        return len(self.kind) - 1

    def idle(self, length, garbage=False):
        for _ in range(length):
            if garbage:
                tuser, tlast = self.rng.integers(0, 2, 2)
                self.raw[len(self.kind)] = (0, int(tuser), int(tlast), int(self.rng.integers(0, 1 << 32)))
            self._add(IDLE)

    def alternate(self, length):
        for n in range(length):
            if n % 2:
                self.idle(1, garbage=True)
            else:
                self.payload(1)

    def render(self, pad=LATENCY + 16):
        self.idle(pad)
        count = len(self.kind)
        n = np.arange(count, dtype=float)

        # carrier frequency ramps at the Doppler rate about the nearest preamble centre
        if self.centres:
            centres = np.array(self.centres)
            nearest = centres[np.abs(n[:, None] - centres[None, :]).argmin(axis=1)]
        else:
            nearest = n
        frequency = self.frequency + self.rate / 2.0 ** 32 * (n - nearest)
        phase = self.phase + np.concatenate(([0.0], np.cumsum(frequency)[:-1]))
        carrier = np.exp(2j * np.pi * phase)

        tx = np.array(self.tx, dtype=complex) * self.amplitude
        received = np.empty_like(tx)
        for index in range(count):
            matrix = self.matrix[index]
            if matrix is None:
                matrix = polarization_matrix(self.rotation + self.rotation_speed * index, self.retardance)
            received[index] = matrix @ tx[index]
        received *= (np.array(self.gain) * carrier)[:, None]
        sigma = np.array(self.sigma)[:, None, None]
        received += sigma * self.rng.standard_normal((count, 2, 2)) @ np.array([1.0, 1j])

        parts = np.stack([received[:, 0].real, received[:, 0].imag, received[:, 1].real, received[:, 1].imag], axis=1)
        quantized = np.clip(np.sign(parts) * np.floor(np.abs(parts) + 0.5), -128, 127).astype(int)
        stimulus = []
        for index in range(count):
            if self.kind[index] == SAMPLE:
                xi, xq, yi, yq = (int(v) & 0xFF for v in quantized[index])
                stimulus.append((1, 0, 0, xi << 24 | xq << 16 | yi << 8 | yq))
            else:
                stimulus.append(self.raw.get(index, (0, 0, 0, 0)))
        return stimulus
