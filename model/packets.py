"""Packet generator: HT-LTF1, HT-LTF2 and data symbols at the FFT output of both antennas."""

from dataclasses import dataclass, field

import numpy as np

from model import tables
from model.detector import DATA_POSITIONS, LTF, PILOT_INDICES, PILOT_POSITIONS, SLOPE_UNIT, TONES, SpecifiedTracker

FULL_SCALE = 32767
NOISE_VAR_MAX = 65535

# Signal amplitude per stream and real dimension, so that the rms of |sample|
# is about a quarter of full scale with two streams on a unit-power channel.
NOMINAL_AMPLITUDE = 5800.0

# Low-SNR packets are scaled down so that fft_noise_var still fits in 16 bits.
NOISE_VAR_TARGET = 60000.0

DELAY_TAPS = 16
DELAY_SPREAD_SAMPLES = 2.0
FFT_SIZE = 128


@dataclass
class PacketSpec:
    modulation: int
    data_symbols: int
    snr_db: float = 30.0          # None for a noiseless packet with fft_noise_var 0
    channel: str = "rayleigh"     # rayleigh, rician, zero, rank1, column
    loop: int = 0x3020
    phase_rate: float = None      # rad per symbol; None draws a random one
    slope_rate: float = None      # rad per tone per symbol; None draws a random one
    phase_noise: float = 0.003    # rad rms per symbol, random walk
    truncate: dict = field(default_factory=dict)  # data symbol -> samples sent
    pilot_lead: float = None      # rad per tone by which the pilots' slope leads the tracker's


@dataclass
class Packet:
    spec: PacketSpec
    amplitude: float
    noise_var: int
    channel: np.ndarray           # [tone, antenna, stream], sample units
    ltf1: np.ndarray              # [antenna, tone], integer valued
    ltf2: np.ndarray
    data: list                    # [antenna, tone] per data symbol
    bits: np.ndarray              # [symbol, data tone, stream, bit], unused bits 0
    phases: list                  # (phase, slope) applied per data symbol
    clipped: int = 0


def rayleigh_channel(rng):
    """Tapped delay line with an exponential profile, unit average power per element."""
    profile = np.exp(-np.arange(DELAY_TAPS) / DELAY_SPREAD_SAMPLES)
    profile /= profile.sum()
    taps = (rng.standard_normal((DELAY_TAPS, 2, 2)) + 1j * rng.standard_normal((DELAY_TAPS, 2, 2)))
    taps *= np.sqrt(profile / 2.0)[:, None, None]
    phases = np.exp(-2j * np.pi * np.outer(TONES, np.arange(DELAY_TAPS)) / FFT_SIZE)
    return np.einsum("kl,lab->kab", phases, taps)


def make_channel(kind, rng):
    if kind == "rayleigh":
        return rayleigh_channel(rng)
    if kind == "rician":
        # K = 10 with a diagonal line of sight, which keeps every tone well conditioned
        k_factor = 10.0
        angles = rng.uniform(-np.pi, np.pi, 2)
        los = np.diag(np.exp(1j * angles))
        return (np.sqrt(k_factor / (k_factor + 1.0)) * los[None, :, :]
                + np.sqrt(1.0 / (k_factor + 1.0)) * rayleigh_channel(rng))
    if kind == "zero":
        return np.zeros((len(TONES), 2, 2), dtype=complex)
    if kind == "rank1":
        channel = rayleigh_channel(rng)
        gain = rayleigh_channel(rng)[:, 0, 0]
        channel[:, :, 1] = channel[:, :, 0] * gain[:, None]
        return channel
    if kind == "column":
        channel = rayleigh_channel(rng)
        channel[:, :, 1] = 0.0
        return channel
    raise ValueError(f"unknown channel {kind}")


def random_bits(rng, symbols, modulation):
    count = tables.MODULATIONS[modulation][1]
    bits = np.zeros((symbols, len(DATA_POSITIONS), 2, 6), dtype=int)
    bits[..., :count] = rng.integers(0, 2, (symbols, len(DATA_POSITIONS), 2, count))
    return bits


