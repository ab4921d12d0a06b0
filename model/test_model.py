# Reference model checks

import random
import shutil

import numpy as np
import pytest

import gen_cases
import senlis_model as model

WORDS = gen_cases.nco_words(4)
UL_TAPS = model.interpolation_prototype()
DL_TAPS = model.decimation_prototype()


def uniform(seed, count, limit):
    generator = random.Random(seed)
    return np.array([generator.randint(-limit, limit) for _ in range(count)], dtype=np.int64)


def response(taps, rate_hz, frequencies_hz):
    taps = np.asarray(taps, dtype=float)
    turns = np.outer(np.asarray(frequencies_hz) / rate_hz, np.arange(len(taps)))
    return np.abs(np.exp(-2j * np.pi * turns) @ taps)


def float_lms(record, reference, mu, passes):
    weights = np.array([complex(*w) for w in model.FLAT]) * 2.0**16
    for _ in range(passes):
        for k in range(model.EQ_TAPS - 1, model.RECORD):
            window = record[k - np.arange(model.EQ_TAPS)]
            error = reference[k] - np.sum(weights / 2**16 * window) / 2**14
            weights = weights + error * np.conj(window) / 2**mu
    return weights / 2**16


def literal_lms(record, reference, mu, passes):
    # Follow the trainer pseudo-code line by line in Python integers, so the
    # vectorized model is checked against an independent transcription.
    weights = [[w[0] << 16, w[1] << 16] for w in model.FLAT]
    clamps = 0
    for _ in range(passes):
        for k in range(7, 256):
            y = [0, 0]
            for i in range(8):
                tap = [weights[i][0] >> 16, weights[i][1] >> 16]
                y[0] += tap[0] * record[k - i][0] - tap[1] * record[k - i][1]
                y[1] += tap[0] * record[k - i][1] + tap[1] * record[k - i][0]
            e = [reference[k][n] - min(max((y[n] + 8192) >> 14, -32768), 32767) for n in range(2)]
            for i in range(8):
                d = record[k - i]
                step = [(e[0] * d[0] + e[1] * d[1]) >> mu, (e[1] * d[0] - e[0] * d[1]) >> mu]
                for n in range(2):
                    total = weights[i][n] + step[n]
                    weights[i][n] = min(max(total, -2**31), 2**31 - 1)
                    clamps += weights[i][n] != total
    taps = [[min(max((w + 32768) >> 16, -32768), 32767) for w in pair] for pair in weights]
    return taps, clamps


def lms_record(rotation):
    p_i, p_q = gen_cases.pilot()
    d_i, d_q = gen_cases.apply_channel(p_i, p_q)
    index = (rotation + np.arange(model.RECORD)) % model.RECORD
    reference = (index - 1) % model.RECORD
    return d_i[index], d_q[index], p_i[reference], p_q[reference]


# NCO

def test_quarter_wave_table():
    assert len(model.QUARTER_WAVE) == 257
    assert model.QUARTER_WAVE[0] == 0
    assert model.QUARTER_WAVE[128] == 23170
    assert model.QUARTER_WAVE[256] == 32767


def test_nco_worked_values():
    # i = 1, r = 128: 201 + ((402 - 201) * 128 >> 8)
    assert model.nco_sin(384 << 14) == 301
    assert model.nco_sin(0) == 0
    assert model.nco_cos(0) == 32767
    assert model.nco_sin(1 << 30) == 32767
    assert model.nco_cos(1 << 31) == -32767
    assert model.nco_sin(3 << 30) == -32767


def test_nco_symmetry():
    phase = np.arange(0, 1 << 30, 1 << 14, dtype=np.int64)
    assert np.array_equal(model.nco_sin((1 << 31) - phase), model.nco_sin(phase))
    assert np.array_equal(model.nco_sin(-phase), -model.nco_sin(phase))


def test_nco_against_float():
    generator = np.random.default_rng(1)
    phase = np.concatenate([np.arange(0, 1 << 32, 1 << 14), generator.integers(0, 1 << 32, 100000)])
    exact = 32767 * np.sin(2 * np.pi * phase / 2**32)
    error = np.abs(model.nco_sin(phase) - exact)
    print(f"NCO worst error {error.max():.3f} LSB")

    # Allow 0.5 for the table, 1 for the floor of the interpolation, 0.79 for
    # the unused phase bits 13:0 and 0.15 for the chord.
    assert error.max() <= 2.5
    assert np.abs(model.nco_cos(phase) - 32767 * np.cos(2 * np.pi * phase / 2**32)).max() <= 2.5


# Prototype

def test_prototypes_are_symmetric_and_scaled():
    for taps in (UL_TAPS, DL_TAPS, model.interpolation_prototype(1.2e6)):
        assert taps == taps[::-1]
        assert taps[19] == taps[20]
    for p in range(model.PHASES):
        assert abs(sum(UL_TAPS[p::model.PHASES]) - model.UNITY) < 40
    assert abs(sum(DL_TAPS) - model.UNITY) < 10


