# ------------------------------------------------------------------
# test_decim.py
# Front-end decode, sense, mixer, filter, rounding and saturation
# ------------------------------------------------------------------

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from gnss_model import decim  # noqa: E402

H = (1, 2, 3, 5, 6, 7, 8, 8, 7, 6, 5, 3, 2, 1)


def first_difference(got, expected):
    """None, or where two long sequences first differ."""
    got, expected = list(got), list(expected)
    if len(got) != len(expected):
        return "lengths %d and %d" % (len(got), len(expected))
    for index, (left, right) in enumerate(zip(got, expected)):
        if left != right:
            return "index %d: %r != %r" % (index, left, right)
    return None


def direct(codes, sense=1):
    """S[k] = sum h[i] m[8k + 7 - i], written out from the equations.

    `sense` is one FE_SENSE setting or a list of one an input."""
    values = {0b00: 1, 0b01: 3, 0b10: -1, 0b11: -3}
    settings = sense if isinstance(sense, list) else [sense] * len(codes)
    mixed = []
    for n, code in enumerate(codes):
        i, q = values[code >> 2], values[code & 3]
        if settings[n] & 1:
            q = -q
        mixed_i, mixed_q = [(i, q), (q, -i), (-i, -q), (-q, i)][n % 4]
        if settings[n] & 2:
            mixed_q = -mixed_q
        mixed.append((mixed_i, mixed_q))
    out = []
    for k in range(len(codes) // 8):
        total = [0, 0]
        for tap in range(14):
            n = 8 * k + 7 - tap
            if n >= 0:
                total[0] += H[tap] * mixed[n][0]
                total[1] += H[tap] * mixed[n][1]
        out.append(tuple(max(-8, min(7, (1 if s >= 0 else -1) * ((abs(s) + 8) // 16)))
                         for s in total))
    return out


class DecodeMix(unittest.TestCase):
    def test_component_code(self):
        self.assertEqual(decim.decode(0b0001), (1, 3))
        self.assertEqual(decim.decode(0b1011), (-1, -3))
        self.assertEqual(decim.decode(0b0110), (3, -1))
        self.assertEqual(decim.decode(0b1100), (-3, 1))

    def test_mixer(self):
        self.assertEqual(decim.mix(0, 1, 3), (1, 3))
        self.assertEqual(decim.mix(1, 1, 3), (3, -1))
        self.assertEqual(decim.mix(2, 1, 3), (-1, -3))
        self.assertEqual(decim.mix(3, 1, 3), (-3, 1))
        self.assertEqual(decim.mix(6, 1, 3), (-1, -3))


class Scale(unittest.TestCase):
    def test_ties_away_from_zero(self):
        cases = {0: 0, 7: 0, 8: 1, -7: 0, -8: -1, 23: 1, 24: 2, -24: -2, -25: -2, 40: 3}
        for total, expected in cases.items():
            self.assertEqual(decim.scale(total), expected, total)

    def test_saturation(self):
        cases = {119: 7, 120: 7, 192: 7, -120: -8, -135: -8, -136: -8, -192: -8}
        for total, expected in cases.items():
            self.assertEqual(decim.scale(total), expected, total)

    def test_array_matches_scalar(self):
        totals = np.arange(-192, 193)
        self.assertIsNone(first_difference(decim.scale_array(totals),
                                           [decim.scale(int(t)) for t in totals]))


class Decimation(unittest.TestCase):
    def test_first_output_by_hand(self):
        # All codes +1 +1 with Q as delivered: mixed I is 1, 1, -1, -1, ...,
        # so S[0] = 8 (a tie) and S[1] = -3.
        samples = decim.decimate([0] * 16, sense=0)
        self.assertEqual([decim.unpack_sample(s) for s in samples], [(1, 0), (0, 0)])
        # At the reset setting, code 0b0010 reaches the mixer as +1 +1.
        samples = decim.decimate([0b0010] * 16)
        self.assertEqual([decim.unpack_sample(s) for s in samples], [(1, 0), (0, 0)])

    def test_phase_and_count(self):
        self.assertEqual(len(decim.decimate([0] * 15)), 1)
        self.assertEqual(len(decim.decimate([0] * 16)), 2)
        self.assertEqual(len(decim.decimate([0] * 7)), 0)

    def test_random_against_equations(self):
        codes = np.random.default_rng(7).integers(0, 16, 8 * 600)
        for sense in range(4):
            expected = direct([int(c) for c in codes], sense)
            got = [decim.unpack_sample(s) for s in decim.decimate(codes, sense)]
            self.assertIsNone(first_difference(got, expected), sense)

    def test_default_is_reset_setting(self):
        codes = np.random.default_rng(17).integers(0, 16, 8 * 100)
        self.assertEqual(decim.RESET_SENSE, 1)
        self.assertTrue(np.array_equal(decim.decimate(codes), decim.decimate(codes, 1)))

    def test_extremes_against_equations(self):
        rng = np.random.default_rng(8)
        codes = rng.choice([0b0101, 0b1111, 0b0111, 0b1101], 8 * 400)
        for sense in range(4):
            expected = direct([int(c) for c in codes], sense)
            got = [decim.unpack_sample(s) for s in decim.decimate(codes, sense)]
            self.assertIsNone(first_difference(got, expected), sense)
            self.assertIn(7, [v for pair in got for v in pair])
            self.assertIn(-8, [v for pair in got for v in pair])

    def test_setting_by_input(self):
        rng = np.random.default_rng(19)
        codes = rng.integers(0, 16, 8 * 200)
        settings = [int(s) for s in np.repeat(rng.integers(0, 4, 40), 40)]
        expected = direct([int(c) for c in codes], settings)
        got = [decim.unpack_sample(s) for s in decim.decimate(codes, settings)]
        self.assertIsNone(first_difference(got, expected))
        with self.assertRaises(ValueError):
            decim.decimate(codes, settings[:-1])

    def test_streaming_matches_array(self):
        codes = np.random.default_rng(9).integers(0, 16, 8 * 300)
        front_end = decim.FrontEnd()
        stream = [s for s in (front_end.push(c) for c in codes) if s is not None]
        self.assertIsNone(first_difference(stream, decim.decimate(codes)))

    def test_streaming_setting_changes(self):
        rng = np.random.default_rng(20)
        codes = rng.integers(0, 16, 8 * 300)
        settings = [int(s) for s in np.repeat(rng.integers(0, 4, 60), 40)]
        front_end = decim.FrontEnd()
        stream = []
        for code, sense in zip(codes, settings):
            front_end.sense = sense
            sample = front_end.push(code)
            if sample is not None:
                stream.append(sample)
        self.assertIsNone(first_difference(stream, decim.decimate(codes, settings)))

    def test_sample_packing(self):
        self.assertEqual(decim.pack_sample(-8, 7), 0x87)
        self.assertEqual(decim.unpack_sample(0x87), (-8, 7))
        self.assertEqual(decim.unpack_sample(0xF1), (-1, 1))


if __name__ == "__main__":
    unittest.main()
