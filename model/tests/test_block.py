"""Lane products, accumulation, framing, drain and columns of the block model."""

import dataclasses
import os
import random
import sys
import unittest
from unittest import mock

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.oxlip import block, corr, fft
from model.oxlip.block import Beat, DrainSettings, SampleLine


def period_lines(receiver, start, value=(0, 0), last_at=127, count=128):
    user = (receiver << 1) | start
    data = block.sample_data(*value)
    return [SampleLine(1, 1 if n == last_at else 0, user, data) for n in range(count)]


def frame_lines(value=(0, 0), periods=64):
    lines = []
    for j in range(periods):
        lines.extend(period_lines(j % 2, 1 if j == 0 else 0, value))
    return lines


def zero_spectrum():
    return [[(0, 0)] * 8 for _ in range(128)]


def column_beats(identity, count=32, first_at=(0,), last_at=31, value=0):
    return [Beat(1 if m == last_at else 0, (identity << 1) | (1 if m in first_at else 0), value)
            for m in range(count)]


class LaneProduct(unittest.TestCase):

    def test_r4_corner(self):
        # review R4: (-32768 - j32768)(-2048 - j2048) has an imaginary part of 2^27
        self.assertEqual(corr.lane_product((-32768, -32768), (-2048, -2048)), (0, 65536))

    def test_corners_fit_18_bits(self):
        for xi in (-32768, 32767):
            for xq in (-32768, 32767):
                for si in (-2048, 2047):
                    for sq in (-2048, 2047):
                        for value in corr.lane_product((xi, xq), (si, sq)):
                            self.assertTrue(-(1 << 17) <= value < (1 << 17))

    def test_rounding_half_up(self):
        self.assertEqual(corr.lane_product((1024, 0), (1, 0)), (1, 0))
        self.assertEqual(corr.lane_product((-1024, 0), (1, 0)), (0, 0))
        self.assertEqual(corr.lane_product((-1025, 0), (1, 0)), (-1, 0))
        self.assertEqual(corr.lane_product((0, 2048), (0, 1)), (-1, 0))

    def test_spectrum_word(self):
        self.assertEqual(corr.spectrum_word((-2048, 2047)), 0x7FF800)
        self.assertEqual(corr.spectrum_point(0x7FF800), (-2048, 2047))


class Accumulation(unittest.TestCase):

    def test_first_period_writes_without_read(self):
        products = [[(k, -k) for k in range(128)] for _ in range(8)]
        self.assertEqual(corr.accumulate(None, products), products)

    def test_saturates_at_24_bits(self):
        top = (1 << 23) - 1
        sums = [[(top - 5, -top)] * 128 for _ in range(8)]
        products = [[(100, -100)] * 128 for _ in range(8)]
        result = corr.accumulate(sums, products)
        self.assertEqual(result[3][7], (top, -(1 << 23)))

    def test_counts_clipped_sums(self):
        top = (1 << 23) - 1
        sums = [[(top - 5, -top)] * 128 for _ in range(8)]
        products = [[(100, -100)] * 128 for _ in range(8)]
        self.assertEqual(corr.accumulate_counted(sums, products)[1], 2 * 8 * 128)

    def test_sums_at_the_limits_do_not_count(self):
        top = (1 << 23) - 1
        sums = [[(top - 100, -top + 99)] * 128 for _ in range(8)]
        products = [[(100, -100)] * 128 for _ in range(8)]
        result, clipped = corr.accumulate_counted(sums, products)
        self.assertEqual(result[0][0], (top, -(1 << 23)))
        self.assertEqual(clipped, 0)
        self.assertEqual(corr.accumulate_counted(None, products)[1], 0)

    def test_frame_never_reaches_24_bits(self):
        # 32 products of at most 2^16 need 22 bits, so no input sets the flag
        largest = 0
        for xi in (-32768, 32767):
            for xq in (-32768, 32767):
                for si in (-2048, 2047):
                    for sq in (-2048, 2047):
                        largest = max(largest, *(abs(v) for v in corr.lane_product((xi, xq), (si, sq))))
        self.assertEqual(largest, 1 << 16)
        self.assertLess(32 * largest, (1 << 23) - 1)

    def test_dc_sample_sum(self):
        # a constant sample is bin 0 only: 100 << 4 = 1600, times 1024/2048 = 800 per period
        spectrum = zero_spectrum()
        spectrum[0] = [(1024, 0)] * 8
        periods = [(j % 2, [(1600, 0)] * 128) for j in range(64)]
        sums = block.frame_sums(periods, spectrum)
        self.assertEqual(sums[0][5][0], (32 * 800, 0))
        self.assertEqual(sums[1][2][1], (0, 0))


