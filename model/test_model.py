import math

import numpy as np
import pytest

import rivulet_model as model


def random_samples(rng, count, radius=2047):
    magnitude = rng.uniform(0, radius, count)
    phase = rng.uniform(0, 2 * math.pi, count)
    return [(int(math.floor(r * math.cos(p))), int(math.floor(r * math.sin(p))))
            for r, p in zip(magnitude, phase)]


def carrier_record(k_true, phase_of_range, amplitude=1500):
    samples = []
    for n in range(model.RECORD):
        angle = 2 * math.pi * k_true * n / 128 + phase_of_range(n)
        samples.append((int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))))
    return samples


def coverage(keep_rule, seg):
    geometry = model.Geometry(seg)
    seen = [0] * model.CHANNELS
    extra = 0
    for s in range(geometry.segments):
        for j in range(geometry.band):
            channel = keep_rule(s, j, seg)
            if channel is None:
                continue
            if 0 <= channel < model.CHANNELS:
                seen[channel] += 1
            else:
                extra += 1
    return seen, extra


def symmetric_keep(s, j, seg):
    geometry = model.Geometry(seg)
    if s > 0 and j < geometry.discard:
        return None
    if j >= geometry.band - geometry.discard:
        return None
    return geometry.advance_channels * s + j


# Transforms

@pytest.mark.parametrize("seg", [64, 128, 256])
def test_fft_matches_numpy(seg):
    rng = np.random.default_rng(seg)
    worst = 0.0
    for _ in range(20):
        x = [(i * 16, q * 16) for i, q in random_samples(rng, seg)]
        spectrum = model.as_complex(model.fft_seg(x, seg))
        reference = np.fft.fft(model.as_complex(x)) / seg
        worst = max(worst, np.max(np.abs(spectrum - reference)))
    assert worst < 4.0


def test_fft128_name_and_order():
    rng = np.random.default_rng(7)
    x = [(i * 16, q * 16) for i, q in random_samples(rng, 128)]
    reference = np.fft.fft(model.as_complex(x)) / 128
    assert np.max(np.abs(model.as_complex(model.fft128(x)) - reference)) < 4.0


def test_pass_output_positions():
    rng = np.random.default_rng(3)
    for size, order in ((16, model.bitrev4), (8, model.bitrev3)):
        x = [(i * 16, q * 16) for i, q in random_samples(rng, size)]
        out = model.fft16(x) if size == 16 else model.fft8(x)
        natural = model.as_complex([out[order(k)] for k in range(size)])
        reference = np.fft.fft(model.as_complex(x)) / size
        assert np.max(np.abs(natural - reference)) < 2.0


def test_trivial_twiddle_passes_through():
    assert model.cmul_fwd(-32768, 32767, 0) == (-32768, 32767)
    assert model.twiddle(0, 5, (123, -456)) == (123, -456)


@pytest.mark.parametrize("band", [16, 32, 64])
def test_inverse_matches_numpy(band):
    rng = np.random.default_rng(band)
    bits = band.bit_length() - 1
    values = [(int(a), int(b)) for a, b in random_samples(rng, band, 20000)]
    stream = [values[model.bitrev(p, bits)] for p in range(band)]
    result = model.as_complex(model.ifft_band(stream))
    reference = np.fft.ifft(model.as_complex(values))
    assert np.max(np.abs(result - reference)) < 3.0


def test_band_select_order():
    X = [(k, -k) for k in range(128)]
    k_c = 120
    selected = model.band_select(X, k_c)
    weights = model.taper(32)
    assert weights[15] == weights[16] and weights[0] < 100
    assert selected[0] == ((120 * weights[16] + 16384) >> 15, (-120 * weights[16] + 16384) >> 15)
    assert selected[16][0] == ((104 * weights[0] + 16384) >> 15)
    assert selected[15][0] == ((7 * weights[31] + 16384) >> 15)
    stream = model.band_stream(X, k_c)
    assert stream[1] == selected[16] and stream[2] == selected[8]


# CORDIC

