"""Reference detector: floating point with the specified pilot tracker, and a fixed-point view of the stored words."""

from dataclasses import dataclass, field

import numpy as np

from model import tables

TONES = np.array(tables.DATA_AND_PILOT_TONES)
PILOT_POSITIONS = np.array([tables.DATA_AND_PILOT_TONES.index(k) for k in tables.PILOT_TONES])
DATA_POSITIONS = np.array([tables.DATA_AND_PILOT_TONES.index(k) for k in tables.DATA_TONES])
PILOT_INDICES = np.array(tables.PILOT_TONES, dtype=float)
LTF = np.array([tables.ltf_value(k) for k in tables.DATA_AND_PILOT_TONES], dtype=float)

DEFAULT_LOOP = 0x3020
LLR_LIMIT = 15

# Memory word formats
Q1_FRACTION_BITS = 14
OUTPUT_FRACTION_BITS = 12
OUTPUT_MAX = 8.0 - 2.0 ** -OUTPUT_FRACTION_BITS
MANTISSA_MIN = 2048
MANTISSA_MAX = 4095
EXPONENT_MAX = 15

# Largest values of the exponent-mantissa formats
RECIPROCAL_MAX = MANTISSA_MAX * 2.0 ** -16
SINR_MAX = MANTISSA_MAX * 2.0 ** (EXPONENT_MAX - 16)

# Binary angles: cpe in 2^-16 turn, slope in 2^-24 turn per tone
CPE_UNIT = 2.0 * np.pi / 2 ** 16
SLOPE_UNIT = 2.0 * np.pi / 2 ** 24
SLOPE_MAX = (2 ** 22 - 1) * SLOPE_UNIT


def loop_shifts(loop):
    return {
        "phase_p": loop & 0xF,
        "phase_i": (loop >> 4) & 0xF,
        "slope_p": (loop >> 8) & 0xF,
        "slope_i": (loop >> 12) & 0xF,
    }


def noise_sigma2(noise_var):
    """fft_noise_var is the complex noise power per sample, floored at one LSB."""
    return max(float(noise_var), 1.0)


# Fixed-point rounding and saturation

def round_half_away(value):
    value = np.asarray(value, dtype=float)
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def saturate(value, bits):
    limit = 2 ** (bits - 1)
    return np.clip(value, -limit, limit - 1)


def quantize_complex(value, fraction_bits, bits=16):
    scale = 2.0 ** fraction_bits
    real = saturate(round_half_away(np.real(value) * scale), bits)
    imag = saturate(round_half_away(np.imag(value) * scale), bits)
    return (real + 1j * imag) / scale


def encode_reciprocal(value):
    """Coefficient per sample unit to (e, m) with value = m * 2^-(e + 16)."""
    if not np.isfinite(value) or value >= RECIPROCAL_MAX:
        return 0, MANTISSA_MAX
    if value <= 0.0:
        return 0, 0
    exponent = -5 - int(np.floor(np.log2(value)))
    exponent = max(exponent, 0)
    if exponent > EXPONENT_MAX:
        return 0, 0
    mantissa = int(round_half_away(value * 2.0 ** (exponent + 16)))
    if mantissa > MANTISSA_MAX:
        if exponent == 0:
            return 0, MANTISSA_MAX
        exponent -= 1
        mantissa = int(round_half_away(value * 2.0 ** (exponent + 16)))
    return exponent, mantissa


def decode_reciprocal(exponent, mantissa):
    return mantissa * 2.0 ** -(exponent + 16)


def encode_sinr(value):
    """SINR to (e, m) with value = m * 2^(e - 16); below 2^-5 it is zero."""
    if value >= SINR_MAX:
        return EXPONENT_MAX, MANTISSA_MAX
    if value < 2.0 ** -5:
        return 0, 0
    exponent = int(np.floor(np.log2(value))) + 5
    mantissa = int(round_half_away(value * 2.0 ** (16 - exponent)))
    if mantissa > MANTISSA_MAX:
        if exponent == EXPONENT_MAX:
            return EXPONENT_MAX, MANTISSA_MAX
        exponent += 1
        mantissa = int(round_half_away(value * 2.0 ** (16 - exponent)))
    return exponent, mantissa


def decode_sinr(exponent, mantissa):
    return mantissa * 2.0 ** (exponent - 16)


def wrap_angle(angle):
    return (np.asarray(angle) + np.pi) % (2.0 * np.pi) - np.pi


# Channel estimation and factorization

