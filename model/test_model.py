# ============================================================================
# test_model.py : hand-computed checks of the reference model
# ============================================================================

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import niwot_model as m


def constant_window(i, q, ports=(0, 1, 2, 3)):
    samples = [None] * m.PORTS
    for port in ports:
        samples[port] = np.tile(np.array([i, q]), (m.FRAMES, m.SUBS, 1))
    return samples


class GainMultiply(unittest.TestCase):

    def test_unity(self):
        for x in (-2048, -1, 0, 1, 2047):
            self.assertEqual(m.gain_multiply(x, 4096), (x, False))

    def test_saturation_positive(self):
        self.assertEqual(m.gain_multiply(1023, 8192), (2046, False))
        self.assertEqual(m.gain_multiply(1024, 8192), (2047, True))
        self.assertEqual(m.gain_multiply(2047, 16383), (2047, True))

    def test_saturation_negative(self):
        self.assertEqual(m.gain_multiply(-1024, 8192), (-2048, False))
        self.assertEqual(m.gain_multiply(-1025, 8192), (-2048, True))
        self.assertEqual(m.gain_multiply(-2048, 16383), (-2048, True))

    def test_rounding_half(self):
        self.assertEqual(m.gain_multiply(1, 2048), (1, False))
        self.assertEqual(m.gain_multiply(-1, 2048), (0, False))
        self.assertEqual(m.gain_multiply(3, 2048), (2, False))
        self.assertEqual(m.gain_multiply(-3, 2048), (-1, False))
        self.assertEqual(m.gain_multiply(1, 2047), (0, False))

    def test_zero_gain(self):
        self.assertEqual(m.gain_multiply(-2048, 0), (0, False))

    def test_overload_either_component(self):
        self.assertEqual(m.scale_sample(0, 1024, 8192), (0, 2047, True))
        self.assertEqual(m.scale_sample(100, 0, 8192), (200, 0, False))

    def test_range_checked(self):
        with self.assertRaises(ValueError):
            m.gain_multiply(2048, 4096)
        with self.assertRaises(ValueError):
            m.gain_multiply(0, 16384)


class LogPower(unittest.TestCase):

    def test_values(self):
        cases = {0: 0, 1: 0, 2: 8, 3: 12, 7: 22, 8: 24, 640000: 153,
                 1 << 29: 232, (1 << 30) - 1: 239}
        for s, p in cases.items():
            self.assertEqual(m.log_power(s), p, s)


class PlannedGain(unittest.TestCase):

    def test_values(self):
        target = 192
        cases = {0: 4096, 15: 7845, 16: 8192, 31: 15690, 32: 16383,
                 -1: 3922, -16: 2048, -17: 1961, -255: 0}
        for d, g in cases.items():
            self.assertEqual(m.planned_gain(target - d, target), g, d)

    def test_mantissa_table(self):
        for f in range(16):
            self.assertEqual(m.MANT[f], round(4096 * 2 ** (f / 16)))


class AgcUpdate(unittest.TestCase):

    # s = 2**26 gives P = 208, so target 192 plans 2048 and target 208 plans 4096
    S = 1 << 26

    def test_cut_above_plan(self):
        self.assertEqual(m.agc_update(self.S, True, 4096, 3, 192, 64, 4, True), (2048, 4))
        self.assertEqual(m.agc_update(self.S, False, 4096, 3, 192, 64, 4, True), (2048, 2))

    def test_raise_one_step(self):
        self.assertEqual(m.agc_update(self.S, False, 1000, 0, 208, 64, 4, True), (1064, 0))

    def test_raise_limited_by_plan(self):
        self.assertEqual(m.agc_update(self.S, False, 4090, 0, 208, 64, 4, True), (4096, 0))
        self.assertEqual(m.agc_update(self.S, False, 4096, 0, 208, 64, 4, True), (4096, 0))

    def test_hold_blocks_raise(self):
        self.assertEqual(m.agc_update(self.S, False, 1000, 3, 208, 64, 4, True), (1000, 2))

    def test_overload_reloads_hold(self):
        self.assertEqual(m.agc_update(self.S, True, 1000, 0, 208, 64, 4, True), (1000, 4))

    def test_disabled(self):
        self.assertEqual(m.agc_update(self.S, False, 4096, 2, 192, 64, 4, False), (4096, 2))
        self.assertEqual(m.agc_update(self.S, True, 4096, 0, 192, 64, 4, False), (4096, 0))