class Spillover(unittest.TestCase):

    def settle(self, start, value, leak):
        estimate = start
        for _ in range(500):
            estimate = block.spill_update(estimate, value, leak)
        return estimate

    def test_r3_dead_band(self):
        self.assertEqual(self.settle(0, 100, 4), 93)
        self.assertEqual(self.settle(200, 100, 4), 108)
        self.assertEqual(self.settle(-32768, 100, 4), 93)
        self.assertEqual(self.settle(32767, 100, 4), 108)

    def test_estimate_between_old_and_input(self):
        rng = random.Random(5)
        for _ in range(2000):
            estimate = rng.randint(-32768, 32767)
            value = rng.randint(-32768, 32767)
            leak = rng.randint(1, 4)
            new = block.spill_update(estimate, value, leak)
            self.assertTrue(min(estimate, value) <= new <= max(estimate, value))

    def test_leak_one_halves(self):
        self.assertEqual(block.spill_update(0, 32767, 1), 16384)
        self.assertEqual(block.spill_update(32767, -32768, 1), 0)


class Framing(unittest.TestCase):

    def run_lines(self, lines, frames):
        return block.simulate(lines, zero_spectrum(), [DrainSettings()] * frames)

    def test_one_frame(self):
        outcome = self.run_lines(frame_lines(), 1)
        self.assertEqual(outcome.counts.frames_taken, 1)
        self.assertEqual(outcome.counts.periods_taken, 64)
        self.assertEqual(len(outcome.rp_beats), 16 * 64)

    def test_gap_inside_period(self):
        lines = frame_lines(periods=3)
        lines[2 * 128 + 40] = SampleLine()
        outcome = self.run_lines(lines + frame_lines(), 1)
        self.assertEqual(outcome.counts.framing_errors, 1)
        self.assertEqual(outcome.counts.framing_dropped, 1)
        self.assertEqual(outcome.counts.periods_taken, 2 + 64)

    def test_early_and_missing_tlast(self):
        early = frame_lines(periods=1) + period_lines(1, 0, last_at=90, count=91) + [SampleLine()] * 40
        missing = frame_lines(periods=2) + period_lines(0, 0, last_at=None) + [SampleLine()]
        outcome = self.run_lines(early + missing + frame_lines(), 1)
        self.assertEqual(outcome.counts.framing_errors, 2)
        self.assertEqual(outcome.counts.frames_taken, 1)

    def test_start_of_frame_inside_discarded_slots(self):
        early = frame_lines(periods=1) + period_lines(1, 0, last_at=90, count=91)
        outcome = self.run_lines(early + frame_lines(), 0)
        self.assertEqual(outcome.counts.framing_errors, 1)
        self.assertEqual(outcome.counts.frames_taken, 0)

    def test_wrong_receiver(self):
        lines = frame_lines(periods=3) + period_lines(0, 0) + [SampleLine()] + frame_lines()
        outcome = self.run_lines(lines, 1)
        self.assertEqual(outcome.counts.framing_errors, 1)
        self.assertEqual(outcome.counts.frames_taken, 1)

    def test_start_of_frame_mid_frame(self):
        outcome = self.run_lines(frame_lines(periods=9) + frame_lines(), 1)
        self.assertEqual(outcome.counts.framing_errors, 1)
        self.assertEqual(outcome.counts.frames_taken, 1)
        self.assertEqual(outcome.counts.periods_taken, 9 + 64)

    def test_periods_outside_frame(self):
        lines = period_lines(0, 0) + frame_lines() + period_lines(0, 0) + period_lines(1, 0)
        outcome = self.run_lines(lines, 1)
        self.assertEqual(outcome.counts.framing_errors, 0)
        self.assertEqual(outcome.counts.frames_taken, 1)


