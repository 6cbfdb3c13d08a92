# Reference model checks

import os
import random
import struct
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import wue_model as wm


def bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


class NumberRules(unittest.TestCase):

    def test_exact_zero_sums(self):
        self.assertEqual(wm.add(bits(1.5), bits(-1.5)), 0x00000000)
        self.assertEqual(wm.add(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(wm.add(0x00000000, 0x80000000), 0x00000000)

    def test_nan_is_canonical(self):
        self.assertEqual(wm.add(0x7F800000, 0xFF800000), wm.QNAN)
        self.assertEqual(wm.mul(0x00000000, 0x7F800000), wm.QNAN)
        self.assertEqual(wm.add(0xFFC12345, bits(1.0)), wm.QNAN)

    def test_subnormal_input_is_zero(self):
        self.assertEqual(wm.add(0x00000001, bits(1.0)), bits(1.0))
        self.assertEqual(wm.mul(0x80000005, bits(2.0)), 0x80000000)

    def test_tiny_result_flushes(self):
        smallest = 0x00800000
        self.assertEqual(wm.mul(smallest, bits(0.5)), 0x00000000)
        self.assertEqual(wm.mul(smallest | 0x80000000, bits(0.5)), 0x80000000)

    def test_overflow_is_infinite(self):
        self.assertEqual(wm.mul(wm.MAX_FINITE, bits(2.0)), 0x7F800000)
        self.assertEqual(wm.add(wm.MAX_FINITE, 0x73800000), 0x7F800000)

    def test_ties_to_even(self):
        self.assertEqual(wm.add(bits(1.0), 0x33800000), bits(1.0))
        self.assertEqual(wm.add(0x3F800001, 0x33800000), 0x3F800002)

    def test_matches_host_float_on_normals(self):
        generator = random.Random(5)
        for _ in range(3000):
            a = generator.uniform(-1e3, 1e3)
            b = generator.uniform(-1e3, 1e3)
            a32 = struct.unpack(">f", struct.pack(">f", a))[0]
            b32 = struct.unpack(">f", struct.pack(">f", b))[0]
            self.assertEqual(wm.add(bits(a32), bits(b32)), bits(a32 + b32))
            self.assertEqual(wm.mul(bits(a32), bits(b32)), bits(a32 * b32))


class ReciprocalSquareRoot(unittest.TestCase):

    def test_table_range(self):
        self.assertEqual(wm.RSQRT_TABLE[0], 510)
        self.assertEqual(wm.RSQRT_TABLE[127], 257)
        self.assertEqual(min(wm.RSQRT_TABLE), 257)

    def test_one(self):
        # Y = 510, t = 260100/2**18, u = 1.5 - t/2 rounded, y1 = (510/512) * u rounded
        self.assertEqual(wm.rsqrt(bits(1.0)), (0x3F7FFE80, False))

    def test_four_scales_by_half(self):
        self.assertEqual(wm.rsqrt(bits(4.0)), (0x3EFFFE80, False))

    def test_specials(self):
        self.assertEqual(wm.rsqrt(0x00000000), (wm.MAX_FINITE, True))
        self.assertEqual(wm.rsqrt(0x80000000), (wm.MAX_FINITE, True))
        self.assertEqual(wm.rsqrt(0x00000010), (wm.MAX_FINITE, True))
        self.assertEqual(wm.rsqrt(0x7F800000), (0x00000000, False))
        self.assertEqual(wm.rsqrt(0xFF800000), (wm.QNAN, False))
        self.assertEqual(wm.rsqrt(bits(-2.0)), (wm.QNAN, False))
        self.assertEqual(wm.rsqrt(0x7FC00001), (wm.QNAN, False))

    def test_accuracy(self):
        generator = random.Random(9)
        for _ in range(2000):
            x = generator.uniform(1e-6, 1e6)
            result = struct.unpack(">f", struct.pack(">I", wm.rsqrt(bits(x))[0]))[0]
            self.assertLess(abs(result * x ** 0.5 - 1.0), 1e-4)


class StochasticRounding(unittest.TestCase):

    def test_carry(self):
        self.assertEqual(wm.round_bf16(0x3F808000, 0x8000), 0x3F81)
        self.assertEqual(wm.round_bf16(0x3F808000, 0x7FFF), 0x3F80)

    def test_largest_finite_carries_to_infinity(self):
        self.assertEqual(wm.round_bf16(0x7F7FFFFF, 1), 0x7F80)

    def test_nan(self):
        self.assertEqual(wm.round_bf16(wm.QNAN, 0), 0x7FC0)

    def test_lfsr_step(self):
        self.assertEqual(wm.lfsr_next(wm.LFSR_RESET), (0x2545F491 >> 1) ^ 0x80200003)
        self.assertEqual(wm.lfsr_next(0x2), 0x1)


class Window(unittest.TestCase):

    def setUp(self):
        self.engine = wm.Engine()
        for row in range(64):
            self.engine.rows[row] = 0
        self.engine.commit([0] * 6)

    def order(self, bank):
        return [item[2] for item in self.engine.queues[bank] if item[0] == "update"]

    def test_same_row_pairs_take_one_entry(self):
        self.engine.beat([(1, 0, 12, 0x3F80), (1, 0, 5, 0x3F80), (1, 0, 12, 0x4000), (0, 0, 0, 0)], False)
        self.assertEqual(len(self.engine.window), 2)
        self.assertEqual(self.engine.window[0].sums[0], bits(3.0))

    def test_hit_is_never_evicted(self):
        for row in range(24):
            self.engine.beat([(1, 0, 4 * row, 0x3F80)] + [(0, 0, 0, 0)] * 3, False)
        self.engine.beat([(1, 0, 4 * 30, 0x3F80), (1, 0, 0, 0x3F80), (0, 0, 0, 0), (0, 0, 0, 0)], False)
        self.assertEqual(self.order(0), [1])
        self.assertEqual(self.engine.window[-1].row, 0)
        self.assertEqual(self.engine.window[-1].hits, 2)

    def test_alternate_sums(self):
        for _ in range(3):
            self.engine.beat([(1, 0, 8, 0x3F80)] + [(0, 0, 0, 0)] * 3, False)
        self.assertEqual(self.engine.window[0].sums, [bits(2.0), bits(1.0)])

    def test_reserved_pair_dropped(self):
        self.engine.beat([(1, 3, 8, 0x3F80)] + [(0, 0, 0, 0)] * 3, True)
        self.assertEqual(self.engine.errors, 1)
        self.engine.flush()
        self.assertEqual(self.engine.lanes[0], [wm.lane_marker(0, 0)])

    def test_error_count_saturates(self):
        dropped = [(1, 1, 8, 0x3F80)] * 4
        for _ in range(16400):
            self.engine.beat(dropped, False)
        self.assertEqual(self.engine.errors, 0xFFFF)

    def test_full_window_takes_last_beat(self):
        for row in range(24):
            self.engine.beat([(1, 0, row, 0x3F80)] + [(0, 0, 0, 0)] * 3, False)
        self.engine.beat([(1, 0, 24 + k, 0x3F80) for k in range(4)], True)
        self.assertEqual(self.engine.step, 1)
        self.assertEqual(sum(len(self.order(bank)) for bank in range(4)), 28)


class PassingParameters(unittest.TestCase):

    def test_weight_carries_the_gradient(self):
        # lr 1, beta 0, c1 1, c2 0 and eps 1 leave w1 = -(g * rsqrt(1))
        params = [bits(1.0), 0, 0, bits(1.0), 0, bits(1.0)]
        gradient = bits(0.3) | 0x5
        _, w1, _ = wm.adam_update(0, gradient, params, wm.LFSR_RESET)
        self.assertEqual(w1, wm.negate(wm.mul(gradient, wm.rsqrt(bits(1.0))[0])))


if __name__ == "__main__":
    unittest.main(verbosity=2)
