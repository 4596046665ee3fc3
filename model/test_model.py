"""Self-test of the reference model; runs under pytest or as a plain script."""

import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

import numpy as np  # noqa: E402

from model import cases, detector, status, tables  # noqa: E402
from model.packets import PacketSpec, generate_packet  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"

# L-LTF of 20 MHz, tones -26 to 26 (clause 17.3.3), from which the 40 MHz HT-LTF is built
L_LTF_20 = (1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 0,
            1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1)


# Tables

def test_polarity_matches_scrambler():
    assert len(tables.PILOT_POLARITY) == 127
    assert tables.PILOT_POLARITY == tables.polarity_from_scrambler()


def test_ht_ltf_is_two_shifted_l_ltfs():
    lower, upper = list(L_LTF_20[:26]), list(L_LTF_20[27:])
    built = lower + [1] + upper + [-1, -1, -1, 1, 0, 0, 0, -1, 1, 1, -1] + lower + [1] + upper
    assert tuple(built) == tables.HT_LTF_40
    assert all(tables.ltf_value(k) != 0 for k in tables.DATA_AND_PILOT_TONES)


def test_tone_plan():
    assert len(tables.DATA_AND_PILOT_TONES) == 114
    assert len(tables.DATA_TONES) == 108


def test_pilot_values_rotate_with_symbol_number():
    for n in (0, 1, 7, 130):
        values = tables.pilot_values(n)
        polarity = tables.PILOT_POLARITY[(n + 3) % 127]
        for stream in range(2):
            for j in range(6):
                assert values[stream, j] == polarity * tables.PILOT_PSI_2SS_40[stream][(n + j) % 6]


def test_pilot_patterns_of_the_two_streams_are_orthogonal():
    first, second = (np.array(row) for row in tables.PILOT_PSI_2SS_40)
    assert np.all(np.abs(first) == 1) and np.all(np.abs(second) == 1)
    for shift in range(6):
        assert np.dot(np.roll(first, shift), np.roll(second, shift)) == 0


def test_gray_mapping_unit_power_and_one_bit_steps():
    for modulation, (_, count, per_axis, _) in tables.MODULATIONS.items():
        points = [tables.map_bits([(value >> i) & 1 for i in range(count)], modulation)
                  for value in range(2 ** count)]
        assert abs(np.mean(np.abs(points) ** 2) - 1.0) < 1e-12
        assert len(set(np.round(points, 9))) == 2 ** count
        levels, bits = tables.axis_levels(per_axis)
        assert np.all(np.diff(levels) == 2)
        assert np.all(np.sum(np.abs(np.diff(bits, axis=0)), axis=1) == 1)


def test_llr_word_layout():
    codes = np.zeros((2, 6), dtype=int)
    codes[0, 0] = 1
    codes[0, 5] = -1
    codes[1, 2] = 15
    codes[1, 5] = -15
    word = detector.pack_word(codes)
    assert word == (1 | 0x1F << 25 | 15 << 40 | 0x11 << 55)


# Detector against a plainly written unbiased MMSE detector

def plain_unbiased_mmse(channel, y, sigma2):
    gram = channel.conj().T @ channel + sigma2 * np.eye(2)
    weights = np.linalg.inv(gram) @ channel.conj().T
    gains = np.real(np.diag(weights @ channel))
    x = (weights @ y) / gains
    sinr = gains / (1.0 - gains)
    return x, sinr


def brute_force_llrs(x, sinr, modulation):
    count = tables.MODULATIONS[modulation][1]
    labels = [[(value >> i) & 1 for i in range(count)] for value in range(2 ** count)]
    points = np.array([tables.map_bits(bits, modulation) for bits in labels])
    distance = np.abs(x - points) ** 2
    llrs = []
    for i in range(count):
        zero = min(d for d, bits in zip(distance, labels) if bits[i] == 0)
        one = min(d for d, bits in zip(distance, labels) if bits[i] == 1)
        llrs.append(sinr * (zero - one))
    return np.array(llrs)