def estimate_channel(ltf1, ltf2):
    """H[tone, antenna, stream] from the two HT-LTFs, each [antenna, tone]."""
    ltf1 = np.asarray(ltf1, dtype=complex)
    ltf2 = np.asarray(ltf2, dtype=complex)
    channel = np.empty((len(TONES), 2, 2), dtype=complex)
    channel[:, :, 0] = (LTF * (ltf1 - ltf2) / 2.0).T
    channel[:, :, 1] = (LTF * (ltf1 + ltf2) / 2.0).T
    return channel


@dataclass
class Factor:
    q1: np.ndarray          # [tone, antenna, stream]
    r11: np.ndarray
    r12: np.ndarray
    r22: np.ndarray
    sinr: np.ndarray        # [tone, stream]
    beta2_r12: np.ndarray
    reciprocal: np.ndarray  # [tone, stream], 1/(beta r), saturated
    sigma2: float
    words: dict = field(default_factory=dict)


def factorize(channel, sigma2, fixed=False):
    """MMSE QR of [H; sigma I] by Gram-Schmidt, with unbiased coefficients and SINR."""
    sigma = np.sqrt(sigma2)
    h1 = channel[:, :, 0]
    h2 = channel[:, :, 1]

    r11 = np.sqrt(np.sum(np.abs(h1) ** 2, axis=1) + sigma2)
    q1_col1 = h1 / r11[:, None]
    r12 = np.sum(np.conj(q1_col1) * h2, axis=1)
    v_top = h2 - r12[:, None] * q1_col1
    v_sigma1 = -r12 * sigma / r11
    r22 = np.sqrt(np.sum(np.abs(v_top) ** 2, axis=1) + np.abs(v_sigma1) ** 2 + sigma2)
    q1_col2 = v_top / r22[:, None]

    sinr2 = r22 ** 2 / sigma2 - 1.0
    sinr1 = 1.0 / (sigma2 * (1.0 / r11 ** 2 + np.abs(r12) ** 2 / (r11 ** 2 * r22 ** 2))) - 1.0
    sinr = np.maximum(np.stack([sinr1, sinr2], axis=1), 0.0)
    beta = sinr / (1.0 + sinr)
    sinr = np.minimum(sinr, SINR_MAX)

    with np.errstate(divide="ignore"):
        reciprocal = np.stack([1.0 / (beta[:, 0] * r11), 1.0 / (beta[:, 1] * r22)], axis=1)
    reciprocal = np.minimum(reciprocal, RECIPROCAL_MAX)
    beta2_r12 = beta[:, 1] * r12
    q1 = np.stack([q1_col1, q1_col2], axis=2)

    factor = Factor(q1, r11, r12, r22, sinr, beta2_r12, reciprocal, sigma2)
    if fixed:
        quantize_factor(factor)
    return factor


def quantize_factor(factor):
    """Replace the stored values by what the Q, R and SINR memory words hold."""
    factor.q1 = quantize_complex(factor.q1, Q1_FRACTION_BITS)
    factor.beta2_r12 = quantize_complex(factor.beta2_r12, 0)
    codes = np.zeros(factor.reciprocal.shape + (2,), dtype=int)
    for tone in range(factor.reciprocal.shape[0]):
        for stream in range(2):
            e, m = encode_reciprocal(factor.reciprocal[tone, stream])
            factor.reciprocal[tone, stream] = decode_reciprocal(e, m)
            codes[tone, stream] = (e, m)
            e, m = encode_sinr(factor.sinr[tone, stream])
            factor.sinr[tone, stream] = decode_sinr(e, m)
    factor.words["reciprocal_codes"] = codes


# Equalizer

def saturate_output(x):
    """The equalizer output saturates at the range of Q3.12, in the reference as well."""
    return np.clip(x.real, -OUTPUT_MAX, OUTPUT_MAX) + 1j * np.clip(x.imag, -OUTPUT_MAX, OUTPUT_MAX)


