# ------------------------------------------------------------------
# test_sense.py
# FE_SENSE settings against the four front ends
# ------------------------------------------------------------------

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from gnss_model import decim, nco, passes, system  # noqa: E402
from gnss_model import signal as synth  # noqa: E402

VALUES = {0b00: 1, 0b01: 3, 0b10: -1, 0b11: -3}

# Front ends and FE_SENSE: carrier at fe_data in quarters of fs and sign of
# d, and the setting that brings it to +d
FRONT_END_TABLE = {
    synth.LOW_SIDE: ((+1, +1), 0),
    synth.LOW_SIDE_CONJUGATE: ((-1, -1), 1),
    synth.HIGH_SIDE_Q_INVERTED: ((+1, -1), 2),
    synth.HIGH_SIDE_QUADRATURE: ((-1, +1), 3),
}

# Carrier at the filter by front end and setting 0 to 3
FILTER_TABLE = {
    synth.LOW_SIDE: ("+d", "fs/2", "-d", "fs/2"),
    synth.LOW_SIDE_CONJUGATE: ("fs/2", "+d", "fs/2", "-d"),
    synth.HIGH_SIDE_Q_INVERTED: ("-d", "fs/2", "+d", "fs/2"),
    synth.HIGH_SIDE_QUADRATURE: ("fs/2", "-d", "fs/2", "+d"),
}


def spec_mix(n, code, sense):
    """Mixed (I, Q) at the filter: Q_PRE, the mixer table, Q_POST."""
    i, q = VALUES[code >> 2], VALUES[code & 3]
    if sense & 1:
        q = -q
    mixed_i, mixed_q = [(i, q), (q, -i), (-i, -q), (-q, i)][n % 4]
    if sense & 2:
        mixed_q = -mixed_q
    return mixed_i, mixed_q


def label(front_end, sense):
    quarter, sign = front_end.at_filter(sense)
    if quarter == 0:
        return "+d" if sign > 0 else "-d"
    return "fs/2" if quarter == 2 else "fs/4"


class Codes(unittest.TestCase):
    def test_every_code_phase_and_setting(self):
        phases = np.tile(np.arange(4), 16)
        codes = np.repeat(np.arange(16), 4)
        for sense in range(4):
            mixed_i, mixed_q = decim.mixed_components(codes, sense)
            for n, code in zip(phases, codes):
                expected = spec_mix(int(n), int(code), sense)
                self.assertEqual(decim.sense_mix(int(n), int(code), sense), expected,
                                 (sense, int(n), int(code)))
                self.assertEqual(decim.sense_mix(int(n) + 4, int(code), sense), expected)
                self.assertEqual((mixed_i[n + 4 * code], mixed_q[n + 4 * code]), expected,
                                 (sense, int(n), int(code)))

    def test_overall_operation(self):
        # the last column of the front-end table, on every code and phase
        operations = (
            lambda x, n: x * (-1j) ** n,
            lambda x, n: np.conj(x) * (-1j) ** n,
            lambda x, n: np.conj(x * (-1j) ** n),
            lambda x, n: x * 1j ** n,
        )
        for sense, operation in enumerate(operations):
            for n in range(4):
                for code in range(16):
                    x = VALUES[code >> 2] + 1j * VALUES[code & 3]
                    i, q = decim.sense_mix(n, code, sense)
                    self.assertEqual(complex(i, q), operation(x, n), (sense, n, code))

    def test_setting_three_turns_the_mixer(self):
        codes = np.random.default_rng(30).integers(0, 16, 4000)
        mixed_i, mixed_q = decim.mixed_components(codes, 3)
        x = np.array([VALUES[c >> 2] for c in codes]) + 1j * np.array([VALUES[c & 3] for c in codes])
        turned = x * np.exp(0.5j * np.pi * np.arange(len(codes)))
        self.assertTrue(np.allclose(mixed_i + 1j * mixed_q, turned))