def compare_with_plain(modulation, snr_db, seed, trials=200):
    rng = np.random.default_rng(seed)
    amplitude = 5800.0
    sigma2 = amplitude ** 2 * 10.0 ** (-snr_db / 10.0)
    count = tables.MODULATIONS[modulation][1]
    worst = 0.0
    for _ in range(trials):
        channel = amplitude * (rng.standard_normal((2, 2)) + 1j * rng.standard_normal((2, 2))) / np.sqrt(2.0)
        bits = rng.integers(0, 2, (2, count))
        sent = np.array([tables.map_bits(b, modulation) for b in bits])
        noise = np.sqrt(sigma2 / 2.0) * (rng.standard_normal(2) + 1j * rng.standard_normal(2))
        y = channel @ sent + noise

        x_plain, sinr_plain = plain_unbiased_mmse(channel, y, sigma2)
        factor = detector.factorize(channel[None, :, :], sigma2)
        x_model = detector.equalize(y[:, None], factor, np.array([0]))[:, 0]

        assert np.allclose(x_model, x_plain, rtol=1e-9, atol=1e-9)
        assert np.allclose(factor.sinr[0], np.minimum(sinr_plain, detector.SINR_MAX), rtol=1e-9, atol=1e-9)
        for stream in range(2):
            model_llrs = detector.bit_llrs(x_model[stream], factor.sinr[0, stream], modulation)
            plain_llrs = brute_force_llrs(x_plain[stream], min(sinr_plain[stream], detector.SINR_MAX), modulation)
            worst = max(worst, float(np.max(np.abs(model_llrs - plain_llrs))))
    assert worst < 1e-6, worst


def test_unbiased_mmse_all_modulations():
    for modulation in range(4):
        compare_with_plain(modulation, 25.0, 10 + modulation)


def test_unbiased_mmse_low_sinr_16qam():
    compare_with_plain(2, 6.0, 21)


def test_unbiased_mmse_low_sinr_64qam():
    compare_with_plain(3, 10.0, 22)


def test_biased_estimate_would_flip_64qam_bit():
    # Level 7 at SINR 3 lands on 5.25 when the bias is left in, which flips b2.
    scale = tables.MODULATIONS[3][3]
    unbiased = detector.bit_llrs(complex(7 * scale, scale), 3.0, 3)
    biased = detector.bit_llrs(complex(0.75 * 7 * scale, 0.75 * scale), 3.0, 3)
    assert unbiased[2] < 0 < biased[2]


def test_zero_channel_gives_zero_llrs():
    factor = detector.factorize(np.zeros((1, 2, 2), dtype=complex), detector.noise_sigma2(0))
    assert np.all(factor.sinr == 0.0)
    x = detector.equalize(np.array([[100 + 50j], [-30j]]), factor, np.array([0]))
    assert np.all(x == 0)


# Pilot tracking

def test_tracking_follows_drift_and_gaps():
    spec = PacketSpec(3, 12, None, "rician", phase_rate=0.05, slope_rate=2e-4, phase_noise=0.0)
    packet = generate_packet(spec, np.random.default_rng(3))
    kept = [n for n in range(12) if n not in (4, 5, 6)]
    tones = detector.TONES[detector.DATA_POSITIONS]
    for tracker in detector.TRACKERS:
        result = detector.detect_packet(packet.ltf1, packet.ltf2, [packet.data[n] for n in kept],
                                        packet.noise_var, 3, symbol_numbers=kept, tracker=tracker)
        for angles, n in zip(result.angles, kept):
            true_phase, true_slope = packet.phases[n]
            error = detector.wrap_angle(true_phase + true_slope * tones - angles)
            assert np.max(np.abs(error)) < 0.02, (tracker, n, np.max(np.abs(error)))
        hard = (result.codes[..., :6] > 0).astype(int)
        assert np.array_equal(hard, packet.bits[kept][..., :6]), tracker


def test_tracker_pilot_values_follow_the_scrambler():
    tracker = detector.SpecifiedTracker()
    numbers = [0, 1, 2, 3, 9, 10, 60, 126, 127, 128, 129, 200, 250, 251, 300]
    for n in numbers:
        tracker.start(n)
        assert np.array_equal(tracker.pilot_values(), tables.pilot_values(n)), n


def test_slope_fit_weights_and_scale():
    tracker = detector.SpecifiedTracker()
    tracker.start(0)
    values = tracker.pilot_values()

    def measured(phases):
        return tracker.measure(values * np.exp(1j * np.asarray(phases)))

    # A linear phase gives its slope in 2^-32 turn per tone; one weight off moves it by 1.7% or more.
    slope = 1e-3
    gain = measured(slope * detector.PILOT_INDICES)[1] / (slope * 2 ** 32 / (2 * np.pi))
    assert abs(gain - 1) < 0.006, gain

    # Each pilot pair alone, tilted by the same angle, in proportion to its weight
    pairs = {}
    for magnitude in (11, 25, 53):
        tilt = np.where(np.abs(detector.PILOT_INDICES) == magnitude, 0.05 * np.sign(detector.PILOT_INDICES), 0.0)
        pairs[magnitude] = measured(tilt)[1]
    assert pairs[11] > 0 and pairs[25] == 2 * pairs[11] and pairs[53] == 5 * pairs[11], pairs

    # A common phase gives no slope, and its angle is within the arctangent's error
    phase_error, slope_error = measured(np.full(6, 0.3))
    assert slope_error == 0
    assert abs(phase_error - 0.3 * 2 ** 16 / (2 * np.pi)) <= 25