def test_prototype_response():
    gain = response(DL_TAPS, 15.36e6, [0, 1.6e6]) / sum(DL_TAPS)
    stop = response(DL_TAPS, 15.36e6, np.linspace(2.5e6, 7.68e6, 500)) / sum(DL_TAPS)
    print(f"gain at 1.6 MHz {20 * np.log10(gain[1]):.2f} dB, stopband {20 * np.log10(stop.max()):.1f} dB")
    assert gain[0] == pytest.approx(1.0)
    assert gain[1] > 10 ** (-1.5 / 20)
    assert stop.max() < 10 ** (-40 / 20)


def test_design_rejects_asymmetric_window():
    window = np.kaiser(model.TAPS, 5.0)
    window[3] *= 1.1
    with pytest.raises(ValueError, match="not symmetric"):
        model.design_prototype(1.92e6, 15.36e6, model.UNITY, window)


def test_coefficient_words_reject_wide_tap():
    taps = list(DL_TAPS)
    taps[0] = taps[-1] = 40000
    with pytest.raises(ValueError, match="16 bits"):
        model.coefficient_words(taps)


# Filters

def test_interpolation_against_float():
    x = uniform(2, 300, 8000)
    upsampled = np.zeros(4 * len(x))
    upsampled[::4] = x
    exact = np.convolve(upsampled, np.array(UL_TAPS, dtype=float))[:len(upsampled)] / 2**15
    assert np.abs(model.interpolate(x, UL_TAPS) - exact).max() <= 0.5


def test_decimation_against_float():
    x = uniform(3, 1200, 30000)
    exact = np.convolve(x.astype(float), np.array(DL_TAPS, dtype=float)) / 2**15
    for c in range(4):
        y = model.decimate(x, DL_TAPS, c, 300)
        assert np.abs(y - exact[c::4][:300]).max() <= 0.5


def test_interpolation_saturates():
    x = np.full(30, 32767, dtype=np.int64)
    y = model.interpolate(x, UL_TAPS)
    assert y.max() == 32767
    assert y.min() >= -32768


def test_equalizer_against_float():
    d = uniform(4, 1000, 20000) + 1j * uniform(5, 1000, 20000)
    taps = gen_cases.EQUALIZER
    e_i, e_q = model.equalize(d.real.astype(np.int64), d.imag.astype(np.int64), taps)
    exact = np.convolve(d, np.array([complex(*w) for w in taps]))[:len(d)] / 2**14
    assert np.abs(e_i - exact.real).max() <= 0.5
    assert np.abs(e_q - exact.imag).max() <= 0.5


def test_mix_down_against_float():
    e_i = uniform(6, 5000, 32767)
    e_q = uniform(7, 5000, 32767)
    phase = (np.arange(5000, dtype=np.int64) * WORDS[1]) & model.MASK32
    x_i, x_q = model.mix_down(e_i, e_q, phase)
    exact = (e_i + 1j * e_q) * np.exp(-2j * np.pi * phase / 2**32)

    # Bound each product by the NCO error of 2.5 and the 32767 scale.
    bound = 0.5 + (np.abs(e_i) + np.abs(e_q)) * 3.5 / 2**15
    assert np.all(np.abs(x_i - np.clip(exact.real, -32768, 32767)) <= bound)
    assert np.all(np.abs(x_q - np.clip(exact.imag, -32768, 32767)) <= bound)


def test_uplink_against_float():
    frames = 200
    x_i = np.stack([uniform(10 + c, frames, 4000) for c in range(4)], axis=1)
    x_q = np.stack([uniform(20 + c, frames, 4000) for c in range(4)], axis=1)
    y_i, y_q = model.uplink(x_i, x_q, [model.Apply(0, 0xF, UL_TAPS, WORDS)])

    count = 4 * frames
    exact = np.zeros(count, dtype=complex)
    bound = np.full(count, 0.5)
    for c in range(4):
        upsampled = np.zeros(count, dtype=complex)
        upsampled[::4] = x_i[:, c] + 1j * x_q[:, c]
        carrier = np.convolve(upsampled, np.array(UL_TAPS, dtype=float))[:count] / 2**15
        k = np.arange(count - c)
        exact[c:] += carrier[:count - c] * np.exp(2j * np.pi * ((k * WORDS[c]) % 2**32) / 2**32)
        bound[c:] += 0.71 + (np.abs(carrier.real) + np.abs(carrier.imag))[:count - c] * 3.5 / 2**15

    assert np.all(np.abs(y_i - exact.real) <= bound)
    assert np.all(np.abs(y_q - exact.imag) <= bound)