class Drain(unittest.TestCase):

    def test_beat_layout(self):
        spectrum = zero_spectrum()
        spectrum[0] = [(1024, 0)] * 8
        settings = [DrainSettings(shift=0, leak=1, rp_id=0x5A), DrainSettings(shift=0, leak=1, rp_id=0x01)]
        lines = frame_lines((100, 0)) + frame_lines((100, 0))
        outcome = block.simulate(lines, spectrum, settings)
        beats = outcome.rp_beats
        self.assertEqual(len(beats), 2 * 16 * 64)

        # profile 9 is receiver 1, code 1, of frame 0
        profile = beats[9 * 64:10 * 64]
        self.assertEqual(profile[0].user, 1 | (1 << 1) | (1 << 4) | (0 << 5) | (0x5A << 9))
        self.assertEqual(profile[1].user, profile[0].user & ~1)
        self.assertEqual([beat.last for beat in profile], [0] * 63 + [1])
        second = beats[(16 + 3) * 64]
        self.assertEqual(second.user, 1 | (3 << 1) | (1 << 5) | (0x01 << 9))

        # a bin 0 sum of 25600 is 200 in every range bin, and the first estimates are 0
        points = []
        for beat in profile:
            points.append(block.unpack_point(beat.data))
            points.append(block.unpack_point(beat.data >> 32))
        self.assertEqual(set(points), {(200, 0)})

        # the second frame subtracts the estimate of 100 that the first left in bins 0 to 15
        later = beats[(16 + 9) * 64]
        self.assertEqual(block.unpack_point(later.data), (100, 0))
        self.assertEqual(block.unpack_point(later.data >> 32), (200, 0))

    def test_shift_rounds_and_saturates(self):
        spectrum = zero_spectrum()
        spectrum[0] = [(1024, 0), (-2048, 0)] + [(0, 0)] * 6
        lines = frame_lines((2047, 0))
        outcome = block.simulate(lines, spectrum, [DrainSettings(shift=0, leak=4)])
        second = block.unpack_point(outcome.rp_beats[64].data >> 32)
        self.assertEqual(second, (fft.round_shift(-32768, 7), 0))

    def test_late_drop_keeps_frame_number(self):
        # The dropped frame keeps its number, so the next one sent is frame 2.
        lines = frame_lines() * 3
        outcome = block.simulate(lines, zero_spectrum(), [DrainSettings()] * 3, late_drops=(1,))
        self.assertEqual(outcome.counts.frames_dropped, 1)
        self.assertEqual(outcome.counts.periods_taken, 64 + 2 + 64)
        self.assertEqual(len(outcome.rp_beats), 2 * 16 * 64)
        self.assertEqual((outcome.rp_beats[0].user >> 5) & 15, 0)
        self.assertEqual((outcome.rp_beats[16 * 64].user >> 5) & 15, 2)

    def test_framing_drop_keeps_frame_number(self):
        # A frame cut by a framing error (tlast early in its first period) also takes a number.
        broken = frame_lines()
        broken[5] = dataclasses.replace(broken[5], last=1)
        outcome = block.simulate(broken + frame_lines(), zero_spectrum(), [DrainSettings()])
        self.assertEqual(outcome.counts.frames_taken, 1)
        self.assertEqual((outcome.rp_beats[0].user >> 5) & 15, 1)

    def test_settings_count_must_match(self):
        with self.assertRaises(ValueError):
            block.simulate(frame_lines(), zero_spectrum(), [])