def test_arctangent_error():
    # S / 8 of six unit pilots is 6144; the error bound holds from 4096 up.
    rng = np.random.default_rng(41)
    worst = 0.0
    for _ in range(2000):
        radius = rng.uniform(4096, 65535)
        exact = rng.uniform(-np.pi, np.pi)
        x = int(np.clip(np.rint(radius * np.cos(exact)), -65536, 65535))
        y = int(np.clip(np.rint(radius * np.sin(exact)), -65536, 65535))
        error = detector.vector_angle(x, y) - np.arctan2(y, x) * 2 ** 16 / (2 * np.pi)
        worst = max(worst, abs((error + 2 ** 15) % 2 ** 16 - 2 ** 15))
    assert worst <= 25, worst


def test_rotation_angle_formats():
    tracker = detector.SpecifiedTracker()
    tracker.cpe = 0x0000FF
    tracker.slope = -3 * 256 - 1
    assert tracker.outputs() == (0, -4)
    positions = np.array([detector.tables.DATA_AND_PILOT_TONES.index(k) for k in (-58, -2, 2, 58)])
    codes = np.rint(tracker.angles(positions) / detector.CPE_UNIT).astype(int)
    # cpe + ((k * slope) >>> 8), wrapped at a full turn
    assert list(codes) == [0, 0, 0xFFFF, 0xFFFF]


def test_slope_saturates():
    tracker = detector.SpecifiedTracker(0x0000)
    tracker.start(0)
    tracker.slope = 2 ** 30 - 100
    tracker.slope_rate = 2 ** 19 - 1
    tracker.start(3)
    assert tracker.slope == 2 ** 30 - 1 and tracker.outputs()[1] == 2 ** 22 - 1

    # From one limit to the other takes 4096 steps at the largest rate
    tracker.slope_rate = -2 ** 19
    number = 3
    for _ in range(32):
        number += 127
        tracker.start(number)
    assert tracker.slope == 2 ** 30 - 1 - 4064 * 2 ** 19
    for _ in range(2):
        number += 127
        tracker.start(number)
    assert tracker.slope == -2 ** 30 and tracker.outputs()[1] == -2 ** 22

    # The rate keeps its own 20-bit limit
    tracker.slope_rate = 2 ** 19 - 10
    tracker.update(np.zeros((2, 6)))
    assert tracker.slope_rate == 2 ** 19 - 10
    tilt = np.where(detector.PILOT_INDICES > 0, 1.0j, -1.0j)
    tracker.update(tracker.pilot_values() * tilt)
    assert tracker.slope_rate == 2 ** 19 - 1


def test_slope_flag_set_by_a_saturating_update():
    # a gap step past the top limit
    tracker = detector.SpecifiedTracker(0x0000)
    tracker.start(0)
    tracker.slope = 2 ** 30 - 100
    tracker.slope_rate = 99
    tracker.start(1)
    assert tracker.slope == 2 ** 30 - 1 and tracker.slope_flag == 0
    tracker.start(2)
    assert tracker.slope == 2 ** 30 - 1 and tracker.slope_flag == 1

    # a proportional term past the bottom limit, and the flag stays set off the limit
    tracker = detector.SpecifiedTracker(0x0000)
    tracker.start(0)
    tracker.slope = -2 ** 30 + 10
    tilt = np.where(detector.PILOT_INDICES > 0, -1.0j, 1.0j)
    tracker.update(tracker.pilot_values() * tilt)
    assert tracker.slope == -2 ** 30 and tracker.slope_flag == 1
    tracker.slope_rate = 2 ** 19 - 1
    tracker.start(1)
    assert tracker.slope > -2 ** 30 and tracker.slope_flag == 1

    # a new packet's tracker starts clear
    assert detector.SpecifiedTracker(0x0000).slope_flag == 0


