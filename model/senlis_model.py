# Senlis-IFMUX reference model

import math
from dataclasses import dataclass

import numpy as np

TAPS = 40
PHASES = 4
EQ_TAPS = 8
BLOCK = 16
RECORD = 256
MASK32 = 0xFFFFFFFF
UNITY = 32768
FLAT = ((0, 0), (16384, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0))

QUARTER_WAVE = [math.floor(32767 * math.sin(math.pi * i / 512) + 0.5) for i in range(257)]

# Pad the table with a copy of T[256]. Index 256 only occurs with r = 0, so the
# pad keeps the interpolation formula valid there without a special case.
_TABLE = np.array(QUARTER_WAVE + [QUARTER_WAVE[256]], dtype=np.int64)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


def sat32(value):
    return np.clip(value, -(1 << 31), (1 << 31) - 1)


# NCO

def nco_sin(phase):
    phase = np.asarray(phase, dtype=np.int64) & MASK32
    quadrant = phase >> 30
    angle = (phase >> 14) & 0xFFFF
    angle = np.where(quadrant & 1, 65536 - angle, angle)
    index = angle >> 8
    fraction = angle & 255
    low = _TABLE[index]
    magnitude = low + (((_TABLE[index + 1] - low) * fraction) >> 8)
    return np.where(quadrant >= 2, -magnitude, magnitude)


def nco_cos(phase):
    return nco_sin(np.asarray(phase, dtype=np.int64) + (1 << 30))


def frequency_word(offset_hz, rate_hz):
    return round(offset_hz / rate_hz * 2**32) & MASK32


# Prototype design

