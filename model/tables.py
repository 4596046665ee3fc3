"""Constants of the 40 MHz HT receive path, typed in from IEEE 802.11-2020."""

import numpy as np

# Tone plan
DATA_AND_PILOT_TONES = tuple(list(range(-58, -1)) + list(range(2, 59)))
PILOT_TONES = (-53, -25, -11, 11, 25, 53)
DATA_TONES = tuple(k for k in DATA_AND_PILOT_TONES if k not in PILOT_TONES)

# HT-LTF for 40 MHz, tones -58 to 58, clause 19.3.9.4.6
HT_LTF_40 = (
    +1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1, +1, +1, -1,   # -58 .. -43
    -1, +1, +1, -1, +1, -1, +1, +1, +1, +1, +1, +1, -1, -1, +1, +1,   # -42 .. -27
    -1, +1, -1, +1, -1, -1, -1, -1, -1, +1, +1, -1, -1, +1, -1, +1,   # -26 .. -11
    -1, +1, +1, +1, +1, -1, -1, -1, +1, 0, 0, 0, -1, +1, +1, -1,      # -10 .. 5
    +1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1, +1, +1, -1,   # 6 .. 21
    -1, +1, +1, -1, +1, -1, +1, +1, +1, +1, +1, +1, -1, -1, +1, +1,   # 22 .. 37
    -1, +1, -1, +1, -1, -1, -1, -1, -1, +1, +1, -1, -1, +1, -1, +1,   # 38 .. 53
    -1, +1, +1, +1, +1,                                               # 54 .. 58
)


def ltf_value(tone):
    return HT_LTF_40[tone + 58]


# HT-LTF mapping, first two rows and columns of P_HTLTF: row = stream, column = HT-LTF
P_HTLTF = ((+1, -1), (+1, +1))

# Pilot values Psi for two streams at 40 MHz, clause 19.3.11.10. Pilot j of
# data symbol n (j = 0 for tone -53) carries Psi[stream][(n + j) % 6].
PILOT_PSI_2SS_40 = (
    (+1, +1, -1, -1, -1, -1),
    (+1, +1, +1, -1, +1, +1),
)

# Pilot polarity p_0 .. p_126, clause 17.3.5.10. HT-mixed data symbol n uses p_(n+3).
PILOT_POLARITY = (
    +1, +1, +1, +1, -1, -1, -1, +1, -1, -1, -1, -1, +1, +1, -1, +1,
    -1, -1, +1, +1, -1, +1, +1, -1, +1, +1, +1, +1, +1, +1, -1, +1,
    +1, +1, -1, +1, +1, -1, -1, +1, +1, +1, -1, +1, -1, -1, -1, +1,
    -1, +1, -1, -1, +1, -1, -1, +1, +1, +1, +1, +1, -1, -1, +1, +1,
    -1, -1, +1, -1, +1, -1, +1, +1, -1, -1, -1, +1, +1, -1, -1, -1,
    -1, +1, -1, -1, +1, -1, +1, +1, +1, +1, -1, +1, -1, +1, -1, +1,
    -1, -1, -1, -1, -1, +1, -1, +1, +1, -1, +1, -1, +1, +1, +1, -1,
    -1, +1, -1, -1, -1, +1, +1, +1, -1, -1, -1, -1, -1, -1, -1,
)

POLARITY_OFFSET_HT_MIXED = 3


def polarity_from_scrambler():
    """The same sequence from the data scrambler x^7 + x^4 + 1 with all ones seeded."""
    state = [1] * 7
    values = []
    for _ in range(127):
        bit = state[6] ^ state[3]
        state = [bit] + state[:6]
        values.append(+1 if bit == 0 else -1)
    return tuple(values)


def pilot_values(symbol_number):
    """Pilot values of data symbol n as an array [stream, pilot]."""
    polarity = PILOT_POLARITY[(symbol_number + POLARITY_OFFSET_HT_MIXED) % 127]
    values = np.empty((2, len(PILOT_TONES)))
    for stream in range(2):
        for j in range(len(PILOT_TONES)):
            values[stream, j] = polarity * PILOT_PSI_2SS_40[stream][(symbol_number + j) % 6]
    return values


# Gray mapping per axis, clause 17.3.5.8: bits (b0 first) to level
GRAY_AXIS = {
    1: {(0,): -1, (1,): +1},
    2: {(0, 0): -3, (0, 1): -1, (1, 1): +1, (1, 0): +3},
    3: {(0, 0, 0): -7, (0, 0, 1): -5, (0, 1, 1): -3, (0, 1, 0): -1,
        (1, 1, 0): +1, (1, 1, 1): +3, (1, 0, 1): +5, (1, 0, 0): +7},
}

# MOD register code: (name, bits per tone, bits per axis, normalization K_MOD)
MODULATIONS = {
    0: ("BPSK", 1, 1, 1.0),
    1: ("QPSK", 2, 1, 1.0 / np.sqrt(2.0)),
    2: ("16-QAM", 4, 2, 1.0 / np.sqrt(10.0)),
    3: ("64-QAM", 6, 3, 1.0 / np.sqrt(42.0)),
}


def map_bits(bits, modulation):
    """Map b0 .. b(n-1) of one tone to a point of unit average power."""
    _, count, per_axis, scale = MODULATIONS[modulation]
    if modulation == 0:
        return complex(GRAY_AXIS[1][(bits[0],)], 0.0)
    real = GRAY_AXIS[per_axis][tuple(bits[:per_axis])]
    imag = GRAY_AXIS[per_axis][tuple(bits[per_axis:count])]
    return complex(real, imag) * scale


def axis_levels(per_axis):
    """Levels of one axis and the bits that each level carries, in level order."""
    pairs = sorted((level, bits) for bits, level in GRAY_AXIS[per_axis].items())
    levels = np.array([level for level, _ in pairs], dtype=float)
    bits = np.array([b for _, b in pairs], dtype=int)
    return levels, bits