# Alignment and settings

def test_uplink_impulse_centre():
    frames = 30
    for c in range(4):
        x_i = np.zeros((frames, 4), dtype=np.int64)
        x_i[5, c] = 16384
        y_i, y_q = model.uplink(x_i, np.zeros_like(x_i), [model.Apply(0, 0xF, UL_TAPS, (0,) * 4)])
        centre = 4 * 5 + c
        assert np.array_equal(y_i[centre:centre + 40], y_i[centre:centre + 40][::-1])
        assert y_i[centre + 19] == y_i[centre + 20] == np.abs(y_i).max()
        assert not y_q.any()


def test_downlink_impulse_centre():
    count = 400
    for c in range(4):
        for m in (20, 21):
            for tap in (19, 20):
                d_i = np.zeros(count, dtype=np.int64)
                d_i[4 * m + c - 1 - tap] = 16384
                y_i, y_q, due = model.downlink(d_i, np.zeros(count, dtype=np.int64), [model.Apply(0, 0xF, DL_TAPS, (0,) * 4)], 4)
                mixed = model.round_shift(16384 * 32767, 15)
                assert y_i[m, c] == model.round_shift(DL_TAPS[tap] * mixed, 15)
                assert due.all()


def test_loopback_single_carrier():
    x_i, x_q = gen_cases.band_limited(random.Random(9), 300, 4, cutoff_hz=1.0e6)

    for c in range(4):
        composite = model.uplink(x_i, x_q, [model.Apply(0, 1 << c, UL_TAPS, WORDS)])
        y_i, y_q, _ = model.downlink(*composite, [model.Apply(0, 1 << c, DL_TAPS, WORDS)], 4)
        sent = (x_i[:, c] + 1j * x_q[:, c])[10:290]
        received = (y_i[:, c] + 1j * y_q[:, c])[20:300]

        # The loop delays by 40 composite samples and turns by c + 1 phase steps.
        turn = np.exp(-2j * np.pi * (c + 1) * WORDS[c] / 2**32)
        noise = received - sent * turn
        snr = 10 * np.log10(np.mean(np.abs(sent) ** 2) / np.mean(np.abs(noise) ** 2))
        print(f"carrier {c} loopback SNR {snr:.1f} dB")
        assert snr > 50


def test_disabled_carrier_adds_nothing():
    x_i = np.stack([uniform(30 + c, 50, 4000) for c in range(4)], axis=1)
    x_q = np.stack([uniform(40 + c, 50, 4000) for c in range(4)], axis=1)
    muted_i = x_i.copy()
    muted_q = x_q.copy()
    muted_i[:, 2] = 0
    muted_q[:, 2] = 0
    partial = model.uplink(x_i, x_q, [model.Apply(0, 0xB, UL_TAPS, WORDS)])
    reference = model.uplink(muted_i, muted_q, [model.Apply(0, 0xF, UL_TAPS, WORDS)])
    assert np.array_equal(partial[0], reference[0])
    assert np.array_equal(partial[1], reference[1])


def test_phase_restart_on_new_word():
    setting = model.Apply(0, 1, UL_TAPS, (WORDS[0],))
    changed = model.Apply(3, 1, UL_TAPS, (WORDS[1],))
    same = model.Apply(5, 1, DL_TAPS, (WORDS[1],))
    schedule = [setting, changed, same]
    phases = model.phase_sequence(schedule, model.active_index(schedule, 8), 0, 32, 4)
    assert phases[11] == 11 * WORDS[0] & model.MASK32
    assert phases[12] == 0
    assert phases[31] == 19 * WORDS[1] & model.MASK32


def test_page_switch_uplink():
    x_i = np.stack([uniform(50 + c, 80, 8000) for c in range(4)], axis=1)
    x_q = np.stack([uniform(60 + c, 80, 8000) for c in range(4)], axis=1)
    narrow = model.interpolation_prototype(1.2e6)
    a = model.uplink(x_i, x_q, [model.Apply(0, 1, UL_TAPS, WORDS)])
    b = model.uplink(x_i, x_q, [model.Apply(0, 1, narrow, WORDS)])
    switched = model.uplink(x_i, x_q, [model.Apply(0, 1, UL_TAPS, WORDS), model.Apply(37, 1, narrow, WORDS)])
    for part in range(2):
        assert np.array_equal(switched[part], np.concatenate([a[part][:148], b[part][148:]]))


def test_page_switch_downlink():
    d_i = uniform(70, 1600, 20000)
    d_q = uniform(71, 1600, 20000)
    narrow = model.decimation_prototype(1.2e6)
    a = model.downlink(d_i, d_q, [model.Apply(0, 0xF, DL_TAPS, WORDS)], 4)
    b = model.downlink(d_i, d_q, [model.Apply(0, 0xF, narrow, WORDS)], 4)
    switched = model.downlink(d_i, d_q, [model.Apply(0, 0xF, DL_TAPS, WORDS), model.Apply(41, 0xF, narrow, WORDS)], 4)
    for part in range(2):
        assert np.array_equal(switched[part], np.concatenate([a[part][:164], b[part][164:]]))


