"""Self-test of the flush handshake model against the cases worked in the interface specification."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flush import FABRIC, PIXEL, READY_HIGH, READY_LOW, clock_edges, ready_edge, simulate

FABRIC_PERIOD = 11.111
PIXEL_PERIOD = 13.0


def power_on(release):
    return [(release, FABRIC, False), (release, PIXEL, False)]


def nth_after(edges, time, n):
    return [edge for edge in edges if edge > time][n - 1]


class FabricResetAlone(unittest.TestCase):

    def run_case(self, fabric_first, release):
        fabric = clock_edges(fabric_first, FABRIC_PERIOD, release + 400)
        pixel = clock_edges(6.5, PIXEL_PERIOD, release + 400)
        resets = power_on(105.0) + [(400.3, FABRIC, True), (release, FABRIC, False)]
        return fabric, pixel, simulate(fabric, pixel, resets)

    def test_worked_example(self):
        fabric, pixel, ready = self.run_case(1.0, 510.0)
        f6 = nth_after(fabric, 510.0, 6)
        p3 = nth_after(pixel, f6, 3)
        high = nth_after(fabric, p3, 3)
        self.assertAlmostEqual(f6, 567.661, places=3)
        self.assertAlmostEqual(p3, 604.5, places=3)
        self.assertAlmostEqual(high, 634.327, places=3)
        self.assertEqual(ready_edge(ready, 510.0), 12)
        self.assertIn((high, READY_HIGH), ready)

    def test_every_phase_gives_eleven_or_twelve(self):
        seen = set()
        for step in range(112):
            first = 0.1 * step
            fabric, pixel, ready = self.run_case(first, 510.0)
            f6 = nth_after(fabric, 510.0, 6)
            p3 = nth_after(pixel, f6, 3)
            high = nth_after(fabric, p3, 3)
            count = ready_edge(ready, 510.0)
            self.assertEqual(count, len([edge for edge in fabric if 510.0 < edge <= high]))
            seen.add(count)
        self.assertEqual(seen, {11, 12})

    def test_low_until_the_flush_is_over(self):
        fabric, pixel, ready = self.run_case(1.0, 510.0)
        during = [rule for time, rule in ready if 400.3 < time < 634.0]
        self.assertTrue(during)
        self.assertTrue(all(rule == READY_LOW for rule in during))


class PixelResetAlone(unittest.TestCase):

    def test_low_from_the_third_edge(self):
        fabric = clock_edges(1.0, FABRIC_PERIOD, 900.0)
        pixel = clock_edges(6.5, PIXEL_PERIOD, 900.0)
        resets = power_on(105.0) + [(400.3, PIXEL, True), (510.0, PIXEL, False)]
        ready = dict(simulate(fabric, pixel, resets))
        edges = [edge for edge in fabric if edge > 400.3]
        self.assertNotEqual(ready[edges[1]], READY_LOW)
        self.assertEqual(ready[edges[2]], READY_LOW)
        self.assertIsNotNone(ready_edge(list(ready.items()), 510.0))


class PowerOn(unittest.TestCase):

    def test_testbench_phase(self):
        # The testbench's clocks with its default seed, and its power-on release
        fabric = clock_edges(7.920, FABRIC_PERIOD, 600.0)
        pixel = clock_edges(6.5, PIXEL_PERIOD, 600.0)
        ready = simulate(fabric, pixel, power_on(154.5))
        self.assertEqual(ready_edge(ready, 154.5), 14)


if __name__ == "__main__":
    unittest.main()
