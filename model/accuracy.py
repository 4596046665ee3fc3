"""LLR error of the stored word formats, and the specified pilot tracker against floating-point trackers."""

import argparse
import sys

import numpy as np

from model import tables
from model.detector import DATA_POSITIONS, TONES, TRACKERS, detect_packet, wrap_angle
from model.packets import PacketSpec, generate_packet

CONDITIONS = [
    (0, 10.0, "rayleigh"), (1, 15.0, "rayleigh"),
    (2, 10.0, "rayleigh"), (2, 20.0, "rayleigh"), (2, 30.0, "rayleigh"),
    (3, 16.0, "rayleigh"), (3, 25.0, "rayleigh"), (3, 30.0, "rayleigh"), (3, 40.0, "rician"),
    (3, 30.0, "rank1"), (2, 30.0, "column"), (3, None, "rayleigh"),
]

class Difference:
    """LLR code differences between two detectors, packet by packet."""

    def __init__(self):
        self.means = []
        self.largest = 0
        self.differing = 0
        self.over = 0
        self.total = 0

    def add(self, reference, other):
        difference = np.abs(reference - other)
        self.means.append(difference.mean())
        self.largest = max(self.largest, int(difference.max()))
        self.differing += int(np.count_nonzero(difference))
        self.over += int(np.count_nonzero(difference > 4))
        self.total += difference.size

    def row(self):
        return (float(np.mean(self.means)), float(np.max(self.means)), self.largest,
                self.differing / self.total, self.over / self.total)


def phase_errors(result, packet):
    """Applied minus true theta_k on every data tone, in radians."""
    true = np.array([phase + slope * TONES[DATA_POSITIONS] for phase, slope in packet.phases])
    return wrap_angle(result.angles - true)


def study(packets, symbols, seed):
    rng = np.random.default_rng(seed)
    rows = []
    for modulation, snr_db, channel in CONDITIONS:
        used = tables.MODULATIONS[modulation][1]
        formats = Difference()
        trackers = {kind: Difference() for kind in TRACKERS if kind != "specified"}
        squared = {kind: [] for kind in TRACKERS}
        bit_errors = {kind: 0 for kind in TRACKERS}
        bits = 0
        for _ in range(packets):
            packet = generate_packet(PacketSpec(modulation, symbols, snr_db, channel), rng)
            args = (packet.ltf1, packet.ltf2, packet.data, packet.noise_var, modulation)
            results = {kind: detect_packet(*args, tracker=kind) for kind in TRACKERS}
            reference = results["specified"].codes[..., :used]
            formats.add(reference, detect_packet(*args, fixed=True).codes[..., :used])
            sent = packet.bits[..., :used]
            bits += sent.size
            for kind, result in results.items():
                squared[kind].append(np.mean(phase_errors(result, packet) ** 2))
                bit_errors[kind] += int(np.count_nonzero((result.llr[..., :used] > 0) != sent))
                if kind in trackers:
                    trackers[kind].add(reference, result.codes[..., :used])
        rows.append({
            "condition": (tables.MODULATIONS[modulation][0], snr_db, channel),
            "formats": formats.row(),
            "trackers": {kind: difference.row() for kind, difference in trackers.items()},
            "rms_degrees": {kind: float(np.degrees(np.sqrt(np.mean(values)))) for kind, values in squared.items()},
            "bit_errors": {kind: count / bits for kind, count in bit_errors.items()},
        })
    return rows


def condition_text(condition):
    name, snr_db, channel = condition
    snr = "none" if snr_db is None else f"{snr_db:.0f}"
    return f"{name:10} {snr:>6} {channel:9}"


def print_rows(rows):
    print("Word formats: fixed-point view against the floating-point model, specified tracker in both")
    print(f"{'modulation':10} {'SNR dB':>6} {'channel':9} {'mean':>7} {'worst mean':>10} "
          f"{'max':>4} {'differing':>9} {'over 4':>7}")
    for row in rows:
        mean, worst_mean, largest, fraction, over = row["formats"]
        print(f"{condition_text(row['condition'])} {mean:7.4f} {worst_mean:10.4f} {largest:4d} "
              f"{fraction:9.2%} {over:7.3%}")
    print(f"over all packets: worst packet mean {max(r['formats'][1] for r in rows):.4f}, "
          f"largest difference {max(r['formats'][2] for r in rows)}")

    print()
    print("Trackers: rms phase error on the data tones (degrees) and share of wrong hard decisions")
    print(f"{'modulation':10} {'SNR dB':>6} {'channel':9} "
          + " ".join(f"{kind + ' deg':>13}" for kind in TRACKERS) + " "
          + " ".join(f"{kind + ' errors':>16}" for kind in TRACKERS))
    for row in rows:
        print(f"{condition_text(row['condition'])} "
              + " ".join(f"{row['rms_degrees'][kind]:13.3f}" for kind in TRACKERS) + " "
              + " ".join(f"{row['bit_errors'][kind]:16.4%}" for kind in TRACKERS))

    print()
    print("Trackers: LLR codes of the floating-point trackers against the specified tracker")
    print(f"{'modulation':10} {'SNR dB':>6} {'channel':9} {'tracker':9} {'mean':>7} {'worst mean':>10} "
          f"{'max':>4} {'differing':>9} {'over 4':>7}")
    for row in rows:
        for kind, (mean, worst_mean, largest, fraction, over) in row["trackers"].items():
            print(f"{condition_text(row['condition'])} {kind:9} {mean:7.4f} {worst_mean:10.4f} {largest:4d} "
                  f"{fraction:9.2%} {over:7.3%}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--packets", type=int, default=20, help="packets per condition")
    parser.add_argument("--symbols", type=int, default=6, help="data symbols per packet")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)
    print_rows(study(args.packets, args.symbols, args.seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