def test_cordic_against_atan2():
    # two guard bits only, so small vectors lose precision to the truncated shifts
    rng = np.random.default_rng(11)
    for radius, limit in ((256, 80), (1024, 20), (4096, 6), (32767, 5)):
        worst = 0
        for re, im in random_samples(rng, 2000, radius):
            if math.hypot(re, im) < radius / 2:
                continue
            expected = math.atan2(im, re) * 65536 / (2 * math.pi)
            error = (model.cordic(re, im) - expected + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
        assert worst <= limit, radius


def test_cordic_axes():
    for re, im, angle in ((1000, 0, 0), (0, 1000, 0x4000), (-1000, 0, 0x8000), (0, -1000, 0xC000)):
        assert abs((model.cordic(re, im) - angle + 32768) % 65536 - 32768) <= 4


# Channel count and keep rule

@pytest.mark.parametrize("seg,segments", [(64, 85), (128, 43), (256, 21)])
def test_keep_rule_covers_every_channel_once(seg, segments):
    assert model.Geometry(seg).segments == segments
    seen, extra = coverage(model.keep, seg)
    assert extra == 0
    assert seen == [1] * model.CHANNELS


def test_coverage_check_rejects_symmetric_rule():
    # The symmetric discard of the first plan gives 1,036 channels at 128 and misses the end at 256.
    seen, extra = coverage(symmetric_keep, 128)
    assert extra == 12
    seen, extra = coverage(symmetric_keep, 256)
    assert seen != [1] * model.CHANNELS


def test_keep_rule_at_128():
    assert [j for j in range(32) if model.keep(0, j) is not None] == list(range(28))
    assert [j for j in range(32) if model.keep(5, j) is not None] == list(range(4, 28))
    assert [model.keep(42, j) for j in range(32) if model.keep(42, j) is not None] == list(range(1012, 1024))


@pytest.mark.parametrize("seg", [64, 128, 256])
def test_frame_has_1024_channels_and_512_words(seg):
    k_true = 32 * seg // 128
    samples = carrier_record(32, lambda n: 0.002 * n)
    g = model.frame_gauge(samples, k_true, 4, seg)
    assert len(g) == model.CHANNELS and None not in g
    frames = model.run_frames([{"g": g}, {"g": g}])
    assert all(len(words) == model.FRAME_WORDS for words in frames)
    assert frames[0] == [model.PAD_WORD] * model.FRAME_WORDS
    assert frames[1] == [0] * model.FRAME_WORDS


# Strain rate end to end

def test_rate_follows_phase_advance():
    # The phase at range sample n advances by step(n) each pulse, so a gauge of G channels sees
    # the difference of step over 4G samples. Channels near the record ends are left out because
    # the first segment keeps its wrapped leading outputs.
    G = 4
    step = lambda n: 0.6 * math.sin(2 * math.pi * n / 1500)
    unwrapper = model.Unwrapper()
    outputs = []
    for pulse in range(4):
        samples = carrier_record(32, lambda n, p=pulse: p * step(n))
        outputs.append(unwrapper.run_frame(model.frame_gauge(samples, 32, G)))
    words = outputs[-1]
    rates = [model.wrap16(words[c // 2] >> (16 * (c % 2))) for c in range(model.CHANNELS)]
    errors = []
    for c in range(16, 1016):
        expected = (step(4 * c) - step(4 * (c - G))) * 65536 / (2 * math.pi)
        errors.append(abs(rates[c] - expected))
    assert max(errors) < 100
    assert sum(errors) / len(errors) < 30


# Unwrapper and history

def test_unwrap_prime_then_rate():
    out, state = model.unwrap_channel(1000, 0x1234, 0)
    assert out == 0x8000 and model.unpack_state(state) == (1000, 0, 2048, 0)
    out, state = model.unwrap_channel(1300, state, 1)
    assert out == 300 and model.unpack_state(state) == (1300, 300, 2048 + ((300 - 2048) >> 3), 0)


def test_unwrap_outlier_held_three_times():
    state = model.pack_state(0, 100, 64, 0)
    for run in range(3):
        P, R, _, _ = model.unpack_state(state)
        out, state = model.unwrap_channel(P + R + 20000, state, 1)
        assert out == 100 and model.unpack_state(state)[3] == run + 1
    P, R, _, _ = model.unpack_state(state)
    out, state = model.unwrap_channel(P + R + 20000, state, 1)
    assert out == 20100 and model.unpack_state(state)[1:] == (20100, 64 + ((20000 - 64) >> 3), 0)


def test_unwrap_two_pulse_difference():
    state = model.pack_state(0xFF00, 200, 500, 2)
    out, state = model.unwrap_channel(0xFF00 + 2 * 210, state, 2)
    assert out == 210 and model.unpack_state(state) == (0x00A4, 210, 500, 0)


def test_unwrap_wraps_around():
    state = model.pack_state(0x7F00, 0x200, 2048, 0)
    out, _ = model.unwrap_channel((0x7F00 + 0x210) & 0xFFFF, state, 1)
    assert out == 0x210


def test_frame_history_rules():
    assert model.frame_history(1024, 1024, 600, False, 0) == (600, 1024)
    assert model.frame_history(600, 1024, 1024, False, 1) == (0, 1024)
    assert model.frame_history(600, 1024, 1024, False, 2) == (0, 0)
    assert model.frame_history(600, 1024, 1024, True, 0) == (0, 0)


def test_aborted_frame_padding_and_recovery():
    g = [(7 * c) & 0xFFFF for c in range(model.CHANNELS)]
    later = [(v + 50) & 0xFFFF for v in g]
    latest = [(v + 100) & 0xFFFF for v in g]
    frames = model.run_frames([{"g": g}, {"g": later, "count": 301}, {"g": latest}])
    aborted = frames[1]
    assert aborted[149] == (50 << 16) | 50
    assert aborted[150] == (0x8000 << 16) | 50
    assert aborted[151:] == [model.PAD_WORD] * (model.FRAME_WORDS - 151)
    assert frames[2][0] == (50 << 16) | 50
    assert frames[2][200] == (50 << 16) | 50