# LMS trainer

def test_lms_against_float():
    record_i, record_q, reference_i, reference_q = lms_record(77)
    taps_i, taps_q = model.train(record_i, record_q, reference_i, reference_q, gen_cases.LMS_MU, gen_cases.LMS_PASSES)
    exact = float_lms(record_i + 1j * record_q, reference_i + 1j * reference_q, gen_cases.LMS_MU, gen_cases.LMS_PASSES)
    difference = np.abs(taps_i + 1j * taps_q - exact).max()
    print(f"LMS against float recursion: {difference:.1f} LSB")
    assert difference < 4


def test_lms_matches_literal_recursion_in_saturation():
    record_i = uniform(80, model.RECORD, 32767)
    record_q = uniform(81, model.RECORD, 32767)
    reference_i = uniform(82, model.RECORD, 32767)
    reference_q = uniform(83, model.RECORD, 32767)
    taps_i, taps_q = model.train(record_i, record_q, reference_i, reference_q, 0, 2)
    record = list(zip(record_i.tolist(), record_q.tolist()))
    reference = list(zip(reference_i.tolist(), reference_q.tolist()))
    taps, clamps = literal_lms(record, reference, 0, 2)
    print(f"LMS weights clamped {clamps} times")
    assert clamps > 0
    assert [list(pair) for pair in zip(taps_i.tolist(), taps_q.tolist())] == taps


def test_lms_converges_to_least_squares():
    for rotation in (0, 130, 255):
        record_i, record_q, reference_i, reference_q = lms_record(rotation)
        record = record_i + 1j * record_q
        lags = np.arange(model.EQ_TAPS)
        matrix = np.array([record[k - lags] for k in range(model.EQ_TAPS - 1, model.RECORD)])
        target = (reference_i + 1j * reference_q)[model.EQ_TAPS - 1:]
        optimum = np.linalg.lstsq(matrix, target, rcond=None)[0] * 2**14
        flat = np.array([complex(*w) for w in model.FLAT])
        start = np.abs(flat - optimum).max()

        distances = []
        for passes in (gen_cases.LMS_PASSES, 16):
            taps_i, taps_q = model.train(record_i, record_q, reference_i, reference_q, gen_cases.LMS_MU, passes)
            distances.append(np.abs(taps_i + 1j * taps_q - optimum).max())
        print(f"rotation {rotation}: distance {start:.0f} from flat, {distances[0]:.1f} and {distances[1]:.1f} LSB trained")
        assert distances[0] < 0.1 * start
        assert distances[1] < 3


# Vector files

def test_vector_files_are_well_formed():
    total = 0
    for params_path in sorted(gen_cases.CASES.glob("c*/*/params.hex")):
        folder = params_path.parent
        lines = {p.name: p.read_text().splitlines() for p in folder.glob("*.hex")}
        for name, text in lines.items():
            assert text[0] == gen_cases.HEADER, name
            width = 11 if name == "config.hex" else 8
            assert all(len(w) == width and int(w, 16) >= 0 for w in text[1:]), name
            total += sum(len(line) + 1 for line in text)

        params = [int(w, 16) for w in lines["params.hex"][1:]]
        assert params[8] == int(folder.parent.name[1:])
        assert lines["config.hex"][-1] == "fff00000000"
        for name in ("dl_out.hex", "dl_out_a.hex", "dl_out_b.hex"):
            if name in lines:
                assert len(lines[name]) - 1 == params[2]
        if "ul_out.hex" in lines:
            assert len(lines["ul_out.hex"]) - 1 == 4 * params[0]
        print(f"{folder.parent.name}/{folder.name}: {len(lines)} files")

    assert total > 0
    assert total < 3 * 2**20


def test_saturation_case_clips():
    text = (gen_cases.CASES / "c4" / "saturation" / "ul_out.hex").read_text().splitlines()[1:]
    words = [model.split_word(int(w, 16)) for w in text]
    assert any(abs(i) == 32767 or i == -32768 for i, _ in words)


def test_committed_vectors_match(capsys):
    assert gen_cases.main(["--check"]) == 0
    assert "check passed" in capsys.readouterr().out


def test_check_fails_on_edited_copy(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(gen_cases.CASES, copy)
    target = copy / "c3" / "workload" / "ul_out.hex"
    lines = target.read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 1:08x}"
    target.write_text("\n".join(lines) + "\n")
    assert gen_cases.main(["--check", "--cases", str(copy)]) == 1