class Tables(unittest.TestCase):
    """Both tables of the input-sense section, entry by entry."""

    DOPPLER = 750.0

    @classmethod
    def setUpClass(cls):
        cls.count = 4 * 16368
        cls.index = np.arange(cls.count)
        cls.codes = {}
        cls.chips = {}
        for front_end in synth.FRONT_ENDS:
            satellite = synth.Satellite(prn=5, code_delay=100.22, doppler=cls.DOPPLER, cn0=50.0,
                                        code_doppler=False)
            cls.codes[front_end] = synth.generate([satellite], cls.count, seed=31,
                                                  front_end=front_end)
        cls.satellite = satellite
        cls.chips = synth.code_levels(5)[np.floor(cls.index / 16 - 100.22).astype(np.int64) % 1023]

    def power(self, samples, frequency):
        return abs(np.sum(samples * self.chips * np.exp(-2j * np.pi * frequency * self.index
                                                        / synth.SAMPLE_RATE)))

    def strongest(self, samples, candidates):
        return max(candidates, key=lambda name: self.power(samples, candidates[name]))

    def test_setting_of_each_front_end(self):
        for front_end, (carrier, sense) in FRONT_END_TABLE.items():
            self.assertEqual((front_end.if_sign, front_end.doppler_sign), carrier, front_end.name)
            self.assertEqual(front_end.sense, sense, front_end.name)
            self.assertEqual(label(front_end, sense), "+d", front_end.name)

    def test_carrier_at_fe_data(self):
        d = self.DOPPLER
        quarter = synth.INTERMEDIATE
        candidates = {(+1, +1): quarter + d, (-1, -1): -quarter - d,
                      (+1, -1): quarter - d, (-1, +1): -quarter + d}
        for front_end, (carrier, _) in FRONT_END_TABLE.items():
            codes = self.codes[front_end]
            received = (np.array(decim.COMPONENT)[codes >> 2 & 3]
                        + 1j * np.array(decim.COMPONENT)[codes & 3])
            self.assertEqual(self.strongest(received, candidates), carrier, front_end.name)
            self.assertAlmostEqual(front_end.carrier_hz(d), candidates[carrier])

    def test_carrier_at_filter(self):
        d = self.DOPPLER
        half = synth.SAMPLE_RATE / 2
        candidates = {"+d": d, "-d": -d, "fs/2 + d": half + d, "fs/2 - d": half - d}
        for front_end, row in FILTER_TABLE.items():
            for sense, expected in enumerate(row):
                self.assertEqual(label(front_end, sense), expected, (front_end.name, sense))
                mixed_i, mixed_q = decim.mixed_components(self.codes[front_end], sense)
                found = self.strongest(mixed_i + 1j * mixed_q, candidates)
                self.assertEqual(found[:4] if expected == "fs/2" else found, expected,
                                 (front_end.name, sense, found))

    def test_acquisition_by_entry(self):
        # +d and -d peak in the lane of their shift, and near fs/2 no peak
        # reaches half of the matched one.
        start = passes.pass_start(2, 0)
        delay = synth.best_delay(self.satellite, start)
        config = passes.AcqConfig(prn=5, carrier_base=nco.rate_from_hz(-1250.0),
                                  carrier_step=nco.rate_from_hz(500.0), offset=delay - 4, count=1)
        lanes = {"+d": 4, "-d": 1}
        for front_end, row in FILTER_TABLE.items():
            peaks = []
            for sense in range(4):
                result = passes.acq_pass(decim.decimate(self.codes[front_end], sense), config,
                                         0, 2, 0, 8)
                peaks.append(result.peak)
            matched = peaks[front_end.sense][0]
            for sense, expected in enumerate(row):
                value, tap, lane = peaks[sense]
                if expected == "fs/2":
                    self.assertLess(value, matched / 2, (front_end.name, sense))
                else:
                    self.assertEqual((tap, lane), (4, lanes[expected]), (front_end.name, sense))
                    self.assertGreater(value, 0.9 * matched, (front_end.name, sense))

    def test_matched_front_ends_decimate_alike(self):
        reference = decim.decimate(self.codes[synth.LOW_SIDE], 0)
        for front_end in synth.FRONT_ENDS:
            self.assertTrue(np.array_equal(decim.decimate(self.codes[front_end], front_end.sense),
                                           reference), front_end.name)