class BlockWindows(unittest.TestCase):

    def setUp(self):
        self.block = m.Block()

    def test_reset_state(self):
        block = self.block
        self.assertTrue((block.gains == 4096).all())
        self.assertTrue((block.holds == 0).all())
        self.assertEqual(block.axi_read(m.REG_ID), (0x4E414743, m.OKAY))
        self.assertEqual(block.axi_read(m.REG_CONTROL), (0xF0, m.OKAY))
        self.assertEqual(block.axi_read(m.REG_AGC_TARGET), (0xC0, m.OKAY))
        self.assertEqual(block.axi_read(m.HIST_BASE + 4 * 17), (0, m.OKAY))

    def test_axi_errors(self):
        block = self.block
        self.assertEqual(block.axi_write(m.REG_ID, 1), m.SLVERR)
        self.assertEqual(block.axi_write(m.REG_AGC_STEP, 5, strb=0x3), m.SLVERR)
        self.assertEqual(block.axi_read(m.REG_AGC_STEP), (64, m.OKAY))
        self.assertEqual(block.axi_read(0x0030)[1], m.SLVERR)
        self.assertEqual(block.axi_read(0x7000)[1], m.SLVERR)
        self.assertEqual(block.axi_read(m.REG_CONTROL + 1)[1], m.SLVERR)
        self.assertEqual(block.axi_write(m.ACC_BASE, 1), m.SLVERR)
        self.assertEqual(block.axi_write(m.GAIN_BASE + 4 * (256 * 2 + 5), 0xFFFF), m.OKAY)
        self.assertEqual(block.read_gain(2, 5), 0x3FFF)

    def test_first_window_then_update(self):
        block = self.block
        block.axi_write(m.REG_CONTROL, 0xF1)

        # P = 153, D = 39, plan saturates, so the gain rises by one step
        first = block.run_window(constant_window(100, 0))
        self.assertTrue((first.gain_new == 4096).all())
        self.assertEqual(first.hist_added.sum(), 0)
        self.assertEqual(int(first.power[0, 0]), 640000)
        self.assertEqual(first.beam_word(0, 0, 0), m.pack_pair(100, 0, 100, 0))

        second = block.run_window(constant_window(100, 0))
        self.assertTrue((second.gain_start == 4096).all())
        self.assertTrue((second.gain_new == 4160).all())
        self.assertEqual(second.beam_word(5, 3, 9, True, False), m.pack_pair(102, 0, 100, 0))
        self.assertEqual(len(second.beam_options(5, 3, 9)), 4)
        self.assertEqual(second.hist_added[153], 1024)
        self.assertEqual(block.read_accumulator(1, 7), 640000)

        block.request_histogram_swap()
        self.assertEqual(block.read_histogram(153), 1024)
        self.assertEqual(block.read_histogram(152), 0)

    def test_missing_port_has_no_valid_page(self):
        block = self.block
        block.axi_write(m.REG_CONTROL, 0xF1)
        block.run_window(constant_window(100, 0, ports=(0, 1, 2)))
        result = block.run_window(constant_window(100, 0))
        self.assertTrue((result.gain_new[3] == 4096).all())
        self.assertTrue((result.gain_new[0] == 4160).all())
        self.assertEqual(result.hist_added[153], 768)
        self.assertEqual(result.beam_word(0, 3, 0), m.pack_pair(100, 0, 100, 0))

    def test_beam_map_swap(self):
        block = self.block
        for k in range(m.PAIRS):
            # even slot: beams 0..3 from ports 3,2,1,0; odd slot: all from port 1
            block.write_map(k, 0b00011011 | 0b01010101 << 8)
        self.assertEqual(block.axi_read(m.MAP_BASE + 4)[0], 0x551B)

        samples = [np.full((m.FRAMES, m.SUBS, 2), 10 * (port + 1)) for port in range(4)]
        block.request_map_swap()
        result = block.run_window(samples, map_swap_at=10)
        self.assertEqual(result.beam_word(9, 0, 3), m.pack_pair(10, 10, 10, 10))
        self.assertEqual(result.beam_word(10, 0, 3), m.pack_pair(40, 40, 20, 20))
        self.assertEqual(result.beam_word(10, 3, 3), m.pack_pair(10, 10, 20, 20))
        self.assertEqual(block.map_page, 1)
        self.assertEqual(tuple(result.beam_old[10, 0, 7]), (20, 20))
        self.assertEqual(tuple(result.beam_new[63, 2, 6]), (20, 20))
        self.assertIsNone(block.read_map(0))

    def test_overload_depends_on_switch(self):
        block = self.block
        block.axi_write(m.REG_CONTROL, 0xF1)
        block.axi_write(m.REG_AGC_TARGET, 255)
        block.run_window(constant_window(2040, 0))

        # Gain 4096 -> 4160 makes 2040 saturate, so the sticky bit needs the switch
        result = block.run_window(constant_window(2040, 0))
        self.assertEqual(int(result.gain_new[0, 0]), 4160)
        self.assertEqual(int(result.overload[0, 0]), -1)
        self.assertEqual(len(block.unresolved()), 1024)
        with self.assertRaises(m.ModelError):
            block.run_window(constant_window(2040, 0))

        block.set_switch(3)
        self.assertEqual(block.unresolved(), [])
        third = block.run_window(constant_window(2040, 0))
        self.assertEqual(int(third.gain_new[0, 0]), 4160)
        self.assertEqual(int(third.hold_new[0, 0]), 4)
        self.assertEqual(block.read_accumulator(0, 0), 266342400 | 1 << 30)

    def test_check_beams(self):
        block = self.block
        block.axi_write(m.REG_CONTROL, 0xF1)
        block.run_window(constant_window(100, 0))
        result = block.run_window(constant_window(100, 0))

        observed = [[[result.beam_word(f, b, k, f >= 2, f >= 2) for k in range(m.PAIRS)]
                     for b in range(m.BEAMS)] for f in range(m.FRAMES)]
        mismatches, low, high = result.check_beams(observed)
        self.assertEqual(mismatches, [])
        self.assertTrue((low == 2).all() and (high == 2).all())

        observed[7][1][4] = m.pack_pair(100, 0, 100, 0)
        mismatches, low, high = result.check_beams(observed)
        self.assertEqual(len(mismatches), 2)

    def test_lane_words(self):
        frame = [(s - 128, -s) for s in range(m.SUBS)]
        lanes = m.frame_to_lanes(frame)
        self.assertEqual(lanes[0][0], 0x1000 | (-128 & 0xFFF))
        self.assertEqual(lanes[3][1], -3 & 0xFFF)
        self.assertEqual(m.lanes_to_frame(lanes), frame)


if __name__ == "__main__":
    unittest.main()