def test_slope_flag_bound():
    # Saturated measurements at the largest gains: the slope grows by 2^23 - 1
    # on each update and by the rate, 2^19 - 1 from the first update on, on
    # each step. The first saturating update is that of data symbol 120,
    # counted from 0, whatever the pilots.
    assert (2 ** 30 - 2 ** 23) // (2 ** 23 + 2 ** 19) == 119
    for sign in (1, -1):
        tracker = detector.SpecifiedTracker(0x0000)
        tilt = np.where(detector.PILOT_INDICES > 0, sign * 1.0j, -sign * 1.0j)
        for number in range(125):
            tracker.start(number)
            assert tracker.slope_flag == int(number > 120), (sign, number)
            tracker.update(tracker.pilot_values() * tilt)
            assert tracker.slope_flag == int(number >= 120), (sign, number)


def test_slope_status_rises_only():
    # a saturation shows in the next primed snapshot, and a host clear holds
    # while the flag stays 1
    register = status.SlopeStatus()
    register.snapshot()
    register.snapshot()
    register.saturate()
    assert register.read() == 0
    register.snapshot()
    assert register.read() == 1
    register.write(0x0F)
    assert register.read() == 1
    register.write(0x10)
    for _ in range(4):
        register.snapshot()
        assert register.read() == 0

    # a set wins over a clear in the same cycle
    register.first_data_symbol()
    register.snapshot()
    register.saturate()
    register.snapshot(clear=True)
    assert register.read() == 1
    register.write(0x10)

    # a fabric reset alone: the first snapshot after it is not primed, and
    # the flag's level sets nothing later
    register.fabric_reset()
    for _ in range(4):
        register.snapshot()
        assert register.read() == 0

    # a core reset alone clears the flag, and only a new saturation sets SLOPE
    register.core_reset()
    for _ in range(4):
        register.snapshot()
        assert register.read() == 0
    register.first_data_symbol()
    register.snapshot()
    assert register.read() == 0
    register.saturate()
    register.snapshot()
    assert register.read() == 1


def test_slope_status_after_power_up():
    # The received bit is unknown until the first snapshot, which is never primed.
    register = status.SlopeStatus()
    register.saturate()
    register.snapshot()
    assert register.read() == 0
    register.snapshot()
    assert register.read() == 0


def test_residual_slope_keeps_24_bits():
    # A tilt of a quarter turn across the pilots measures past 2^23 and is
    # held there, as the fit's own saturation does, whatever the slope width.
    tracker = detector.SpecifiedTracker(0x0000)
    tracker.start(0)
    tilt = np.where(detector.PILOT_INDICES > 0, 1.0j, -1.0j)
    assert tracker.measure(tracker.pilot_values() * tilt)[1] == 2 ** 23 - 1
    assert tracker.measure(tracker.pilot_values() * np.conj(tilt))[1] == -2 ** 23
    tracker.update(tracker.pilot_values() * tilt)
    assert tracker.slope == 2 ** 23 - 1


def test_rotation_angle_at_slope_limits():
    tracker = detector.SpecifiedTracker()
    positions = np.array([detector.tables.DATA_AND_PILOT_TONES.index(k) for k in (-58, 58)])

    def codes(cpe, slope):
        tracker.cpe = cpe << 8
        tracker.slope = slope
        return list(np.rint(tracker.angles(positions) / detector.CPE_UNIT).astype(int) % 2 ** 16)

    # 58 (2^22 - 1) / 2^8 is 950271.8, that is 14 turns and 0x7fff; with
    # the slope at its minimum both edge tones land on half a turn.
    assert codes(0, 2 ** 30 - 1) == [0x8000, 0x7FFF]
    assert codes(0, -2 ** 30) == [0x8000, 0x8000]

    # The sum with cpe wraps at a full turn
    assert codes(0x9000, 2 ** 30 - 1) == [0x1000, 0x0FFF]
    assert codes(0x7FFF, -2 ** 30) == [0xFFFF, 0xFFFF]
    assert codes(0x8001, -2 ** 30) == [0x0001, 0x0001]

    # The same words as bits [23:8] of the rotator's 30-bit product
    for slope in (2 ** 22 - 1, -2 ** 22, 12345, -54321):
        for index, tone in enumerate((-58, 58)):
            product = (tone * slope) & (2 ** 30 - 1)
            assert codes(0x1234, slope << 8)[index] == (0x1234 + (product >> 8)) & 0xFFFF


def test_float_tracker_slope_limit():
    assert abs(detector.SLOPE_MAX - np.pi / 2) < 1e-6
    tracker = detector.FloatTracker(0x0000)
    tracker.start(0)
    tracker.slope_rate = 0.01
    tracker.start(200)
    assert tracker.slope == detector.SLOPE_MAX
    tracker.slope_rate = -0.01
    tracker.start(600)
    assert tracker.slope == -detector.SLOPE_MAX