class LoopSigns(unittest.TestCase):
    """A tracked satellite of the high-side quadrature front end, at its
    own setting and at the reset setting, which gives -d."""

    DOPPLER = 1800.0
    MS = 36

    @classmethod
    def setUpClass(cls):
        cls.satellite = synth.Satellite(prn=9, code_delay=402.3, doppler=cls.DOPPLER, cn0=50.0,
                                        carrier_phase=0.3)
        codes = synth.generate_ms([cls.satellite], cls.MS, seed=35,
                                  front_end=synth.HIGH_SIDE_QUADRATURE)
        cls.results = {}
        for sense, shift in ((3, cls.DOPPLER), (1, -cls.DOPPLER)):
            start = synth.replica_state(cls.satellite, 2 * 2046)
            start = start.with_(carrier_rate=nco.rate_from_hz(shift + 40.0))
            schedule = system.Schedule()
            predicted = [0] * 8
            predicted[2] = nco.rate_from_hz(cls.DOPPLER)
            schedule.registers(0, track=True, ch_fll=0x04, fll_shift=7, ch_locked=0x04,
                               fit_points=True, pred_rate=tuple(predicted))
            schedule.start(2, 2, start)
            schedule.fit_block_shift(0, 2)
            schedule.fit_clear(24)
            cls.results[sense] = system.run(codes, schedule, sense=sense)

    def settled(self, sense):
        result = self.results[sense]
        rates = [nco.hz_from_rate(result.committed_rates(e, 2)[0]) for e in range(20, 34)]
        return [(a + b) / 2 for a, b in zip(rates, rates[1:])]

    def points(self, sense):
        records = [record for record in self.results[sense].fit.records if 2 in record.points]
        self.assertGreaterEqual(len(records), 2)
        return [nco.hz_from_rate(record.points[2]) for record in records]

    def test_loop_settles_at_the_carrier_at_the_filter(self):
        self.assertLess(max(abs(p - self.DOPPLER) for p in self.settled(3)), 15.0)
        self.assertLess(max(abs(p + self.DOPPLER) for p in self.settled(1)), 15.0)

    def test_fit_points_hold_twice_the_negated_shift(self):
        self.assertLess(max(abs(y) for y in self.points(3)), 15.0)
        self.assertLess(max(abs(y + 2 * self.DOPPLER) for y in self.points(1)), 15.0)


class SenseChange(unittest.TestCase):
    """The procedure of Section 3.5 for a change of sense with a tracked
    channel: a satellite of the high-side front end with Q of the other
    sign is tracked at -d under setting 0, then setting 2 is written with
    TRACK and FIT at 0, and after five complete milliseconds the carrier
    rate is written again negated and the fit is cleared."""

    DOPPLER = 1500.0
    MS = 36
    CHANGE_MS = 14
    RESUME = 20

    @classmethod
    def setUpClass(cls):
        satellite = synth.Satellite(prn=11, code_delay=233.7, doppler=cls.DOPPLER, cn0=50.0,
                                    carrier_phase=0.6)
        codes = synth.generate_ms([satellite], cls.MS, seed=36,
                                  front_end=synth.HIGH_SIDE_Q_INVERTED)
        sense = np.zeros(len(codes), dtype=np.int64)
        sense[8 * 2046 * cls.CHANGE_MS + 100:] = 2
        start = synth.replica_state(satellite, 2 * 2046)
        start = start.with_(carrier_rate=nco.rate_from_hz(-cls.DOPPLER + 10.0))
        cls.result = system.run(codes, cls.schedule(start, True), sense=sense)
        cls.stale = system.run(codes, cls.schedule(start, False), sense=sense)

    @classmethod
    def schedule(cls, start, negate):
        predicted = [0] * 8
        predicted[5] = nco.rate_from_hz(cls.DOPPLER)
        schedule = system.Schedule()
        schedule.registers(0, track=True, ch_fll=0x20, fll_shift=7, ch_locked=0x20,
                           fit_points=True, pred_rate=tuple(predicted))
        schedule.start(2, 5, start)
        schedule.fit_block_shift(0, 2)
        schedule.fit_clear(4)
        schedule.registers(cls.CHANGE_MS - 1, track=False, fit_points=False)
        if negate:
            schedule.rates(cls.RESUME, 5, carrier=nco.rate_from_hz(cls.DOPPLER))
        schedule.fit_clear(cls.RESUME)
        schedule.registers(cls.RESUME, track=True, fit_points=True)
        return schedule

    def rates(self, first, last, result=None):
        result = result or self.result
        values = [nco.hz_from_rate(result.committed_rates(e, 5)[0]) for e in range(first, last)]
        return [(a + b) / 2 for a, b in zip(values, values[1:])]

    def points(self, first, last):
        return [nco.hz_from_rate(record.points[5]) for record in self.result.fit.records
                if 5 in record.points and first <= record.first_ms < last]

    def test_carrier_before_and_after(self):
        self.assertLess(max(abs(r + self.DOPPLER) for r in self.rates(8, 14)), 15.0)
        self.assertLess(max(abs(r - self.DOPPLER) for r in self.rates(self.RESUME + 4, self.MS - 2)), 15.0)

    def test_rate_not_negated_never_pulls_in(self):
        self.assertGreater(min(abs(r - self.DOPPLER) for r in self.rates(self.RESUME + 4, self.MS - 2,
                                                                         self.stale)), 1000.0)

    def test_no_tracking_while_off(self):
        self.assertFalse(set(self.result.tracking) & set(range(self.CHANGE_MS - 1, self.RESUME)))

    def test_fit_points_before_and_after(self):
        before = self.points(4, self.CHANGE_MS - 1)
        after = self.points(self.RESUME, self.MS)
        self.assertGreaterEqual(len(before), 2)
        self.assertGreaterEqual(len(after), 2)
        self.assertLess(max(abs(y + 2 * self.DOPPLER) for y in before), 15.0)
        self.assertLess(max(abs(y) for y in after), 15.0)
        self.assertFalse(self.points(self.CHANGE_MS - 1, self.RESUME))