def to_samples(values, rng, noise_var, noiseless):
    if not noiseless:
        sigma = np.sqrt(noise_var / 2.0)
        values = values + sigma * (rng.standard_normal(values.shape)
                                   + 1j * rng.standard_normal(values.shape))
    real = np.rint(values.real)
    imag = np.rint(values.imag)
    clipped = int(np.sum(np.abs(real) > FULL_SCALE) + np.sum(np.abs(imag) > FULL_SCALE))
    return np.clip(real, -FULL_SCALE, FULL_SCALE) + 1j * np.clip(imag, -FULL_SCALE, FULL_SCALE), clipped


def generate_packet(spec, rng):
    noiseless = spec.snr_db is None
    amplitude = NOMINAL_AMPLITUDE
    if noiseless:
        noise_var = 0
    else:
        snr = 10.0 ** (spec.snr_db / 10.0)
        amplitude = min(amplitude, np.sqrt(snr * NOISE_VAR_TARGET))
        noise_var = int(round(amplitude ** 2 / snr))
        if noise_var > NOISE_VAR_MAX:
            raise ValueError("noise variance does not fit in 16 bits")

    channel = make_channel(spec.channel, rng) * amplitude

    # HT-LTFs, no phase drift
    ltf = []
    clipped = 0
    for column in range(2):
        streams = np.array([tables.P_HTLTF[s][column] * LTF for s in range(2)])
        received = np.einsum("kas,sk->ak", channel, streams)
        # A zero channel also has a zero estimate, so its HT-LTFs carry no noise.
        samples, count = to_samples(received, rng, noise_var, noiseless or spec.channel == "zero")
        ltf.append(samples)
        clipped += count

    # Drift of the common phase and the sampling-offset slope
    phase_rate = spec.phase_rate if spec.phase_rate is not None else rng.uniform(-0.04, 0.04)
    slope_rate = spec.slope_rate if spec.slope_rate is not None else rng.uniform(-1.5e-4, 1.5e-4)
    phase_offset = rng.uniform(-0.2, 0.2)
    walk = 0.0

    # With a pilot lead, the pilots' slope stays a fixed tilt ahead of the
    # slope that the specified tracker predicts, so that the slope measured on
    # every symbol saturates and the slope runs to its limit as fast as it
    # can. The data tones follow the tracker's corrected slope.
    leading = None if spec.pilot_lead is None else SpecifiedTracker(spec.loop)

    bits = random_bits(rng, spec.data_symbols, spec.modulation)
    count = tables.MODULATIONS[spec.modulation][1]
    data, phases = [], []
    for n in range(spec.data_symbols):
        symbols = np.zeros((2, len(TONES)), dtype=complex)
        pilots = tables.pilot_values(n)
        for stream in range(2):
            symbols[stream, PILOT_POSITIONS] = pilots[stream]
            for tone, position in enumerate(DATA_POSITIONS):
                symbols[stream, position] = tables.map_bits(bits[n, tone, stream, :count], spec.modulation)
        walk += spec.phase_noise * rng.standard_normal()
        phase = phase_offset + phase_rate * (n + 1) + walk
        slope = slope_rate * (n + 1)
        tone_slopes = np.full(len(TONES), slope)
        if leading is not None:
            leading.start(n)
            tone_slopes[PILOT_POSITIONS] = leading.outputs()[1] * SLOPE_UNIT + spec.pilot_lead
            leading.update(pilots * np.exp(1j * spec.pilot_lead * PILOT_INDICES))
            slope = leading.outputs()[1] * SLOPE_UNIT
            tone_slopes[DATA_POSITIONS] = slope
        received = np.einsum("kas,sk->ak", channel, symbols) * np.exp(1j * (phase + tone_slopes * TONES))
        samples, clipped_now = to_samples(received, rng, noise_var, noiseless)
        clipped += clipped_now
        data.append(samples)
        phases.append((phase, slope))

    return Packet(spec, amplitude, noise_var, channel, ltf[0], ltf[1], data, bits, phases, clipped)
