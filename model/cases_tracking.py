"""Writes the case files of the testbench's long-stall run to tests/tracking."""

import argparse
import sys
from pathlib import Path

from model import cases
from model.packets import PacketSpec

GENERATOR_COMMAND = "python3 -m model.cases_tracking --out tests/tracking"

# The stall starts at data symbol 30, after the loop has settled from the
# packet's start, and drops more than 128 symbols in a row.
CASES = [
    cases.Case("long_stall", "180 64-QAM symbols at 35 dB with a sampling offset of 20 ppm,"
               " for a decoder stall of 132 symbol times from data symbol 30", 1701,
               [PacketSpec(3, 180, 35.0, "rician", phase_rate=0.03, slope_rate=cases.sampling_offset(20))]),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/tracking", help="folder for the case files")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    out = Path(args.out)
    stale = []
    for case in CASES:
        for suffix, text in zip((".stim", ".llr"), cases.build(case)):
            text = text.replace(f"// generator: {cases.GENERATOR_COMMAND}", f"// generator: {GENERATOR_COMMAND}", 1)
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