class Saturation(unittest.TestCase):
    def test_sums_and_their_negation(self):
        # every filter sum is even, 193 values from -192 to +192 occur, and
        # negation differs at the 74 from 120 up in magnitude
        sums = {0}
        for tap in decim.TAPS:
            sums = {total + tap * value for total in sums for value in (-3, -1, 1, 3)}
        self.assertEqual(sums, set(range(-192, 193, 2)))
        differ = [total for total in sums if decim.scale(-total) != -decim.scale(total)]
        self.assertEqual(len(differ), 74)
        self.assertEqual(min(abs(total) for total in differ), 120)

    def test_conjugate_after_the_mixer(self):
        # Q_POST negates the mixed Q ahead of the filter, so the output Q is
        # negated except where the sum saturates: -S gives -8 where S gives +7.
        rng = np.random.default_rng(32)
        codes = np.concatenate([rng.integers(0, 16, 8 * 400),
                                rng.choice([0b0101, 0b1111, 0b0111, 0b1101], 8 * 400)])
        for plain, conjugated in ((0, 2), (1, 3)):
            i0, q0 = decim.decimate_components(codes, plain)
            i2, q2 = decim.decimate_components(codes, conjugated)
            totals = decim.filter_sums(decim.mixed_components(codes, plain)[1])
            saturated = np.abs(totals) >= 120
            self.assertTrue(np.array_equal(i0, i2))
            self.assertTrue(np.array_equal(q2[~saturated], -q0[~saturated]))
            self.assertTrue(np.all(q2[totals >= 120] == -8))
            self.assertTrue(np.all(q0[totals >= 120] == 7))
            self.assertTrue(np.all(q2[totals <= -120] == 7))
            self.assertTrue(np.all(q0[totals <= -120] == -8))
            self.assertGreater(np.count_nonzero(totals >= 120), 0)
            self.assertGreater(np.count_nonzero(totals <= -120), 0)
            self.assertGreater(np.count_nonzero((q0 == 7) & ~saturated), 0)


class FrontEndCodes(unittest.TestCase):
    def test_codes_of_each_front_end(self):
        # conjugate inverts the Q sign bit, the fs/2 shift both sign bits of
        # every odd input
        satellite = synth.Satellite(prn=3, code_delay=20.22, doppler=1250.0, cn0=55.0)
        low = synth.generate([satellite], 8 * 1000, seed=33, front_end=synth.LOW_SIDE)
        odd = np.where(np.arange(len(low)) & 1, 0b1010, 0).astype(np.uint8)
        expected = {synth.LOW_SIDE: low, synth.LOW_SIDE_CONJUGATE: low ^ 0b0010,
                    synth.HIGH_SIDE_Q_INVERTED: low ^ 0b0010 ^ odd,
                    synth.HIGH_SIDE_QUADRATURE: low ^ odd}
        for front_end, codes in expected.items():
            self.assertTrue(np.array_equal(synth.generate([satellite], len(low), seed=33,
                                                          front_end=front_end), codes),
                            front_end.name)
        self.assertIs(synth.DEFAULT_FRONT_END, synth.LOW_SIDE_CONJUGATE)
        self.assertTrue(np.array_equal(synth.generate([satellite], len(low), seed=33),
                                       low ^ 0b0010))

    def test_pieces_continue_one_stream(self):
        satellite = synth.Satellite(prn=3, code_delay=20.22, doppler=1250.0, cn0=55.0)
        count = synth.CHUNK + 40000
        whole = synth.generate([satellite], count, seed=34, front_end=synth.LOW_SIDE)
        pieces = synth.generate_pieces([(synth.CHUNK, [satellite], synth.LOW_SIDE),
                                        (40000, [satellite], synth.LOW_SIDE)], seed=34)
        self.assertTrue(np.array_equal(whole, pieces))


if __name__ == "__main__":
    unittest.main()
