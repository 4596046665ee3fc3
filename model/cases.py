"""Writes the testbench's case files: FFT input stream and expected LLR words."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import tables
from model.detector import DATA_POSITIONS, TONES, detect_packet
from model.packets import PacketSpec, generate_packet

GENERATOR_COMMAND = "python3 -m model.cases --out tests/cases"
SYMBOL_SPACING = 288

# samples of a short-GI symbol at 40 MHz, and the FFT length
SHORT_GI_SAMPLES = 144
FFT_SIZE = 128


@dataclass
class Case:
    name: str
    title: str
    seed: int
    packets: list
    drift: bool = False   # header states each packet's FFT window drift per data symbol
    slope_flag: bool = False   # header states the data symbol whose update first sets the slope flag


def sampling_offset(ppm):
    """Slope rate of a sampling-clock offset, in rad per tone per short-GI symbol."""
    return 2.0 * np.pi * ppm * 1e-6 * SHORT_GI_SAMPLES / FFT_SIZE


# Pilot lead of the slope-flag cases: 1.2 rad at tone 53, where the weighted
# pilot sum measures 1.5 times the slope fit's limit
SLOPE_LEAD = 1.2 / 53


def virus(name, seed, packets, symbols):
    return Case(name, f"back-to-back short-GI 64-QAM packets of {symbols} data symbols, random channels",
                seed, [PacketSpec(3, symbols, 30.0, "rayleigh") for _ in range(packets)])


CASES = [
    virus("virus", 1001, 4, 3),
    virus("virus_len1", 1002, 8, 1),
    virus("virus_len8", 1003, 3, 8),
    Case("modulations", "one packet per modulation at 35 dB on well-conditioned channels", 1101,
         [PacketSpec(m, 4, 35.0, "rician") for m in range(4)]),
    Case("low_sinr_16qam", "16-QAM at 10 dB, where the bias of the MMSE estimate would flip bits", 1201,
         [PacketSpec(2, 6, 10.0, "rician"), PacketSpec(2, 6, 10.0, "rayleigh")]),
    Case("low_sinr_64qam", "64-QAM at 16 dB, where the bias of the MMSE estimate would flip bits", 1202,
         [PacketSpec(3, 6, 16.0, "rician"), PacketSpec(3, 6, 16.0, "rayleigh")]),
    Case("noise_zero", "fft_noise_var 0 on noiseless samples", 1301,
         [PacketSpec(3, 3, None, "rician"), PacketSpec(1, 2, None, "rayleigh")]),
    Case("channel_zero", "H = 0, first with all-zero samples, then zero HT-LTFs and data symbols of noise alone", 1302,
         [PacketSpec(3, 2, None, "zero"), PacketSpec(2, 2, 20.0, "zero")]),
    Case("channel_rank1", "rank-1 channels: parallel columns, then a zero second column", 1303,
         [PacketSpec(2, 3, 30.0, "rank1"), PacketSpec(2, 3, 30.0, "column")]),
    Case("loop_gains", "non-default LOOP settings with fast phase and slope drift", 1401,
         [PacketSpec(2, 6, 30.0, "rician", loop=0x0000, phase_rate=0.08, slope_rate=3e-4),
          PacketSpec(2, 6, 30.0, "rician", loop=0x4141, phase_rate=-0.08, slope_rate=-3e-4),
          PacketSpec(2, 6, 30.0, "rician", loop=0x2312)]),
    Case("slope_ramp", "sampling-offset ramp of 40 ppm over 32 64-QAM symbols, slope gains 1/32 and 1/64", 1402,
         [PacketSpec(3, 32, 35.0, "rician", loop=0x6520, slope_rate=2.8e-4)]),
    Case("drop_data", "data symbol 2 ends early after 40 samples and is dropped", 1501,
         [PacketSpec(3, 6, 30.0, "rician", truncate={2: 40})]),
    Case("long", "one long 64-QAM packet for backpressure", 1601,
         [PacketSpec(3, 48, 30.0, "rician")]),
    Case("slope_100ppm", "sampling offset of 100 ppm over 60 short-GI 64-QAM symbols, 0.86 samples of drift", 1403,
         [PacketSpec(3, 60, 30.0, "rician", slope_rate=sampling_offset(100))], drift=True),
    Case("slope_flag", "pilots ahead of the tracker's slope at the largest loop gains, 130 64-QAM symbols:"
         " the slope saturates at its top limit in data symbol 120", 1405,
         [PacketSpec(3, 130, 30.0, "rician", loop=0x0000, phase_rate=0.02, pilot_lead=SLOPE_LEAD)],
         slope_flag=True),
    Case("slope_flag_next", "a short packet that does not saturate, then the pilots' lead reversed over 124 symbols:"
         " the slope saturates at its bottom limit in data symbol 120", 1406,
         [PacketSpec(3, 6, 30.0, "rician"),
          PacketSpec(3, 124, 30.0, "rician", loop=0x0000, phase_rate=-0.02, pilot_lead=-SLOPE_LEAD)],
         slope_flag=True),
]

# Written only when named with --case. The packet is 5.484 ms long, far
# beyond the testbench's case reader, and its symbol fields hold the data
# symbol number modulo 256.
LONG_CASES = [
    Case("slope_long", "sampling offset of 60 ppm over 1,512 short-GI 64-QAM symbols, 13.1 samples of drift", 1404,
         [PacketSpec(3, 1512, 30.0, "rician", slope_rate=sampling_offset(60))], drift=True),
]


def stimulus_word(packet, symbol, kind, modulation, tone, loop, noise_var, sample0, sample1):
    def iq(sample):
        return ((int(sample.real) & 0xFFFF) << 16) | (int(sample.imag) & 0xFFFF)
    return (packet << 120 | (symbol & 0xFF) << 112 | kind << 108 | modulation << 104 | (tone & 0xFF) << 96
            | loop << 80 | noise_var << 64 | iq(sample0) << 32 | iq(sample1))


def expected_word(packet, symbol, tone, last, modulation, bits, llr_word):
    def pack(stream_bits):
        return sum(int(b) << i for i, b in enumerate(stream_bits))
    return (packet << 104 | (symbol & 0xFF) << 96 | (tone & 0xFF) << 88 | last << 84 | modulation << 80
            | pack(bits[1]) << 72 | pack(bits[0]) << 64 | llr_word)


def packet_line(index, spec, packet):
    snr = "none" if spec.snr_db is None else f"{spec.snr_db:.1f}"
    return (f"// packet {index} mod {spec.modulation} loop {spec.loop:04x} noise_var {packet.noise_var}"
            f" data_symbols {spec.data_symbols} channel {spec.channel} snr_db {snr}")


def drift_per_symbol(packet):
    """FFT window drift in samples from one data symbol to the next."""
    return packet.phases[0][1] * FFT_SIZE / (2.0 * np.pi)


def build(case):
    rng = np.random.default_rng(case.seed)
    header = [f"// mdet case {case.name}: {case.title}",
              f"// generator: {GENERATOR_COMMAND}" + (f" --case {case.name}" if case in LONG_CASES else ""),
              f"// seed {case.seed}",
              f"// packets {len(case.packets)}",
              f"// symbol_spacing_fft_cycles {SYMBOL_SPACING}"]
    stimulus, expected = [], []

    for index, spec in enumerate(case.packets):
        packet = generate_packet(spec, rng)
        if packet.clipped:
            raise RuntimeError(f"{case.name} packet {index}: {packet.clipped} samples clipped")
        header.append(packet_line(index, spec, packet))
        if case.drift:
            header.append(f"// drift packet {index} samples_per_symbol {drift_per_symbol(packet):.9f}")
        for symbol, count in sorted(spec.truncate.items()):
            header.append(f"// truncated packet {index} symbol {symbol} samples {count}")

        def emit(kind, number, samples, count=len(TONES)):
            for position in range(count):
                stimulus.append(stimulus_word(index, number, kind, spec.modulation, int(TONES[position]),
                                              spec.loop, packet.noise_var,
                                              samples[0, position], samples[1, position]))

        emit(1, 0, packet.ltf1)
        emit(2, 0, packet.ltf2)
        kept, numbers = [], []
        for number, samples in enumerate(packet.data):
            if number in spec.truncate:
                emit(3, number, samples, spec.truncate[number])
            else:
                emit(3, number, samples)
                kept.append(samples)
                numbers.append(number)

        result = detect_packet(packet.ltf1, packet.ltf2, kept, packet.noise_var, spec.modulation,
                               spec.loop, numbers)
        if case.slope_flag:
            setting = [number for number, flag in zip(numbers, result.slope_flags) if flag]
            header.append(f"// slope_flag packet {index} set_at {setting[0] if setting else 'none'}")
        for row, number in enumerate(numbers):
            for tone in range(len(DATA_POSITIONS)):
                last = int(tone == len(DATA_POSITIONS) - 1)
                expected.append(expected_word(index, number, int(TONES[DATA_POSITIONS[tone]]), last,
                                              spec.modulation, packet.bits[number, tone],
                                              result.words[row][tone]))

    stim_text = "\n".join(header + [f"// samples {len(stimulus)}"] + [f"{w:032x}" for w in stimulus]) + "\n"
    llr_text = "\n".join(header + [f"// words {len(expected)}"] + [f"{w:028x}" for w in expected]) + "\n"
    return stim_text, llr_text


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--case", action="append", help="write only this case (repeatable)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    names = args.case or [case.name for case in CASES]
    unknown = set(names) - {case.name for case in CASES + LONG_CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    out = Path(args.out)
    stale = []
    for case in CASES + LONG_CASES:
        if case.name not in names:
            continue
        stim_text, llr_text = build(case)
        for suffix, text in ((".stim", stim_text), (".llr", llr_text)):
            path = out / (case.name + suffix)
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
