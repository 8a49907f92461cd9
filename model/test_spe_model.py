import math
import random
import unittest

from spe_model import (ANTILOG_TABLE, COUNTER_MAX, LOG_TABLE, MAGNITUDE_MAX, BinState, Config, Engine,
                       antilog_magnitude, average_level, average_update, column_hits, column_update,
                       log2_level, power_level, qp_level, qp_update, row_of, state_word, to_average,
                       trace_beat)

PAIRS = 512
FULL_SCALE = 1 << 32
BAND_CD = ((62123, 11), (57843, 14), (49710, 12))

# the discharge coefficient that a one-frame interval would need (5.3871e-5 / 64)
DISCHARGE_ONE_FRAME = (57844, 20)


def db_below_full_scale(magnitude):
    return 20 * math.log10(magnitude / FULL_SCALE)


def steady_frame(amplitude):
    values = [amplitude] * PAIRS
    zeros = [0] * PAIRS
    return values, zeros, values, zeros


def frame_from_bins(amplitudes):
    """Frame inputs with I = amplitude and Q = 0 for each of the 1,024 bins."""
    i0 = amplitudes[0::2]
    i1 = amplitudes[1::2]
    zeros = [0] * PAIRS
    return i0, zeros, i1, zeros


def amplitudes_by_row(exponent, config, rows):
    """An amplitude for every reachable row under the mapping of config, from a log-spaced search."""
    found = {}
    for j in range(0, 17 * 32 + 1):
        amplitude = min(int(round(2 ** (j / 32))), (1 << 17) - 1)
        level = power_level(amplitude, 0, exponent)
        found.setdefault(row_of(level, config.ref_level, config.row_shift, rows), amplitude)
    return found


def fields(beat):
    return [(beat >> (16 * n)) & 0xFFFF for n in range(6)]


class LogTest(unittest.TestCase):
    def test_tables(self):
        self.assertEqual(len(LOG_TABLE), 65)
        self.assertEqual(len(ANTILOG_TABLE), 65)
        self.assertEqual((LOG_TABLE[0], LOG_TABLE[32], LOG_TABLE[64]), (0, 2396, 4096))
        self.assertEqual((ANTILOG_TABLE[0], ANTILOG_TABLE[32], ANTILOG_TABLE[64]), (0, 27146, 65536))
        self.assertTrue(all(b > a for a, b in zip(LOG_TABLE, LOG_TABLE[1:])))
        self.assertTrue(all(b > a for a, b in zip(ANTILOG_TABLE, ANTILOG_TABLE[1:])))

    def test_powers_of_two_exact(self):
        for n in range(0, 41):
            for offset in (0, 1, 17, 62):
                self.assertEqual(log2_level(1 << n, offset), (n + offset) * 256, (n, offset))

    def test_zero(self):
        self.assertEqual(log2_level(0, 0), 0)
        self.assertEqual(log2_level(0, 62), 0)

    def test_within_one_lsb(self):
        generator = random.Random(7)
        inputs = [1, 2, 3, 5, 7, (1 << 14) - 1, 1 << 14, (1 << 14) + 1, (1 << 15) - 1, (1 << 35) - 1, 1 << 35]
        inputs += [(1 << n) + d for n in range(1, 36) for d in (-1, 1)]
        inputs += [generator.randrange(1, 1 << generator.randrange(1, 37)) for _ in range(20000)]
        worst = 0.0
        for x in inputs:
            offset = generator.randrange(0, 63)
            error = abs(log2_level(x, offset) - (math.log2(x) + offset) * 256)
            worst = max(worst, error)
        self.assertLessEqual(worst, 1.0)
        self.assertGreater(worst, 0.5)

    def test_power_level_range(self):
        full = -(1 << 17)
        self.assertEqual(power_level(full, full, 31), 24832)
        self.assertEqual(power_level(0, 0, 31), 0)
        self.assertEqual(power_level(1, 0, 0), 0)
        self.assertEqual(power_level(1, 1, 0), 256)


