"""Bit-exact reference model of the Rivulet-DAS processing chain."""

import math

import numpy as np

RECORD = 4096
CHANNELS = 1024
FRAME_WORDS = CHANNELS // 2
NO_ESTIMATE = 0x8000
PAD_WORD = 0x80008000


# Integer arithmetic

def sat16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap_bits(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev2(value):
    return bitrev(value, 2)


def bitrev3(value):
    return bitrev(value, 3)


def bitrev4(value):
    return bitrev(value, 4)


def bitrev5(value):
    return bitrev(value, 5)


def to_word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def from_word(word):
    return wrap16(word), wrap16(word >> 16)


# Segment geometry

class Geometry:
    """Sizes that follow from the segment length."""

    def __init__(self, seg=128):
        if seg not in (64, 128, 256):
            raise ValueError("segment length must be 64, 128 or 256")
        self.seg = seg
        self.advance = 3 * seg // 4
        self.band = seg // 4
        self.advance_channels = 3 * seg // 16
        self.discard = seg // 32
        self.segments = -(-(RECORD - seg) // self.advance) + 1
        if seg == 64:
            self.rows, self.columns = 8, 8
        elif seg == 128:
            self.rows, self.columns = 16, 8
        else:
            self.rows, self.columns = 16, 16


# Twiddles

def _round_half_up(value):
    return math.floor(value + 0.5)


def twiddle_table(size):
    return [(_round_half_up(16384 * math.cos(2 * math.pi * e / size)),
             _round_half_up(16384 * math.sin(2 * math.pi * e / size)))
            for e in range(size)]


_TABLES = {}


def _table(size):
    if size not in _TABLES:
        _TABLES[size] = twiddle_table(size)
    return _TABLES[size]


def twiddle_fwd(e, size=128):
    return _table(size)[e % size]


def twiddle_inv(m, size=32):
    return _table(size)[m % size]


def cmul_fwd(a, b, e, size=128):
    c, s = twiddle_fwd(e, size)
    re = sat16((a * c + b * s + 8192) >> 14)
    im = sat16((b * c - a * s + 8192) >> 14)
    return re, im


def cmul_inv(a, b, m, size=32):
    c, s = twiddle_inv(m, size)
    re = sat16((a * c - b * s + 8192) >> 14)
    im = sat16((a * s + b * c + 8192) >> 14)
    return re, im


# Butterfly primitives

def _half_sum(a, b):
    return (a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1


def _half_diff(a, b):
    return (a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1


def _minus_j(v):
    return v[1], -v[0]


def _butterfly(values, top, bottom, rotate=False):
    a = values[top]
    b = _minus_j(values[bottom]) if rotate else values[bottom]
    values[top] = _half_sum(a, b)
    values[bottom] = _half_diff(a, b)


def _mul_w(v, e):
    return cmul_fwd(v[0], v[1], e, 128)


# First and second FFT passes

def fft16(col):
    """16-point radix-2^2 DIF pass; position q holds bin bitrev4(q), scaled by 1/16."""
    v = [tuple(x) for x in col]

    for n in range(8):
        _butterfly(v, n, n + 8)

    for h in (0, 8):
        for n in range(4):
            _butterfly(v, h + n, h + n + 4, rotate=(h == 8))

    for r in range(4):
        for n1 in range(4):
            v[n1 + 4 * r] = _mul_w(v[n1 + 4 * r], 8 * n1 * bitrev2(r))

    for r in range(4):
        for n in range(2):
            _butterfly(v, 4 * r + n, 4 * r + n + 2)

    for r in range(4):
        _butterfly(v, 4 * r, 4 * r + 1)
        _butterfly(v, 4 * r + 2, 4 * r + 3, rotate=True)

    return v


def fft8(col):
    """8-point radix-2 DIF pass; position q holds bin bitrev3(q), scaled by 1/8."""
    p = [tuple(x) for x in col]

    for n in range(4):
        _butterfly(p, n, n + 4)

    for n in range(4):
        p[n + 4] = _mul_w(p[n + 4], 16 * n)

    for h in (0, 4):
        for n in range(2):
            _butterfly(p, h + n, h + n + 2)

    for h in (0, 4):
        _butterfly(p, h, h + 1)
        _butterfly(p, h + 2, h + 3, rotate=True)

    return p


def _pass(col):
    if len(col) == 16:
        return fft16(col)
    if len(col) == 8:
        return fft8(col)
    raise ValueError("pass length must be 8 or 16")


def twiddle(n2, k1, v, seg=128):
    """Inter-pass twiddle: v times W_seg^(n2*k1)."""
    return cmul_fwd(v[0], v[1], n2 * k1, seg)


def fft_seg(x, seg=128):
    """SEG-point FFT of SEG complex inputs as rows x columns passes; X[k] natural order, scaled by 1/SEG."""
    geometry = Geometry(seg)
    rows, columns = geometry.rows, geometry.columns
    row_bits = rows.bit_length() - 1
    column_bits = columns.bit_length() - 1

    # first pass per column n2, twiddle by bin k1
    middle = [[None] * columns for _ in range(rows)]
    for n2 in range(columns):
        out = _pass([x[columns * n1 + n2] for n1 in range(rows)])
        for q in range(rows):
            k1 = bitrev(q, row_bits)
            middle[k1][n2] = twiddle(n2, k1, out[q], seg)

    # second pass per bin k1
    spectrum = [None] * seg
    for k1 in range(rows):
        out = _pass(middle[k1])
        for q in range(columns):
            k2 = bitrev(q, column_bits)
            spectrum[k1 + rows * k2] = out[q]
    return spectrum


def fft128(x):
    return fft_seg(x, 128)


def segment_input(samples, s, seg=128):
    """Chain words of segment s: record samples extended by x16, zero past the record."""
    geometry = Geometry(seg)
    result = []
    for n in range(seg):
        index = geometry.advance * s + n
        if index < len(samples) and index < RECORD:
            i, q = samples[index]
            result.append((int(i) * 16, int(q) * 16))
        else:
            result.append((0, 0))
    return result


def segment_spectrum(samples, s, seg=128):
    return fft_seg(segment_input(samples, s, seg), seg)


# Band select

def taper(band=32):
    return [_round_half_up(32767 * math.sin(math.pi * (t + 0.5) / band) ** 2) for t in range(band)]


_TAPERS = {}


def _taper(band):
    if band not in _TAPERS:
        _TAPERS[band] = taper(band)
    return _TAPERS[band]


def band_select(X, k_c, band=None):
    """Tapered band around k_c in inverse-FFT input order Y'[i]."""
    size = len(X)
    band = band or size // 4
    half = band // 2
    weights = _taper(band)
    zone = {}
    for m in range(-half, half):
        re, im = X[(k_c + m) % size]
        w = weights[m + half]
        zone[m] = ((re * w + 16384) >> 15, (im * w + 16384) >> 15)
    return [zone[i] if i < half else zone[i - band] for i in range(band)]


def band_stream(X, k_c, band=None):
    """Band in beat order: beat p carries Y'[bitrev(p)]."""
    selected = band_select(X, k_c, band)
    bits = len(selected).bit_length() - 1
    return [selected[bitrev(p, bits)] for p in range(len(selected))]


# Inverse FFT

def ifft_band(stream):
    """Radix-2 DIT inverse FFT on bit-reversed input; y[p] natural order, scaled by 1/N."""
    size = len(stream)
    v = [tuple(x) for x in stream]
    span = 1
    while span < size:
        for group in range(0, size, 2 * span):
            for r in range(span):
                a = v[group + r]
                b = v[group + r + span]
                t = cmul_inv(b[0], b[1], r * (size // 2) // span, size)
                v[group + r] = _half_sum(a, t)
                v[group + r + span] = _half_diff(a, t)
        span *= 2
    return v


def ifft32(stream):
    if len(stream) != 32:
        raise ValueError("ifft32 takes 32 beats")
    return ifft_band(stream)


# CORDIC

CORDIC_ANGLES = [_round_half_up(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


def cordic(re, im):
    """Vectoring CORDIC angle, 0x4000 = +90 degrees, as an unsigned 16-bit value."""
    re = wrap16(re)
    im = wrap16(im)
    if re < 0:
        x, y, z = -re * 4, -im * 4, 0x8000
    else:
        x, y, z = re * 4, im * 4, 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = wrap_bits(x, 20)
        y = wrap_bits(y, 20)
        z &= 0xFFFF
    return z


# Keep rule and gauge

def keep(s, j, seg=128):
    """Channel kept from output j of segment s, or None when discarded."""
    geometry = Geometry(seg)
    if not 0 <= s < geometry.segments or not 0 <= j < geometry.band:
        return None
    channel = geometry.advance_channels * s + j
    if s > 0 and j < geometry.discard:
        return None
    if s < geometry.segments - 1 and j >= geometry.band - geometry.discard:
        return None
    if channel >= CHANNELS:
        return None
    return channel


def gauge(angles, G):
    """Gauge phase g[c] = wrap16(a[c] - a[c-G]), with a = 0 before channel 0."""
    if not 1 <= G <= 16:
        raise ValueError("gauge length must be 1..16")
    result = []
    for c, angle in enumerate(angles):
        previous = angles[c - G] if c >= G else 0
        result.append((angle - previous) & 0xFFFF)
    return result


def segment_angles(samples, s, k_c, seg=128):
    spectrum = segment_spectrum(samples, s, seg)
    baseband = ifft_band(band_stream(spectrum, k_c))
    return [cordic(re, im) for re, im in baseband]


def frame_angles(samples, k_c, seg=128):
    geometry = Geometry(seg)
    angles = [None] * CHANNELS
    for s in range(geometry.segments):
        for j, angle in enumerate(segment_angles(samples, s, k_c, seg)):
            channel = keep(s, j, seg)
            if channel is not None:
                angles[channel] = angle
    return angles


def frame_gauge(samples, k_c, G, seg=128):
    return gauge(frame_angles(samples, k_c, seg), G)


# Unwrapper

def pack_state(P, R, D, run):
    return (P & 0xFFFF) | ((R & 0xFFFF) << 16) | ((D & 0xFFFF) << 32) | ((run & 0xF) << 48)


def unpack_state(word):
    return word & 0xFFFF, wrap16(word >> 16), (word >> 32) & 0xFFFF, (word >> 48) & 0xF


def channel_age(c, H1, H2):
    if c < H1:
        return 1
    if c < H2:
        return 2
    return 0


def unwrap_channel(g, state, age):
    """One channel update; returns (16-bit output, new 64-bit state word)."""
    g &= 0xFFFF
    P, R, D, run = unpack_state(state)

    if age == 0:
        return NO_ESTIMATE, pack_state(g, 0, 2048, 0)

    if age == 1:
        e = wrap16(g - P - R)
        rate = max(-32767, min(32767, R + e))
        magnitude = abs(e)
        if magnitude > 4 * D and run < 3:
            return R & 0xFFFF, pack_state(g, R, D, run + 1)
        deviation = max(D + ((magnitude - D) >> 3), 64)
        return rate & 0xFFFF, pack_state(g, rate, deviation, 0)

    e2 = wrap16(g - P - 2 * R)
    rate = max(-32767, min(32767, (2 * R + e2) >> 1))
    return rate & 0xFFFF, pack_state(g, rate, D, 0)


def frame_history(H1, H2, K, prime, missed):
    if prime:
        return 0, 0
    if missed == 0:
        return K, H1
    if missed == 1:
        return 0, K
    return 0, 0


def frame_words(rates, count=CHANNELS):
    """Output words of a frame; channels at or beyond count read 0x8000."""
    padded = [rates[c] if c < count else NO_ESTIMATE for c in range(CHANNELS)]
    return [(padded[2 * w + 1] << 16) | padded[2 * w] for w in range(FRAME_WORDS)]


class Unwrapper:
    """Channel state memory and frame history; power-on state H1 = H2 = K = 0."""

    def __init__(self, memory=None):
        self.memory = list(memory) if memory is not None else [0] * CHANNELS
        self.H1 = 0
        self.H2 = 0
        self.K = 0

    def run_frame(self, g, count=CHANNELS, prime=False, missed=0):
        self.H1, self.H2 = frame_history(self.H1, self.H2, self.K, prime, missed)
        self.K = 0
        rates = []
        for c in range(count):
            age = channel_age(c, self.H1, self.H2)
            out, self.memory[c] = unwrap_channel(g[c], self.memory[c], age)
            rates.append(out)
            self.K = c + 1
        return frame_words(rates, count)


def run_frames(frames, unwrapper=None):
    """Run whole frames; each frame is a dict with g and optional count, prime, missed.

    Returns the 512 output words of every frame. A frame's g can also be given as
    samples plus k_c and G, which are then run through the chain.
    """
    unwrapper = unwrapper or Unwrapper()
    result = []
    for frame in frames:
        g = frame.get("g")
        if g is None:
            g = frame_gauge(frame["samples"], frame["k_c"], frame["G"], frame.get("seg", 128))
        result.append(unwrapper.run_frame(g, frame.get("count", CHANNELS),
                                          frame.get("prime", False), frame.get("missed", 0)))
    return result


# numpy views

def as_complex(values):
    return np.array([complex(re, im) for re, im in values])
