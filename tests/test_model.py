import math
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import cfr_model as model  # noqa: E402


def polar(radius, degrees):
    angle = math.radians(degrees)
    return round(radius * math.cos(angle)), round(radius * math.sin(angle))


class RingTable(unittest.TestCase):

    def test_reset_entry(self):
        self.assertEqual(model.t2_of(0xFFFF), 0xFFFE0001)
        self.assertEqual(model.tk_of(0xFFFF), 39795)

    def test_tk_scale(self):
        self.assertEqual(model.tk_of(10000), (10000 * 19898) >> 15)
        self.assertEqual(model.tk_of(0), 0)


class ErrorUnit(unittest.TestCase):

    # Angles of the design review's first fault, with x at 1.5 T
    def test_every_quadrant(self):
        target = 10000
        for degrees in (0, 45, 90, 135, 180, -45, -90, -135, 166):
            i, q = polar(15000, degrees)
            ei, eq = model.error(i, q, model.tk_of(target))
            self.assertAlmostEqual(ei, i / 3.0, delta=3, msg=degrees)
            self.assertAlmostEqual(eq, q / 3.0, delta=3, msg=degrees)

    def test_far_left_point(self):
        i, q = -20000, 5000
        ei, eq = model.error(i, q, model.tk_of(10000))
        scale = 1.0 - 10000 / math.hypot(i, q)
        self.assertAlmostEqual(ei, i * scale, delta=3)
        self.assertAlmostEqual(eq, q * scale, delta=3)

    def test_full_scale(self):
        for i, q in ((-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)):
            ei, eq = model.error(i, q, model.tk_of(100))
            scale = 1.0 - 100 / math.hypot(i, q)
            self.assertAlmostEqual(ei, i * scale, delta=3)
            self.assertAlmostEqual(eq, q * scale, delta=3)

    def test_error_saturates(self):
        self.assertEqual(model.error(-1, 0, model.tk_of(65535))[0], 32767)
        self.assertEqual(model.error(0, 1, model.tk_of(65535))[1], -32768)

    def test_inside_target_points_outward(self):
        ei, eq = model.error(5000, 0, model.tk_of(10000))
        self.assertAlmostEqual(ei, -5000, delta=3)
        self.assertEqual(eq, 0)


class PeakPhase(unittest.TestCase):

    def test_symmetric_peak(self):
        self.assertEqual(model.phase_of(100, 200, 100), 4)

    def test_rounding_half_up(self):
        # a/b = 1/16 is half an eighth and rounds away from the sample
        self.assertEqual(model.phase_of(0, 450, 100), 5)
        self.assertEqual(model.phase_of(100, 450, 0), 3)
        self.assertEqual(model.phase_of(0, 451, 100), 4)

    def test_limits(self):
        self.assertEqual(model.phase_of(0, 200, 200), 7)
        self.assertEqual(model.phase_of(199, 200, 0), 0)

    def test_needs_maximum(self):
        with self.assertRaises(ValueError):
            model.phase_of(200, 200, 200)


class Shaper(unittest.TestCase):

    def test_impulse_response(self):
        taps = [1024 * (k + 1) for k in range(model.SHAPER_TAPS)]
        samples = model.shaper([(1, -1, 2)] + [(0, 0, 0)] * 6, taps)
        for n in range(model.SHAPER_TAPS):
            self.assertEqual(samples[n][:2], (k := n + 1, -k))
        self.assertEqual(samples[24][:2], (0, 0))

    def test_rounding_and_saturation(self):
        taps = [0] * model.SHAPER_TAPS
        taps[0] = 512
        self.assertEqual(model.shaper([(1, -1, 0)], taps)[0][:2], (1, 0))
        taps[0] = taps[4] = 32767
        samples = model.shaper([(511, -512, 0)] * 2, taps)
        self.assertEqual(samples[4][:2], (32703, -32767))
        taps[8] = 32767
        samples = model.shaper([(511, -512, 0)] * 3, taps)
        self.assertEqual(samples[8][:2], (32767, -32768))

    def test_ring_of_nearest_symbol(self):
        symbols = [(0, 0, ring) for ring in (1, 2, 3, 0, 1, 2)]
        rings = [sample[2] for sample in model.shaper(symbols, [0] * model.SHAPER_TAPS)]
        self.assertEqual(rings[12:16], [1, 1, 2, 2])
        self.assertEqual(rings[:4], [0, 0, 0, 0])


class Cancellation(unittest.TestCase):

    def test_product_rounding(self):
        self.assertEqual(model.cpg_product(1000, 32767), 1000)
        self.assertEqual(model.cpg_product(-1, 16384), 0)
        self.assertEqual(model.cpg_product(-32768, -32768), 32768)

    def test_single_peak_is_clipped(self):
        taps = [0] * model.SHAPER_TAPS
        taps[12] = 16384
        table = [0] * 512
        table[4 * 64 + 32] = 32767
        symbols = [(0, 0, 0)] * 2 + [(500, 0, 1)] + [(0, 0, 0)] * 30
        out, peaks = model.stream(symbols, taps, [0xFFFF, 6000, 0xFFFF, 0xFFFF], table)
        self.assertEqual(len(peaks), 1)
        peak = peaks[0]
        self.assertEqual((peak.n, peak.phase, peak.cpg, peak.dropped), (20, 4, 0, False))
        self.assertAlmostEqual(out[20][0], 6000, delta=2)

    def test_more_peaks_than_cpgs(self):
        taps = [0] * model.SHAPER_TAPS
        taps[12] = 16384
        table = [0] * 512
        symbols = [(500 if slot % 2 else 0, 0, 0) for slot in range(24)] + [(0, 0, 0)] * 8
        _, peaks = model.stream(symbols, taps, [1000] * 4, table, n_cpg=4)
        started = [peak for peak in peaks if peak.cpg is not None]
        dropped = [peak for peak in peaks if peak.dropped]
        self.assertEqual(len(started), 4 + 4)
        self.assertEqual(len(dropped), len(peaks) - 8)
        self.assertEqual([peak.cpg for peak in started], [0, 1, 2, 3, 0, 1, 2, 3])

    def test_cancel_off_counts_nothing(self):
        taps = [0] * model.SHAPER_TAPS
        taps[12] = 16384
        symbols = [(0, 0, 0)] * 2 + [(500, 0, 0)] + [(0, 0, 0)] * 30
        out, peaks = model.stream(symbols, taps, [1000] * 4, [0] * 512, cancel=False)
        self.assertEqual([(peak.cpg, peak.dropped) for peak in peaks], [(None, False)])
        self.assertEqual(out[20], (8000, 0))


if __name__ == "__main__":
    unittest.main()