class AntilogTest(unittest.TestCase):
    def test_against_exponential(self):
        qp_scale = 0x4000
        for e in range(0, 20480):
            level = e + qp_scale - 16384
            exact = FULL_SCALE * 2 ** ((level - qp_scale) / 512)
            magnitude = antilog_magnitude(level, qp_scale)
            # below i = 19 the final shift drops fraction bits, so one LSB is allowed there
            self.assertLessEqual(abs(magnitude - exact), exact * 2 ** -15 + (1 if e < 19 * 512 else 0), e)

    def test_reference_and_monotonic(self):
        self.assertEqual(antilog_magnitude(0x4000, 0x4000), FULL_SCALE)
        self.assertEqual(antilog_magnitude(0x4200, 0x4000), FULL_SCALE << 1)
        previous = 0
        for level in range(0, 65536):
            magnitude = antilog_magnitude(level, 0x8000)
            self.assertGreaterEqual(magnitude, previous)
            previous = magnitude

    def test_saturation_ends(self):
        self.assertEqual(antilog_magnitude(0x4000 - 16385, 0x4000), 0)
        self.assertEqual(antilog_magnitude(0x4000 - 16384, 0x4000), 1)
        self.assertEqual(antilog_magnitude(0, 65535), 0)
        self.assertEqual(antilog_magnitude(0x4000 + 4096, 0x4000), MAGNITUDE_MAX)
        self.assertEqual(antilog_magnitude(65535, 0), MAGNITUDE_MAX)
        below = antilog_magnitude(0x4000 + 4095, 0x4000)
        self.assertLess(below, MAGNITUDE_MAX)
        self.assertGreater(below, MAGNITUDE_MAX * (1 - 2 ** -8))


class AverageTest(unittest.TestCase):
    def test_format(self):
        self.assertEqual(to_average(0, 31), (0, 0))
        self.assertEqual(to_average((1 << 26) - 1, 0), (0, (1 << 26) - 1))
        self.assertEqual(to_average(1 << 26, 0), (1, 1 << 25))
        self.assertEqual(to_average(3, 12), (0, 3 << 24))
        self.assertEqual(to_average(1 << 26, 31), (63, 1 << 25))
        self.assertEqual(to_average((1 << 27) - 1, 31), (63, (1 << 26) - 1))
        self.assertEqual(to_average(1 << 27, 31), (63, (1 << 26) - 1))
        self.assertEqual(to_average(1 << 35, 31), (63, (1 << 26) - 1))
        generator = random.Random(3)
        for _ in range(2000):
            p = generator.randrange(1, 1 << 36)
            e = generator.randrange(0, 27)
            x, m = to_average(p, e)
            self.assertTrue(m * 2 ** x <= p << (2 * e) < (m + 1) * 2 ** x)
            self.assertTrue(x == 0 or m >> 25 == 1)

    def test_update_normalised(self):
        generator = random.Random(5)
        for _ in range(5000):
            state = to_average(generator.randrange(0, 1 << 36), generator.randrange(0, 27))
            sample = to_average(generator.randrange(0, 1 << 36), generator.randrange(0, 27))
            x, m = average_update(state, sample, generator.randrange(0, 32))
            self.assertTrue(0 <= m < 1 << 26)
            self.assertTrue(x == 0 or m >> 25 == 1, (state, sample, x, m))

    def test_converges_to_steady_input(self):
        for shift in (0, 2, 4, 8):
            for target in (12345, 1 << 30, 987654321 << 20):
                sample = to_average(target, 0)
                value = sample[1] << sample[0]
                rising = (0, 0)
                falling = to_average(target << 10, 0)
                for _ in range(40 << shift):
                    rising = average_update(rising, sample, shift)
                    falling = average_update(falling, sample, shift)
                # rising stalls once the step truncates to zero, falling reaches the input
                self.assertEqual(falling, sample)
                self.assertTrue(0 <= value - (rising[1] << rising[0]) < (1 << shift) << sample[0], (shift, target))

    def test_time_constant(self):
        sample = to_average(1 << 40, 0)
        state = (0, 0)
        for _ in range(16):
            state = average_update(state, sample, 4)
        fraction = (state[1] << state[0]) / (sample[1] << sample[0])
        self.assertAlmostEqual(fraction, 1 - (15 / 16) ** 16, delta=0.002)

    def test_saturated_format(self):
        top = (63, (1 << 26) - 1)
        self.assertEqual(average_update(top, to_average(1 << 35, 31), 4), top)
        self.assertEqual(average_update((0, 0), top, 0), top)
        self.assertEqual(average_level(top), 88 * 256 + 256)
        self.assertEqual(average_update((0, 0), (0, 0), 4), (0, 0))
        self.assertEqual(average_update((40, 1 << 25), (0, 0), 0), (0, 0))