# Fixed-point view

def test_fixed_point_view_within_accuracy_rule():
    for seed, modulation, snr_db in ((31, 3, 30.0), (32, 2, 12.0), (33, 1, 20.0)):
        spec = PacketSpec(modulation, 4, snr_db, "rayleigh")
        packet = generate_packet(spec, np.random.default_rng(seed))
        args = (packet.ltf1, packet.ltf2, packet.data, packet.noise_var, modulation)
        reference = detector.detect_packet(*args)
        fixed = detector.detect_packet(*args, fixed=True)
        used = tables.MODULATIONS[modulation][1]
        difference = np.abs(reference.codes[..., :used] - fixed.codes[..., :used])
        assert difference.mean() <= 0.1 and difference.max() <= 2, (seed, difference.mean(), difference.max())


def test_number_formats_saturate():
    assert detector.encode_reciprocal(np.inf) == (0, detector.MANTISSA_MAX)
    assert detector.encode_reciprocal(1.0) == (0, detector.MANTISSA_MAX)
    assert detector.encode_sinr(1e6) == (15, detector.MANTISSA_MAX)
    assert detector.encode_sinr(0.01) == (0, 0)
    for value in (3.1e-4, 1.7e-5, 0.03):
        e, m = detector.encode_reciprocal(value)
        assert detector.MANTISSA_MIN <= m <= detector.MANTISSA_MAX
        assert abs(detector.decode_reciprocal(e, m) / value - 1.0) < 2.0 ** -11
    for value in (0.05, 1.0, 37.5, 2000.0):
        e, m = detector.encode_sinr(value)
        assert detector.MANTISSA_MIN <= m <= detector.MANTISSA_MAX
        assert abs(detector.decode_sinr(e, m) / value - 1.0) < 2.0 ** -11


# Committed case files

def read_case(path):
    header, words = [], []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            header.append(line[2:].split())
        else:
            words.append(int(line, 16))
    return header, words


def llr_fields(word):
    codes = np.zeros((2, 6), dtype=int)
    for stream in range(2):
        for bit in range(6):
            code = (word >> (30 * stream + 5 * bit)) & 0x1F
            codes[stream, bit] = code - 32 if code & 0x10 else code
    return codes


def test_case_files_are_current():
    assert CASE_DIR.is_dir(), CASE_DIR
    assert cases.main(["--out", str(CASE_DIR), "--check"]) == 0


def test_case_files_are_consistent():
    # The bound is on the cases kept in the repository. The slope range and
    # slope flag cases are written at build time and never committed.
    total = sum(path.stat().st_size for path in CASE_DIR.iterdir()
                if not path.name.startswith(("slope_100ppm.", "slope_flag.", "slope_flag_next.")))
    assert total < 2 * 1024 * 1024, total
    for case in cases.CASES:
        stim_header, stimulus = read_case(CASE_DIR / f"{case.name}.stim")
        llr_header, expected = read_case(CASE_DIR / f"{case.name}.llr")
        assert int(dict((h[0], h[1]) for h in stim_header if len(h) == 2)["samples"]) == len(stimulus)
        assert int(dict((h[0], h[1]) for h in llr_header if len(h) == 2)["words"]) == len(expected)
        halves = [(w >> shift) & 0xFFFF for w in stimulus for shift in (0, 16, 32, 48)]
        assert 0x8000 not in halves
        assert len(expected) % 108 == 0

        sign_errors = 0
        for index, word in enumerate(expected):
            last = (word >> 84) & 0xF
            assert last == int(index % 108 == 107)
            modulation = (word >> 80) & 0xF
            used = tables.MODULATIONS[modulation][1]
            codes = llr_fields(word & ((1 << 60) - 1))
            assert np.all(codes[:, used:] == 0)
            assert np.all(np.abs(codes) <= 15)
            for stream in range(2):
                sent = (word >> (64 + 8 * stream)) & 0xFF
                assert sent >> used == 0
                for bit in range(used):
                    if (codes[stream, bit] > 0) != bool((sent >> bit) & 1) or codes[stream, bit] == 0:
                        sign_errors += 1
            if case.name == "channel_zero":
                assert np.all(codes == 0)
        if case.name in ("modulations", "noise_zero"):
            assert sign_errors == 0, (case.name, sign_errors)


def run_all():
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # every failure, assertion or crash, counts
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