class SaturationEvents(unittest.TestCase):

    def dc_spectrum(self):
        spectrum = zero_spectrum()
        spectrum[0] = [(1024, 0), (-2048, 0)] + [(0, 0)] * 6
        return spectrum

    def test_transform_input_clips(self):
        # bin 0 sums of 32 * 16376 and 32 * -32752 exceed 16 bits at shift 0
        outcome = block.simulate(frame_lines((2047, 0)), self.dc_spectrum(), [DrainSettings(shift=0)])
        self.assertEqual(outcome.counts.xfe_clipped, 4)
        self.assertEqual(outcome.counts.acc_clipped, 0)

    def test_transform_input_fits(self):
        outcome = block.simulate(frame_lines((2047, 0)), self.dc_spectrum(), [DrainSettings(shift=5)])
        self.assertEqual(outcome.counts.xfe_clipped, 0)
        self.assertEqual(outcome.counts.acc_clipped, 0)

    def test_rounding_carry_counts(self):
        outcome = block.Outcome()
        drain = block.Drain(outcome)
        sums = [(65535, -65536), (65534, -65537)] + [(0, 0)] * 126
        drain.profile(sums, DrainSettings(shift=1), 0)
        # 65535 rounds to 32768 and -65537 to -32768
        self.assertEqual(outcome.counts.xfe_clipped, 1)

    def test_doppler_input_never_clips(self):
        beats = column_beats(9, value=0x8000_8000_8000_8000)
        outcome = block.simulate([], zero_spectrum(), [], column_beats=beats)
        self.assertEqual(outcome.counts.columns_done, 1)
        self.assertEqual(outcome.counts.xfe_clipped, 0)

    def test_undrained_periods_count(self):
        # With 16-bit sums, three periods of 16376 clip. Only the dropped
        # frame and the unfinished one carry them.
        spectrum = self.dc_spectrum()
        with mock.patch.object(corr, "SUM_BITS", 16):
            clean = block.simulate(frame_lines(), spectrum, [DrainSettings()])
            dropped = block.simulate(frame_lines((2047, 0), periods=9) + frame_lines(), spectrum,
                                     [DrainSettings()])
            unfinished = block.simulate(frame_lines((2047, 0), periods=9), spectrum, [])
        self.assertEqual(clean.counts.acc_clipped, 0)
        self.assertEqual(dropped.counts.framing_dropped, 1)
        self.assertGreater(dropped.counts.acc_clipped, 0)
        self.assertEqual(unfinished.counts.frames_taken, 0)
        self.assertEqual(unfinished.counts.acc_clipped, dropped.counts.acc_clipped)


class Columns(unittest.TestCase):

    def run_beats(self, beats):
        return block.simulate([], zero_spectrum(), [], column_beats=beats)

    def test_good_column(self):
        outcome = self.run_beats(column_beats(0x1234, value=0x0000_0100_0000_0100))
        self.assertEqual(len(outcome.dop_beats), 32)
        self.assertEqual(outcome.dop_beats[0].user, (0x1234 << 1) | 1)
        self.assertEqual(outcome.dop_beats[31].last, 1)
        # a constant 256 is 256 in Doppler bin 0 (position 0)
        self.assertEqual(block.unpack_point(outcome.dop_beats[0].data), (256, 0))

    def test_errors(self):
        beats = column_beats(1, count=5)[1:]
        beats += column_beats(2, count=10) + column_beats(3)
        beats += column_beats(4, count=20, last_at=19)
        beats += column_beats(5, count=33, last_at=32)
        beats += column_beats(6, count=1, last_at=0)
        beats += column_beats(7)
        outcome = self.run_beats(beats)
        self.assertEqual(outcome.counts.col_errors, 4)
        self.assertEqual(outcome.counts.columns_done, 1)
        self.assertEqual(outcome.dop_beats[0].user >> 1, 7)


if __name__ == "__main__":
    unittest.main()