class QuasiPeakTest(unittest.TestCase):
    def settle(self, charge, meter, coefficients, limit):
        for _ in range(limit):
            new_charge, new_meter = qp_update(charge, meter, 0, coefficients, True)
            if (new_charge, new_meter) == (charge, meter):
                return charge, meter
            charge, meter = new_charge, new_meter
        self.fail("quasi-peak state still moving")

    def test_decay_floor_at_64_frames(self):
        charge, meter = self.settle(FULL_SCALE, FULL_SCALE, BAND_CD, 400000)
        self.assertAlmostEqual(db_below_full_scale(charge), -107.3, delta=0.5)
        self.assertEqual(meter, charge)
        self.assertEqual(qp_update(charge + 1, charge + 1, 0, BAND_CD, True)[0], charge)

    def test_decay_floor_at_one_frame(self):
        coefficients = (BAND_CD[0], DISCHARGE_ONE_FRAME, BAND_CD[2])
        start = 1 << 21
        charge, _ = self.settle(start, start, coefficients, 2000000)
        self.assertAlmostEqual(db_below_full_scale(charge), -71.2, delta=0.5)

    def test_charge_towards_steady_input(self):
        charge, meter = 0, 0
        rate = 62123 * 2 ** -27
        for frame in range(1, 3001):
            charge, meter = qp_update(charge, meter, FULL_SCALE, BAND_CD, False)
            if frame in (1, 100, 1000, 3000):
                expected = FULL_SCALE * (1 - (1 - rate) ** frame)
                self.assertAlmostEqual(charge / expected, 1, delta=1e-4, msg=frame)
        self.assertEqual(meter, 0)
        for _ in range(60000):
            charge, meter = qp_update(charge, meter, FULL_SCALE, BAND_CD, False)
        self.assertLessEqual(charge, FULL_SCALE)
        self.assertLess(FULL_SCALE - charge, 2200)

    def test_discharge_and_meter_only_in_interval(self):
        self.assertEqual(qp_update(1000000, 5, 0, BAND_CD, False), (1000000, 5))
        charge, meter = qp_update(1 << 36, 0, 0, BAND_CD, True)
        self.assertEqual(charge, (1 << 36) - (((1 << 36) * 57843) >> 30))
        self.assertEqual(meter, (charge * 49710) >> 28)
        self.assertEqual(qp_update(0, 100, 0, BAND_CD, True), (0, 99))
        self.assertEqual(qp_update(0, 0, MAGNITUDE_MAX, Config(), False)[0], (MAGNITUDE_MAX * 62123) >> 27)

    def test_engine_interval_frames(self):
        engine = Engine(config=Config(trace_frames=1, qp_discharge=(32768, 0), qp_meter=(32768, 0)))
        engine.frame(*steady_frame(1 << 16), 15)
        quasi_peaks = {}
        for number in range(1, 130):
            out = engine.frame(*steady_frame(0), 0)
            quasi_peaks[number] = fields(out["trace"][0])[2]
        changes = [n for n in range(2, 130) if quasi_peaks[n] != quasi_peaks[n - 1]]
        self.assertEqual(changes, [64, 128])
        self.assertLess(quasi_peaks[128], quasi_peaks[64])


