"""Writes the case files of ill-conditioned channels at high SNR for the testbench."""

import argparse
import sys
from pathlib import Path

import numpy as np

from model import tables
from model.cases import SYMBOL_SPACING, expected_word, packet_line, stimulus_word
from model.detector import DATA_POSITIONS, LTF, PILOT_POSITIONS, TONES, detect_packet
from model.packets import Packet, PacketSpec, generate_packet, random_bits, to_samples

GENERATOR_COMMAND = "python3 -m model.cases_conditioning --out tests/conditioning"
NAME = "conditioning"
SEED = 3501

# Frobenius norm of every tone's H, in sample units
CHANNEL_NORM = 4000.0

# (modulation, data symbols, SNR in dB, condition of the data tones or None
# for a random multipath channel)
PACKETS = [
    (3, 3, 39.0, 40.0), (3, 3, 39.0, 40.0), (3, 3, 39.0, 40.0),
    (3, 3, 39.0, 70.0), (3, 3, 42.0, 40.0),
    (3, 3, 39.0, 20.0), (3, 3, 39.0, 20.0),
    (3, 3, 35.0, 30.0), (3, 3, 35.0, 30.0),
    (1, 3, 39.0, 40.0), (1, 3, 39.0, 40.0),
    (3, 3, 39.0, None), (3, 3, 39.0, None),
]


def random_unitary(rng):
    gaussian = rng.standard_normal((2, 2)) + 1j * rng.standard_normal((2, 2))
    q, r = np.linalg.qr(gaussian)
    return q * (np.diag(r) / np.abs(np.diag(r)))


def conditioned_channel(condition, rng):
    """H = U diag(s1, s2) V^H on the data tones and a scaled unitary on the pilot tones."""
    s2 = CHANNEL_NORM / np.sqrt(1.0 + condition ** 2)
    singular = np.diag([condition * s2, s2])
    channel = np.empty((len(TONES), 2, 2), dtype=complex)
    for position in range(len(TONES)):
        if position in PILOT_POSITIONS:
            channel[position] = random_unitary(rng) * CHANNEL_NORM / np.sqrt(2.0)
        else:
            channel[position] = random_unitary(rng) @ singular @ random_unitary(rng).conj().T
    return channel


def conditioned_packet(spec, condition, rng):
    """One packet on a conditioned channel with clean pilot tones.

    The noise variance puts the given SNR per receive antenna, |H|^2 / 2
    over the noise, so 39 dB is 1,007.
    """
    noise_var = int(round(CHANNEL_NORM ** 2 / 2.0 / 10.0 ** (spec.snr_db / 10.0)))
    channel = conditioned_channel(condition, rng)
    clean = np.zeros(len(TONES), dtype=bool)
    clean[PILOT_POSITIONS] = True

    def receive(values):
        noisy, clipped = to_samples(values, rng, noise_var, False)
        return np.where(clean[None, :], np.rint(values.real) + 1j * np.rint(values.imag), noisy), clipped

    # HT-LTFs
    ltf = []
    clipped = 0
    for column in range(2):
        streams = np.array([tables.P_HTLTF[s][column] * LTF for s in range(2)])
        samples, count = receive(np.einsum("kas,sk->ak", channel, streams))
        ltf.append(samples)
        clipped += count

    # data symbols with the usual drift of phase and slope
    phase_rate = rng.uniform(-0.04, 0.04)
    slope_rate = rng.uniform(-1.5e-4, 1.5e-4)
    phase_offset = rng.uniform(-0.2, 0.2)
    walk = 0.0
    bits = random_bits(rng, spec.data_symbols, spec.modulation)
    count = tables.MODULATIONS[spec.modulation][1]
    data, phases = [], []
    for n in range(spec.data_symbols):
        symbols = np.zeros((2, len(TONES)), dtype=complex)
        for stream in range(2):
            symbols[stream, PILOT_POSITIONS] = tables.pilot_values(n)[stream]
            for tone, position in enumerate(DATA_POSITIONS):
                symbols[stream, position] = tables.map_bits(bits[n, tone, stream, :count], spec.modulation)
        walk += spec.phase_noise * rng.standard_normal()
        phase = phase_offset + phase_rate * (n + 1) + walk
        slope = slope_rate * (n + 1)
        received = np.einsum("kas,sk->ak", channel, symbols) * np.exp(1j * (phase + slope * TONES))
        samples, clipped_now = receive(received)
        clipped += clipped_now
        data.append(samples)
        phases.append((phase, slope))

    return Packet(spec, CHANNEL_NORM, noise_var, channel, ltf[0], ltf[1], data, bits, phases, clipped)


def build():
    rng = np.random.default_rng(SEED)
    header = [f"// mdet case {NAME}: ill-conditioned data tones (H = U diag(s1, s2) V^H, |H| {CHANNEL_NORM:.0f})"
              " with clean pilot tones, and random multipath channels, at 35 to 42 dB",
              f"// generator: {GENERATOR_COMMAND}",
              f"// seed {SEED}",
              f"// packets {len(PACKETS)}",
              f"// symbol_spacing_fft_cycles {SYMBOL_SPACING}"]
    stimulus, expected = [], []

    for index, (modulation, symbols, snr_db, condition) in enumerate(PACKETS):
        if condition is None:
            spec = PacketSpec(modulation, symbols, snr_db, "rayleigh")
            packet = generate_packet(spec, rng)
        else:
            spec = PacketSpec(modulation, symbols, snr_db, f"condition{condition:.0f}")
            packet = conditioned_packet(spec, condition, rng)
        if packet.clipped:
            raise RuntimeError(f"{NAME} packet {index}: {packet.clipped} samples clipped")
        header.append(packet_line(index, spec, packet))

        for kind, number, samples in ([(1, 0, packet.ltf1), (2, 0, packet.ltf2)]
                                      + [(3, n, s) for n, s in enumerate(packet.data)]):
            for position in range(len(TONES)):
                stimulus.append(stimulus_word(index, number, kind, modulation, int(TONES[position]), spec.loop,
                                              packet.noise_var, samples[0, position], samples[1, position]))

        result = detect_packet(packet.ltf1, packet.ltf2, packet.data, packet.noise_var, modulation, spec.loop)
        for number in range(symbols):
            for tone in range(len(DATA_POSITIONS)):
                last = int(tone == len(DATA_POSITIONS) - 1)
                expected.append(expected_word(index, number, int(TONES[DATA_POSITIONS[tone]]), last, modulation,
                                              packet.bits[number, tone], result.words[number][tone]))

    stim_text = "\n".join(header + [f"// samples {len(stimulus)}"] + [f"{w:032x}" for w in stimulus]) + "\n"
    llr_text = "\n".join(header + [f"// words {len(expected)}"] + [f"{w:028x}" for w in expected]) + "\n"
    return stim_text, llr_text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/conditioning", help="folder for the case files")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    out = Path(args.out)
    stale = []
    for suffix, text in zip((".stim", ".llr"), build()):
        path = out / (NAME + suffix)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        print("case files differ from the generator:\n  " + "\n  ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