def equalize(samples, factor, positions, fixed=False):
    """Unbiased x[stream, tone] for rotated samples [antenna, tone] at the given tone positions."""
    q1 = factor.q1[positions]
    z1 = np.sum(np.conj(q1[:, :, 0]) * samples.T, axis=1)
    z2 = np.sum(np.conj(q1[:, :, 1]) * samples.T, axis=1)
    if fixed:
        z1 = quantize_complex(z1, 0, bits=20)
        z2 = quantize_complex(z2, 0, bits=20)
    x2 = saturate_output(z2 * factor.reciprocal[positions, 1])
    if fixed:
        x2 = quantize_complex(x2, OUTPUT_FRACTION_BITS)
    cancel = factor.beta2_r12[positions] * x2
    if fixed:
        cancel = quantize_complex(cancel, 0, bits=20)
    x1 = saturate_output((z1 - cancel) * factor.reciprocal[positions, 0])
    if fixed:
        x1 = quantize_complex(x1, OUTPUT_FRACTION_BITS)
    return np.stack([x1, x2])


# Pilot tracking

TRACKERS = ("specified", "float", "sinr")

# Tracker state widths; the phase outputs drop the lowest 8 bits
CPE_BITS = 24
SLOPE_BITS = 31
SLOPE_RATE_BITS = 20
RESIDUAL_SLOPE_BITS = 24
OUTPUT_SHIFT = 8
ANGLE_BITS = 16
SYMBOL_MODULO = 2048

# Slope fit weights by tone magnitude, and the shift from T to 2^-32 turn per tone
FIT_WEIGHT = {53: 5, 25: 2, 11: 1}
FIT_WEIGHTS = np.array([int(np.sign(k)) * FIT_WEIGHT[abs(k)] for k in tables.PILOT_TONES])
FIT_SHIFT = 7

# Arctangent: atan(2^-i) in 2^-16 turn and the width of y after iteration i
ARCTAN_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20)
ARCTAN_Y_BITS = (19, 19, 18, 17, 16, 15, 14, 13, 12, 11)
ARCTAN_HOLD_X = 5
QUARTER_TURN = 2 ** 14

# Pilot patterns with a bit set for -1, and the scrambler state that gives p_3
PATTERN_START = tuple(sum(1 << j for j, value in enumerate(row) if value < 0)
                      for row in tables.PILOT_PSI_2SS_40)