class HistogramTest(unittest.TestCase):
    def test_row_mapping(self):
        self.assertEqual(row_of(0x4000, 0x4000, 8, 64), 63)
        self.assertEqual(row_of(65535, 0x4000, 8, 64), 63)
        self.assertEqual(row_of(0x4000 - 1, 0x4000, 8, 64), 63)
        self.assertEqual(row_of(0x4000 - 256, 0x4000, 8, 64), 62)
        self.assertEqual(row_of(0x4000 - 63 * 256, 0x4000, 8, 64), 0)
        self.assertEqual(row_of(0, 0x4000, 8, 64), 0)
        self.assertEqual(row_of(0x4000 - 46 * 256 - 255, 0x4000, 8, 48), 1)
        self.assertEqual(row_of(0x4000 - 47 * 256, 0x4000, 8, 48), 0)
        self.assertEqual(row_of(100, 0, 0, 32), 31)
        self.assertEqual(row_of(0, 65535, 15, 64), 62)

    def test_column_merge_and_saturation(self):
        self.assertEqual(column_hits([0x4000] * 8, 0x4000, 8, 64), [0] * 63 + [8])
        hits = column_hits([0x4000, 0, 0x3F00, 0x3F00, 0, 0, 0, 0x4000], 0x4000, 8, 64)
        self.assertEqual((hits[63], hits[62], hits[0], sum(hits)), (2, 2, 4, 8))
        counters = [65530, 65527, 65526, 7] + [0] * 60
        hits = [8, 8, 8, 8] + [0] * 60
        self.assertEqual(column_update(counters, hits)[:4], [65535, 65535, 65534, 15])
        self.assertEqual(column_update(counters, hits, write_only=True)[:4], [8, 8, 8, 8])

    def window_counts(self, rows):
        config = Config(hist_frames={64: 5, 48: 4, 32: 3}[rows], row_shift=6)
        amplitudes = amplitudes_by_row(15, config, rows)
        expected = [[0] * rows for _ in range(128)]
        bins = []
        for column in range(128):
            first_row = (3 * column + 1) % rows
            second_row = (5 * column + 7) % rows
            bins += [amplitudes[first_row]] * 6 + [amplitudes[second_row]] * 2
            expected[column][first_row] += 6 * config.hist_frames
            expected[column][second_row] += 2 * config.hist_frames
        return config, frame_from_bins(bins), expected

    def check_drain(self, rows):
        config, inputs, expected = self.window_counts(rows)
        engine = Engine(hist_rows=rows, config=config)
        for number in range(config.hist_frames):
            out = engine.frame(*inputs, 15)
            self.assertEqual((out["swap"], out["hist"]), (False, []))
        out = engine.frame(*inputs, 15)
        self.assertTrue(out["swap"])
        beats = []
        for column in range(128):
            for q in range(rows // 4):
                counts = expected[column][4 * q:4 * q + 4]
                beats.append(counts[0] | counts[1] << 16 | counts[2] << 32 | counts[3] << 48)
        self.assertEqual(len(out["hist"]), 128 * rows // 4)
        self.assertEqual(out["hist_last_index"], len(out["hist"]) - 1)
        self.assertEqual(out["hist"], beats)

    def test_drain_order_64_rows(self):
        self.check_drain(64)

    def test_drain_order_48_rows(self):
        self.check_drain(48)

    def test_drain_order_32_rows(self):
        self.check_drain(32)

    def test_counter_saturation(self):
        engine = Engine(config=Config(hist_frames=5))
        inputs = steady_frame(0)
        engine.frame(*inputs, 0)
        engine.sets[0][0:3] = [65520, 65500, 65499]
        engine.sets[0][64] = 65503
        engine.sets[0][128] = 65502
        for _ in range(4):
            self.assertFalse(engine.frame(*inputs, 0)["swap"])
        out = engine.frame(*inputs, 0)
        self.assertEqual(fields(out["hist"][0])[:4], [COUNTER_MAX, 65500, 65499, 0])
        self.assertEqual(fields(out["hist"][16])[:4], [COUNTER_MAX, 0, 0, 0])
        self.assertEqual(fields(out["hist"][32])[:4], [65534, 0, 0, 0])
        self.assertEqual(fields(out["hist"][48])[:4], [40, 0, 0, 0])

    def test_first_window_writes_without_reading(self):
        config = Config(hist_frames=5)
        engine = Engine(config=config)
        for _ in range(3):
            engine.frame(*steady_frame(1 << 16), 15)
        engine.resync()
        for _ in range(5):
            engine.frame(*steady_frame(0), 0)
        out = engine.frame(*steady_frame(0), 0)
        self.assertEqual(fields(out["hist"][0])[0], 40)
        self.assertEqual(sum(sum(fields(beat)) for beat in out["hist"]), 40 * 128)

    def test_deferred_swap(self):
        engine = Engine(config=Config(hist_frames=5))
        inputs = steady_frame(0)
        swaps = []
        overruns = []
        drains = {}
        for number in range(22):
            out = engine.frame(*inputs, 0, drain_finished=not 6 <= number <= 11)
            if out["swap"]:
                swaps.append(number)
                drains[number] = fields(out["hist"][0])[0]
            if out["overrun"]:
                overruns.append(number)
        self.assertEqual(swaps, [5, 12, 17])
        self.assertEqual(overruns, [10, 11])
        self.assertEqual(drains, {5: 40, 12: 56, 17: 40})

    def test_finished_flag_ignored_without_drain(self):
        engine = Engine(config=Config(hist_frames=5))
        outputs = [engine.frame(*steady_frame(0), 0, drain_finished=False) for _ in range(6)]
        self.assertTrue(outputs[5]["swap"])
        self.assertFalse(any(out["overrun"] for out in outputs))

    def test_mapping_and_window_latched(self):
        engine = Engine(config=Config(hist_frames=5))
        inputs = steady_frame(1 << 16)
        swaps = {}
        for number in range(18):
            commit = Config(hist_frames=6, ref_level=0x4000 + 0x800) if number == 2 else None
            out = engine.frame(*inputs, 16, commit=commit)
            if out["swap"]:
                swaps[number] = [fields(out["hist"][q])[:4] for q in range(16)]
        self.assertEqual(list(swaps), [5, 11, 17])
        self.assertEqual(swaps[5][15][3], 40)
        self.assertEqual(swaps[11][13][3], 48)
        self.assertEqual(swaps[11][15][3], 0)

    def test_refused_commits(self):
        with self.assertRaises(ValueError):
            Engine(config=Config(hist_frames=4))
        with self.assertRaises(ValueError):
            Engine(hist_rows=32).frame(*steady_frame(0), 0, commit=Config(hist_frames=2))
        with self.assertRaises(ValueError):
            Engine(config=Config(trace_frames=0))
        Engine(hist_rows=48, config=Config(hist_frames=4))
        Engine(hist_rows=32, config=Config(hist_frames=3))


class TraceTest(unittest.TestCase):
    def random_frames(self, count, seed):
        generator = random.Random(seed)
        frames = []
        for _ in range(count):
            frames.append([[generator.randrange(-(1 << 12) + 1, 1 << 12) for _ in range(PAIRS)]
                           for _ in range(4)])
        return frames

    def test_dump_every_frame(self):
        engine = Engine()
        frames = self.random_frames(5, 11)
        outputs = [engine.frame(*inputs, 12) for inputs in frames]
        self.assertEqual([out["dump"] for out in outputs], [False, True, True, True, True])
        self.assertEqual(outputs[0]["trace"], [])
        for number in range(1, 5):
            trace = outputs[number]["trace"]
            self.assertEqual(len(trace), PAIRS)
            i0, q0, i1, q1 = frames[number - 1]
            for pair in range(PAIRS):
                level0 = power_level(i0[pair], q0[pair], 12)
                level1 = power_level(i1[pair], q1[pair], 12)
                values = fields(trace[pair])
                self.assertEqual(values[0:2] + values[3:5], [level0, level0, level1, level1])
                self.assertEqual(trace[pair] >> 96, 0)
        first = outputs[1]["trace"]
        for pair in range(0, PAIRS, 37):
            level0 = power_level(frames[0][0][pair], frames[0][1][pair], 12)
            self.assertLessEqual(abs(fields(first[pair])[2] - level0), 2)

    def test_dump_every_third_frame(self):
        engine = Engine(config=Config(trace_frames=3))
        frames = self.random_frames(10, 12)
        outputs = [engine.frame(*inputs, 12) for inputs in frames]
        self.assertEqual([n for n, out in enumerate(outputs) if out["dump"]], [3, 6, 9])
        self.assertEqual([n for n, out in enumerate(outputs) if out["trace"]], [3, 6, 9])
        for dump, first in ((3, 0), (6, 3), (9, 6)):
            for pair in range(0, PAIRS, 13):
                peak = max(power_level(frames[n][2][pair], frames[n][3][pair], 12) for n in range(first, dump))
                self.assertEqual(fields(outputs[dump]["trace"][pair])[3], peak)
        pair = 5
        samples = [to_average(frames[n][0][pair] ** 2 + frames[n][1][pair] ** 2, 12) for n in range(3, 6)]
        average = samples[0]
        for sample in samples[1:]:
            average = average_update(average, sample, 4)
        self.assertEqual(fields(outputs[6]["trace"][pair])[1], average_level(average))

    def test_interval_latched(self):
        engine = Engine(config=Config(trace_frames=3))
        dumps = []
        for number in range(12):
            commit = Config(trace_frames=2) if number == 4 else None
            if engine.frame(*steady_frame(100), 0, commit=commit)["dump"]:
                dumps.append(number)
        self.assertEqual(dumps, [3, 6, 8, 10])

    def test_beat_layout(self):
        bin0 = BinState(0x1234, (0, 1 << 20), 0, FULL_SCALE)
        bin1 = BinState(0xABCD, (3, 1 << 25), 0, 0)
        beat = trace_beat(bin0, bin1, 0x4000)
        self.assertEqual(fields(beat), [0x1234, 20 * 256, 0x4000, 0xABCD, 28 * 256, 0])
        self.assertEqual(qp_level(MAGNITUDE_MAX, 0xFF00), 65535)
        self.assertEqual(qp_level(1, 0x100), 0)
        self.assertEqual(state_word(BinState(1, (2, 3), 4, 5)), 1 | (2 << 26 | 3) << 16 | 4 << 48 | 5 << 88)

    def test_qp_scale_only_with_restart(self):
        engine = Engine()
        inputs = steady_frame(100000)
        level = power_level(100000, 0, 5)
        quasi_peaks = []
        for number in range(9):
            commit = None
            restart = False
            if number == 3:
                commit = Config(qp_scale=30000)
            if number == 6:
                commit = Config(qp_scale=30000)
                restart = True
            out = engine.frame(*inputs, 5, commit=commit, qp_restart=restart)
            if out["trace"]:
                quasi_peaks.append(fields(out["trace"][0])[2])
        for value in quasi_peaks[:6]:
            self.assertLessEqual(abs(value - level), 2)
        self.assertEqual(quasi_peaks[6:], [0, 0])

    def test_rescaled_restart_keeps_units(self):
        engine = Engine()
        inputs = steady_frame(100000)
        level = power_level(100000, 0, 5)
        engine.frame(*inputs, 5)
        out = engine.frame(*inputs, 5, commit=Config(qp_scale=0x3000), qp_restart=True)
        self.assertLessEqual(abs(fields(out["trace"][0])[2] - level), 2)
        out = engine.frame(*inputs, 5)
        self.assertLessEqual(abs(fields(out["trace"][0])[2] - level), 2)
        self.assertEqual(engine.qp_scale, 0x3000)

    def test_reset_and_resync(self):
        engine = Engine()
        engine.frame(*steady_frame(100), 0, commit=Config(trace_frames=2))
        engine.reset()
        self.assertEqual(engine.shadow, Config())
        out = engine.frame(*steady_frame(100), 0, commit=Config(), qp_restart=True)
        self.assertEqual((out["frame"], out["dump"]), (0, False))
        self.assertTrue(engine.frame(*steady_frame(100), 0)["dump"])
        engine.frame(*steady_frame(100), 0, commit=Config(trace_frames=2, qp_scale=0x5000))
        engine.resync()
        self.assertEqual(engine.shadow, Config(trace_frames=2, qp_scale=0x5000))
        outputs = [engine.frame(*steady_frame(100), 0) for _ in range(3)]
        self.assertEqual([out["dump"] for out in outputs], [False, False, True])
        self.assertEqual(engine.qp_scale, 0x5000)

    def test_no_frame_before_the_reload(self):
        engine = Engine()
        engine.frame(*steady_frame(100), 0, commit=Config(trace_frames=100, qp_scale=0x3000))
        engine.reset()
        # fft_start before the reload is ignored, so the model refuses a frame without it
        with self.assertRaises(ValueError):
            engine.frame(*steady_frame(100), 0)
        out = engine.frame(*steady_frame(100), 0, commit=Config(trace_frames=100, qp_scale=0x3000), qp_restart=True)
        self.assertEqual(out["frame"], 0)
        self.assertEqual((engine.qp_scale, engine.next_dump), (0x3000, 100))
        # a register block reset before the reload ends the wait on the defaults
        engine.reset()
        engine.reload_withdrawn()
        engine.frame(*steady_frame(100), 0)
        self.assertEqual((engine.qp_scale, engine.next_dump), (0x4000, 1))

    def test_restart_dump_converts_with_the_old_scale(self):
        # one-frame interval, a steady tone, and a quasi-peak restart with a new scale in a dump frame:
        # the dump reads states built in the old scale and must convert them with it
        engine = Engine(config=Config(trace_frames=1, qp_scale=0x2800))
        inputs = steady_frame(100000)
        level = power_level(100000, 0, 5)
        for _ in range(3):
            engine.frame(*inputs, 5)
        out = engine.frame(*inputs, 5, commit=Config(trace_frames=1, qp_scale=0x3800), qp_restart=True)
        self.assertTrue(out["dump"])
        self.assertLessEqual(abs(fields(out["trace"][0])[2] - level), 2)
        out = engine.frame(*inputs, 5)
        self.assertLessEqual(abs(fields(out["trace"][0])[2] - level), 2)


if __name__ == "__main__":
    unittest.main()