def check_prototype(taps):
    if len(taps) != TAPS:
        raise ValueError(f"prototype has {len(taps)} taps, expected {TAPS}")
    if any(not -32768 <= h <= 32767 for h in taps):
        raise ValueError("prototype tap outside 16 bits")
    for n in range(TAPS // 2):
        if taps[n] != taps[TAPS - 1 - n]:
            raise ValueError(f"prototype not symmetric at taps {n} and {TAPS - 1 - n}")


def design_prototype(cutoff_hz, rate_hz, total, window=None):
    if window is None:
        window = np.kaiser(TAPS, 5.0)
    offset = np.arange(TAPS) - (TAPS - 1) / 2
    cutoff = cutoff_hz / rate_hz
    shape = 2 * cutoff * np.sinc(2 * cutoff * offset) * np.asarray(window, dtype=float)
    scaled = shape / shape.sum() * total
    taps = [int(math.floor(v + 0.5)) for v in scaled]
    check_prototype(taps)
    return tuple(taps)


def interpolation_prototype(cutoff_hz=1.92e6):
    return design_prototype(cutoff_hz, 15.36e6, PHASES * UNITY)


def decimation_prototype(cutoff_hz=1.92e6):
    return design_prototype(cutoff_hz, 15.36e6, UNITY)


# Applied settings

@dataclass(frozen=True)
class Apply:
    start: int
    enable: int
    taps: tuple
    words: tuple
    equalizer: tuple = FLAT

    def enabled(self, carrier):
        return bool(self.enable >> carrier & 1)


def _schedule(applies, carriers):
    ordered = sorted(applies, key=lambda a: a.start)
    # Run the time before the first apply in the reset state, with every carrier disabled.
    if not ordered or ordered[0].start > 0:
        reset = Apply(0, 0, (0,) * TAPS, (0,) * carriers)
        ordered.insert(0, reset)
    return ordered


def active_index(schedule, units):
    starts = np.array([a.start for a in schedule])
    return np.searchsorted(starts, np.arange(units), side="right") - 1


def phase_sequence(schedule, active, carrier, count, span):
    phases = np.zeros(count, dtype=np.int64)
    phase = 0
    word = 0
    enabled = False

    for k in range(count):
        if k % span == 0:
            setting = schedule[active[k // span]]
            restart = setting.words[carrier] != word or (setting.enabled(carrier) and not enabled)
            if restart:
                phase = 0
            word = setting.words[carrier]
            enabled = setting.enabled(carrier)
        phases[k] = phase
        phase = (phase + word) & MASK32

    return phases


def _by_setting(schedule, selector, compute):
    result = None
    for index in np.unique(selector):
        full = compute(schedule[index])
        if result is None:
            result = np.zeros_like(full)
        chosen = selector == index
        result[chosen] = full[chosen]
    return result


# Uplink

def interpolate(x, taps):
    count = PHASES * len(x)
    upsampled = np.zeros(count, dtype=np.int64)
    upsampled[::PHASES] = x
    total = np.convolve(upsampled, np.asarray(taps, dtype=np.int64))[:count]
    return sat16(round_shift(total, 15))


def uplink(samples_i, samples_q, applies):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    frames, carriers = samples_i.shape
    count = PHASES * frames
    schedule = _schedule(applies, carriers)
    per_frame = active_index(schedule, frames)
    per_sample = np.repeat(per_frame, PHASES)
    total_i = np.zeros(count, dtype=np.int64)
    total_q = np.zeros(count, dtype=np.int64)

    for c in range(carriers):

        # gate beats by enable
        enabled = np.array([schedule[a].enabled(c) for a in per_frame], dtype=bool)
        x_i = np.where(enabled, samples_i[:, c], 0)
        x_q = np.where(enabled, samples_q[:, c], 0)

        # interpolate with the page of each frame
        y_i = _by_setting(schedule, per_sample, lambda s: interpolate(x_i, s.taps))
        y_q = _by_setting(schedule, per_sample, lambda s: interpolate(x_q, s.taps))

        # mix up
        phase = phase_sequence(schedule, per_frame, c, count, PHASES)
        cos = nco_cos(phase)
        sin = nco_sin(phase)
        live = np.repeat(enabled, PHASES)
        mixed_i = np.where(live, y_i * cos - y_q * sin, 0)
        mixed_q = np.where(live, y_i * sin + y_q * cos, 0)

        # add at the carrier offset
        total_i[c:] += mixed_i[:count - c]
        total_q[c:] += mixed_q[:count - c]

    return sat16(round_shift(total_i, 15)), sat16(round_shift(total_q, 15))


# Downlink

def equalize(d_i, d_q, taps):
    count = len(d_i)
    w_i = np.array([w[0] for w in taps], dtype=np.int64)
    w_q = np.array([w[1] for w in taps], dtype=np.int64)
    d_i = np.asarray(d_i, dtype=np.int64)
    d_q = np.asarray(d_q, dtype=np.int64)
    e_i = np.convolve(d_i, w_i)[:count] - np.convolve(d_q, w_q)[:count]
    e_q = np.convolve(d_q, w_i)[:count] + np.convolve(d_i, w_q)[:count]
    return sat16(round_shift(e_i, 14)), sat16(round_shift(e_q, 14))


def mix_down(e_i, e_q, phase):
    cos = nco_cos(phase)
    sin = nco_sin(phase)
    x_i = sat16(round_shift(e_i * cos + e_q * sin, 15))
    x_q = sat16(round_shift(e_q * cos - e_i * sin, 15))
    return x_i, x_q


def decimate(x, taps, carrier, outputs):
    total = np.convolve(np.asarray(x, dtype=np.int64), np.asarray(taps, dtype=np.int64))
    picked = total[carrier::PHASES][:outputs]
    return sat16(round_shift(picked, 15))


def downlink(d_i, d_q, applies, carriers):
    d_i = np.asarray(d_i, dtype=np.int64)
    d_q = np.asarray(d_q, dtype=np.int64)
    count = len(d_i)
    outputs = count // PHASES
    blocks = -(-count // BLOCK)
    schedule = _schedule(applies, carriers)
    per_block = active_index(schedule, blocks)
    per_sample = np.repeat(per_block, BLOCK)[:count]
    per_output = np.repeat(per_block, BLOCK // PHASES)[:outputs]

    # equalize with the taps of each block
    e_i = _by_setting(schedule, per_sample, lambda s: equalize(d_i, d_q, s.equalizer)[0])
    e_q = _by_setting(schedule, per_sample, lambda s: equalize(d_i, d_q, s.equalizer)[1])

    y_i = np.zeros((outputs, carriers), dtype=np.int64)
    y_q = np.zeros((outputs, carriers), dtype=np.int64)
    due = np.zeros((outputs, carriers), dtype=bool)

    for c in range(carriers):

        # mix down
        phase = phase_sequence(schedule, per_block, c, count, BLOCK)
        live = np.array([schedule[a].enabled(c) for a in per_sample], dtype=bool)
        x_i, x_q = mix_down(e_i, e_q, phase)
        x_i = np.where(live, x_i, 0)
        x_q = np.where(live, x_q, 0)

        # decimate on the carrier phase
        y_i[:, c] = _by_setting(schedule, per_output, lambda s: decimate(x_i, s.taps, c, outputs))
        y_q[:, c] = _by_setting(schedule, per_output, lambda s: decimate(x_q, s.taps, c, outputs))
        due[:, c] = [schedule[a].enabled(c) for a in per_output]

    return y_i, y_q, due


def due_order(y_i, y_q, due):
    stream = []
    for m in range(y_i.shape[0]):
        for c in range(y_i.shape[1]):
            if due[m, c]:
                stream.append((int(y_i[m, c]), int(y_q[m, c])))
    return stream


# LMS trainer

def train(record_i, record_q, reference_i, reference_q, mu, passes, start=FLAT):
    record_i = np.asarray(record_i, dtype=np.int64)
    record_q = np.asarray(record_q, dtype=np.int64)
    reference_i = np.asarray(reference_i, dtype=np.int64)
    reference_q = np.asarray(reference_q, dtype=np.int64)
    batch = record_i.shape[:-1]
    weight_i = np.broadcast_to(np.array([w[0] for w in start], dtype=np.int64) << 16, batch + (EQ_TAPS,)).copy()
    weight_q = np.broadcast_to(np.array([w[1] for w in start], dtype=np.int64) << 16, batch + (EQ_TAPS,)).copy()
    lags = np.arange(EQ_TAPS)

    for _ in range(passes):
        for k in range(EQ_TAPS - 1, RECORD):
            d_i = record_i[..., k - lags]
            d_q = record_q[..., k - lags]

            # filter with the current taps
            tap_i = weight_i >> 16
            tap_q = weight_q >> 16
            y_i = np.sum(tap_i * d_i - tap_q * d_q, axis=-1)
            y_q = np.sum(tap_i * d_q + tap_q * d_i, axis=-1)

            # form the error
            error_i = (reference_i[..., k] - sat16(round_shift(y_i, 14)))[..., None]
            error_q = (reference_q[..., k] - sat16(round_shift(y_q, 14)))[..., None]

            # step every tap
            weight_i = sat32(weight_i + ((error_i * d_i + error_q * d_q) >> mu))
            weight_q = sat32(weight_q + ((error_q * d_i - error_i * d_q) >> mu))

    return sat16(round_shift(weight_i, 16)), sat16(round_shift(weight_q, 16))


# Register words

def sample_word(i, q):
    return (int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF)


def split_word(word):
    i = word >> 16 & 0xFFFF
    q = word & 0xFFFF
    return i - (i >> 15 << 16), q - (q >> 15 << 16)


def coefficient_words(taps):
    check_prototype(taps)
    return [sample_word(taps[2 * w], taps[2 * w + 1]) for w in range(TAPS // 2)]