SCRAMBLER_START = 0b1111000


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def limit_signed(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def vector_angle(x, y):
    """Angle of (x, y) in 2^-16 turn, step for step as the tracker's vectoring CORDIC."""
    # one guard bit
    x, y = 2 * x, 2 * y

    # quarter-turn pre-rotation
    angle = 0
    if x < 0:
        x, y, angle = (y, -x, QUARTER_TURN) if y >= 0 else (-y, x, -QUARTER_TURN)

    for step, (constant, y_bits) in enumerate(zip(ARCTAN_STEPS, ARCTAN_Y_BITS)):
        turn = 1 if y >= 0 else -1
        grown_x = x + turn * (y >> step)
        y = wrap_signed(y - turn * (x >> step), y_bits)
        angle = wrap_signed(angle + turn * constant, ANGLE_BITS)
        if step < ARCTAN_HOLD_X:
            x = grown_x
    return angle


class SpecifiedTracker:
    """The pilot tracker of the specification in its own integer formats."""

    def __init__(self, loop=DEFAULT_LOOP):
        self.shifts = loop_shifts(loop)
        self.symbol = None
        self.cpe = 0
        self.frequency = 0
        self.slope = 0
        self.slope_rate = 0
        self.patterns = PATTERN_START
        self.scrambler = SCRAMBLER_START

        # A packet's first data symbol clears the flag ahead of its own steps,
        # so each packet's tracker starts with it clear.
        self.slope_flag = 0

    def polarity(self):
        return ((self.scrambler >> 6) ^ (self.scrambler >> 3)) & 1

    def start(self, symbol_number):
        number = symbol_number % SYMBOL_MODULO
        gap = number if self.symbol is None else (number - self.symbol) % SYMBOL_MODULO
        self.symbol = number
        for _ in range(gap):
            self.cpe = (self.cpe + self.frequency) % 2 ** CPE_BITS
            self.add_slope(self.slope_rate)
            self.patterns = tuple((pattern >> 1) | ((pattern & 1) << 5) for pattern in self.patterns)
            self.scrambler = ((self.scrambler << 1) | self.polarity()) & 0x7F

    def add_slope(self, operand):
        """Slope update that saturates, and sets the slope flag when it does."""
        total = self.slope + operand
        if total != limit_signed(total, SLOPE_BITS):
            self.slope_flag = 1
        self.slope = limit_signed(total, SLOPE_BITS)

    def pilot_values(self):
        """Pilot values [stream, pilot] of the current symbol."""
        polarity = self.polarity()
        return np.array([[1 - 2 * (((pattern >> j) & 1) ^ polarity) for j in range(len(tables.PILOT_TONES))]
                         for pattern in self.patterns])

    def outputs(self):
        """phase_cpe and phase_slope, truncated from the state."""
        return self.cpe >> OUTPUT_SHIFT, self.slope >> OUTPUT_SHIFT

    def angles(self, positions):
        cpe, slope = self.outputs()
        # bits [23:8] of k * slope: whole turns drop out
        products = ((TONES[positions] * slope) >> 8) % 2 ** ANGLE_BITS
        codes = (cpe + products) % 2 ** ANGLE_BITS
        return codes * CPE_UNIT

    def measure(self, pilots):
        """Residual phase (2^-16 turn) and slope (2^-32 turn per tone) of the equalized pilots [stream, pilot]."""
        codes = quantize_complex(pilots, OUTPUT_FRACTION_BITS) * 2 ** OUTPUT_FRACTION_BITS
        stripped = (self.pilot_values() * codes).sum(axis=0)
        common = stripped.sum()
        weighted = int(np.sum(FIT_WEIGHTS * stripped.imag))
        phase_error = vector_angle(int(common.real) >> 3, int(common.imag) >> 3)
        slope_error = limit_signed(weighted << FIT_SHIFT, RESIDUAL_SLOPE_BITS)
        return phase_error, slope_error

    def update(self, pilots):
        phase_error, slope_error = self.measure(pilots)
        s = self.shifts
        phase_term = phase_error << OUTPUT_SHIFT
        self.cpe = (self.cpe + (phase_term >> s["phase_p"])) % 2 ** CPE_BITS
        self.add_slope(slope_error >> s["slope_p"])
        self.frequency = (self.frequency + (phase_term >> s["phase_i"])) % 2 ** CPE_BITS
        self.slope_rate = limit_signed(self.slope_rate + (slope_error >> s["slope_i"]), SLOPE_RATE_BITS)


class FloatTracker:
    """Floating-point tracker with a least-squares slope over the pilot phases."""

    def __init__(self, loop=DEFAULT_LOOP, weights=None):
        self.shifts = loop_shifts(loop)
        self.weights = weights
        self.symbol = None
        self.phase = 0.0
        self.phase_rate = 0.0
        self.slope = 0.0
        self.slope_rate = 0.0

    def start(self, symbol_number):
        if self.symbol is not None:
            gap = symbol_number - self.symbol
            self.phase = float(wrap_angle(self.phase + gap * self.phase_rate))
            self.slope = float(np.clip(self.slope + gap * self.slope_rate, -SLOPE_MAX, SLOPE_MAX))
        self.symbol = symbol_number

    def angles(self, positions):
        return self.phase + TONES[positions] * self.slope

    def update(self, pilots):
        phase_error, slope_error = measure_pilots(pilots, self.symbol, self.weights)
        s = self.shifts
        self.phase = float(wrap_angle(self.phase + phase_error * 2.0 ** -s["phase_p"]))
        self.slope = float(np.clip(self.slope + slope_error * 2.0 ** -s["slope_p"], -SLOPE_MAX, SLOPE_MAX))
        self.phase_rate += phase_error * 2.0 ** -s["phase_i"]
        self.slope_rate += slope_error * 2.0 ** -s["slope_i"]


def make_tracker(kind, loop, factor):
    if kind == "specified":
        return SpecifiedTracker(loop)
    if kind == "float":
        return FloatTracker(loop)
    if kind == "sinr":
        return FloatTracker(loop, factor.sinr[PILOT_POSITIONS].T)
    raise ValueError(f"unknown tracker {kind}")


def measure_pilots(pilots, symbol_number, weights=None):
    """Residual common phase and slope from equalized pilots [stream, pilot].

    With weights [stream, pilot], each stripped pilot is scaled by its weight and
    the slope fit is weighted by the pilot's total weight.
    """
    stripped = pilots * tables.pilot_values(symbol_number)
    if weights is None:
        fit_weights = np.ones(len(PILOT_INDICES))
    else:
        stripped = stripped * weights
        fit_weights = weights.sum(axis=0)
    combined = stripped.sum(axis=0)
    total = combined.sum()
    phase_error = float(np.angle(total)) if total != 0 else 0.0
    per_pilot = np.array([np.angle(c) if c != 0 else 0.0 for c in combined])
    deviation = wrap_angle(per_pilot - phase_error)
    normal = np.sum(fit_weights * PILOT_INDICES ** 2)
    slope_error = float(np.sum(fit_weights * PILOT_INDICES * deviation) / normal) if normal > 0 else 0.0
    return phase_error, slope_error


def rotate(samples, angles, positions, fixed=False):
    """Turn the samples [antenna, tone] at the given positions by -theta_k."""
    rotated = samples[:, positions] * np.exp(-1j * angles)
    if fixed:
        rotated = quantize_complex(rotated, 0)
    return rotated


# Demapper

def bit_llrs(x, sinr, modulation):
    """Max-log LLRs [bit] of one stream's unbiased estimate, positive for 1."""
    _, count, per_axis, scale = tables.MODULATIONS[modulation]
    levels, level_bits = tables.axis_levels(per_axis)
    points = levels * scale
    axes = [x.real] if modulation == 0 else [x.real, x.imag]
    llrs = []
    for value in axes:
        distance = (value - points) ** 2
        for bit in range(per_axis):
            d0 = distance[level_bits[:, bit] == 0].min()
            d1 = distance[level_bits[:, bit] == 1].min()
            llrs.append(sinr * (d0 - d1))
    return np.array(llrs[:count])


def llr_codes(llrs):
    return saturate(round_half_away(2.0 * np.asarray(llrs)), 6).clip(-LLR_LIMIT, LLR_LIMIT).astype(int)


def pack_word(codes):
    """codes[stream][bit] to the 60-bit llr_data word; unused bits stay zero."""
    word = 0
    for stream in range(2):
        for bit, code in enumerate(codes[stream]):
            word |= (int(code) & 0x1F) << (30 * stream + 5 * bit)
    return word


# Packet

@dataclass
class Result:
    factor: Factor
    symbol_numbers: list
    llr: np.ndarray        # [symbol, data tone, stream, bit], unrounded, unused bits 0
    codes: np.ndarray      # [symbol, data tone, stream, bit]
    words: list            # [symbol][data tone]
    angles: np.ndarray     # [symbol, data tone], theta_k applied to the data tones
    equalized: np.ndarray  # [symbol, stream, data tone]
    slope_flags: list = field(default_factory=list)  # [symbol], the tracker's slope flag after its update


def detect_packet(ltf1, ltf2, data, noise_var, modulation, loop=DEFAULT_LOOP,
                  symbol_numbers=None, fixed=False, tracker="specified"):
    """Detect one packet: data is a list of [antenna, tone] sample arrays."""
    if symbol_numbers is None:
        symbol_numbers = list(range(len(data)))
    if fixed:
        channel = quantize_complex(estimate_channel(ltf1, ltf2), 0)
    else:
        channel = estimate_channel(ltf1, ltf2)
    factor = factorize(channel, noise_sigma2(noise_var), fixed)
    tracking = make_tracker(tracker, loop, factor)

    count = len(data)
    llr = np.zeros((count, len(DATA_POSITIONS), 2, 6))
    codes = np.zeros((count, len(DATA_POSITIONS), 2, 6), dtype=int)
    angles = np.zeros((count, len(DATA_POSITIONS)))
    equalized = np.zeros((count, 2, len(DATA_POSITIONS)), dtype=complex)
    words = []
    slope_flags = []
    bits = tables.MODULATIONS[modulation][1]

    for index, (samples, number) in enumerate(zip(data, symbol_numbers)):
        samples = np.asarray(samples, dtype=complex)
        tracking.start(number)
        pilots = equalize(rotate(samples, tracking.angles(PILOT_POSITIONS), PILOT_POSITIONS, fixed),
                          factor, PILOT_POSITIONS, fixed)
        tracking.update(pilots)
        slope_flags.append(getattr(tracking, "slope_flag", 0))
        angles[index] = tracking.angles(DATA_POSITIONS)

        x = equalize(rotate(samples, angles[index], DATA_POSITIONS, fixed), factor, DATA_POSITIONS, fixed)
        equalized[index] = x
        symbol_words = []
        for tone in range(len(DATA_POSITIONS)):
            position = DATA_POSITIONS[tone]
            for stream in range(2):
                values = bit_llrs(x[stream, tone], factor.sinr[position, stream], modulation)
                llr[index, tone, stream, :bits] = values
                codes[index, tone, stream, :bits] = llr_codes(values)
            symbol_words.append(pack_word(codes[index, tone]))
        words.append(symbol_words)

    return Result(factor, list(symbol_numbers), llr, codes, words, angles, equalized, slope_flags)
