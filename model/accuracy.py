"""LLR error caused by the memory-word formats alone: fixed-point view against the floating-point reference."""

import argparse
import sys

import numpy as np

from model import tables
from model.detector import detect_packet
from model.packets import PacketSpec, generate_packet

CONDITIONS = [
    (0, 10.0, "rayleigh"), (1, 15.0, "rayleigh"),
    (2, 10.0, "rayleigh"), (2, 20.0, "rayleigh"), (2, 30.0, "rayleigh"),
    (3, 16.0, "rayleigh"), (3, 25.0, "rayleigh"), (3, 30.0, "rayleigh"), (3, 40.0, "rician"),
    (3, 30.0, "rank1"), (2, 30.0, "column"), (3, None, "rayleigh"),
]


def study(packets, symbols, seed, weighting=None):
    rng = np.random.default_rng(seed)
    rows = []
    for modulation, snr_db, channel in CONDITIONS:
        used = tables.MODULATIONS[modulation][1]
        means, worst, differing, over, total = [], 0, 0, 0, 0
        for _ in range(packets):
            packet = generate_packet(PacketSpec(modulation, symbols, snr_db, channel), rng)
            args = (packet.ltf1, packet.ltf2, packet.data, packet.noise_var, modulation)
            reference = detect_packet(*args, weighting=weighting).codes[..., :used]
            fixed = detect_packet(*args, fixed=True, weighting=weighting).codes[..., :used]
            difference = np.abs(reference - fixed)
            means.append(difference.mean())
            worst = max(worst, int(difference.max()))
            differing += int(np.count_nonzero(difference))
            over += int(np.count_nonzero(difference > 4))
            total += difference.size
        rows.append((tables.MODULATIONS[modulation][0], snr_db, channel,
                     float(np.mean(means)), float(np.max(means)), worst, differing / total, over / total))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--packets", type=int, default=20, help="packets per condition")
    parser.add_argument("--symbols", type=int, default=6, help="data symbols per packet")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--pilot-weights", choices=("none", "sinr"), default="none",
                        help="weighting of the pilots in the tracker")
    args = parser.parse_args(argv)

    weighting = None if args.pilot_weights == "none" else "sinr"
    rows = study(args.packets, args.symbols, args.seed, weighting)
    print(f"{'modulation':10} {'SNR dB':>6} {'channel':9} {'mean':>7} {'worst mean':>10} "
          f"{'max':>4} {'differing':>9} {'over 4':>7}")
    for name, snr_db, channel, mean, worst_mean, worst, fraction, over in rows:
        snr = "none" if snr_db is None else f"{snr_db:.0f}"
        print(f"{name:10} {snr:>6} {channel:9} {mean:7.4f} {worst_mean:10.4f} {worst:4d} {fraction:9.2%} {over:7.3%}")
    worst_mean = max(row[4] for row in rows)
    worst = max(row[5] for row in rows)
    print(f"over all packets: worst packet mean {worst_mean:.4f}, largest difference {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
