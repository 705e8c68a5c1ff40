import random
import unittest

import numpy as np

from model.block import KNOWN, SewardModel
from model.channel import modulate, pack_samples, unpack_samples
from model.datapath import (Float, Group, demap, detect, detector_prep, invert, known_point, level,
                            reciprocal, snr_code, start_group, track, update_noise)
from model.fixed import OperandError, Pool, conj


def random_channel(rng, limit):
    return [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(2)] for _ in range(2)]


def random_noise(rng):
    return [Float(rng.randint(0, 31), rng.randint(1024, 2047)) for _ in range(2)]


class Arithmetic(unittest.TestCase):

    def test_reciprocal_error(self):
        pool = Pool()
        worst = max(abs(reciprocal(pool, u) - 2 ** 29 / u) for u in range(1 << 14, 1 << 15))
        self.assertLess(worst, 2.5)

    def test_inverse_bounds_on_extreme_inputs(self):
        rng = random.Random(7)
        for trial in range(3000):
            limit = rng.choice((1, 16, 1024, 16383))
            channel = random_channel(rng, limit)
            if trial % 5 == 0:
                channel[1] = [(v[0], v[1]) for v in channel[0]]
            noise = random_noise(rng)
            inverse = invert(Pool(), channel, noise)
            for a in (inverse.a00, inverse.a11):
                self.assertTrue(8192 <= a <= 16383)
            for part in inverse.a01:
                self.assertTrue(-16384 <= part <= 16383)
            for weight in inverse.weight:
                self.assertTrue(1024 <= weight.mantissa <= 2047 and 0 <= weight.exponent <= 31)
            group = Group(channel, noise, inverse)
            filt = detector_prep(Pool(), group)
            samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)]
            for value in detect(Pool(), filt, samples):
                self.assertTrue(all(-32768 <= part <= 32767 for part in value))

    def test_conjugate_product_at_the_channel_corner(self):
        corner = (-16384, -16384)
        with self.assertRaises(OperandError):
            Pool().cmul((16383, -16384), conj(corner))
        for a in ((16383, 16383), (-16384, 16383), (16383, -16384), (-16384, -16384), (1, 0)):
            for b in (corner, (16383, -16384), (-16384, 16383), (16383, 16383)):
                exact = complex(*a) * complex(*b).conjugate()
                self.assertEqual(Pool().cmul_conj(a, b), (int(exact.real), int(exact.imag)))

    def test_detector_prep_with_a_corner_channel(self):
        rng = random.Random(11)
        for trial in range(200):
            channel = random_channel(rng, 16383)
            channel[trial % 2][1 - trial // 2 % 2] = (-16384, -16384)
            noise = random_noise(rng)
            group = Group(channel, noise, invert(Pool(), channel, noise))
            filt = detector_prep(Pool(), group)
            self.assertEqual(len(filt.rows), 2)

    def test_inverse_matches_floating_point(self):
        rng = np.random.default_rng(3)
        for _ in range(500):
            h = (rng.standard_normal((2, 2)) + 1j * rng.standard_normal((2, 2))) * 2000
            channel = [[(int(h[r, s].real), int(h[r, s].imag)) for s in range(2)] for r in range(2)]
            noise = [Float(int(rng.integers(8, 20)), int(rng.integers(1024, 2048))) for _ in range(2)]
            inverse = invert(Pool(), channel, noise)
            hq = np.array([[complex(*channel[r][s]) / 16 for s in range(2)] for r in range(2)])
            p = np.diag([n.mantissa * 2.0 ** (n.exponent - 34) for n in noise])
            exact = np.linalg.inv(hq.conj().T @ p @ hq + np.eye(2))
            for s, a in enumerate((inverse.a00, inverse.a11)):
                stored = a * 2.0 ** -(inverse.weight[s].exponent + 14)
                self.assertAlmostEqual(stored / exact[s, s].real, 1.0, delta=4e-4)

    def test_multiplies_per_group(self):
        model = SewardModel()
        model.core_reset()
        model.set_tone(0, [(12, 12)] * 1920)
        carriers = [(i, pack_samples([(i % 700 - 350, 200), (-100, i % 300)])) for i in range(8)]
        before = model.pool.count
        model.symbol(0, carriers)
        self.assertEqual(model.pool.count - before, 2 * 250)

    def test_start_values(self):
        group = start_group(0x2000, 0x0100)
        self.assertEqual((group.noise[0].exponent, group.noise[0].mantissa), (18, 1024))
        self.assertIn(snr_code(group.inverse.weight[0]), (95, 96))
        self.assertEqual(group.inverse.weight[0].exponent, 12)
        for value in range(1, 1 << 16, 97):
            p = start_group(0x2000, value).noise[0]
            self.assertAlmostEqual(p.mantissa * 2.0 ** (p.exponent - 34) * value / 4, 1.0, delta=6e-4)


class Demapper(unittest.TestCase):

    def test_noiseless_points_decode(self):
        rng = random.Random(5)
        group = start_group(0x1000, 0x0001)
        filt = detector_prep(Pool(), group)
        for bits in range(1, 13):
            for _ in range(40):
                stream = [[rng.randint(0, 1) for _ in range(bits)] for _ in range(2)]
                points = modulate(stream)
                samples = [(p[0] * 4, p[1] * 4) for p in points]
                x = detect(Pool(), filt, samples)
                fields, decisions = demap(Pool(), group.inverse, x, (bits, bits))
                self.assertEqual(decisions, points)
                for s in range(2):
                    signs = [1 if value < 0 else 0 for value in fields[s][:bits]]
                    self.assertEqual(signs, stream[s])
                    self.assertEqual(fields[s][bits:], [0] * (12 - bits))

    def test_levels_are_gray(self):
        for depth in range(1, 7):
            order = sorted(range(1 << depth), key=lambda code: level([(code >> (depth - 1 - j)) & 1
                                                                      for j in range(depth)]))
            for a, b in zip(order, order[1:]):
                self.assertEqual(bin(a ^ b).count("1"), 1)
            values = sorted(level([(code >> (depth - 1 - j)) & 1 for j in range(depth)]) for code in range(1 << depth))
            self.assertEqual(values, [(2 * i + 1 - (1 << depth)) << (6 - depth) for i in range(1 << depth)])


class Tracking(unittest.TestCase):

    def test_tracker_converges_to_channel(self):
        rng = np.random.default_rng(2)
        truth = np.array([[200 + 50j, -30 + 10j], [20 - 40j, 150 - 90j]])
        channel = [[(16 * 128, 0), (0, 0)], [(0, 0), (16 * 128, 0)]]
        pool = Pool()
        for _ in range(200):
            power = [0, 0]
            points = [(int(rng.choice([-32, 32])), int(rng.choice([-32, 32]))) for _ in range(2)]
            y = truth @ np.array([complex(*p) / 64 for p in points])
            samples = [(int(round(v.real)), int(round(v.imag))) for v in y]
            track(pool, channel, samples, points, 0, power)
        for r in range(2):
            for s in range(2):
                self.assertAlmostEqual(complex(*channel[r][s]) / 16, truth[r, s], delta=1.0)

    def test_noise_update_moves_towards_error_power(self):
        noise = [Float(20, 1024), Float(20, 1024)]
        target = 100.0
        power = [int(4 * target * 256), int(4 * target * 256)]
        for _ in range(60):
            noise = update_noise(Pool(), noise, power, 1)
        value = noise[0].mantissa * 2.0 ** (noise[0].exponent - 34)
        self.assertAlmostEqual(value * target, 1.0, delta=0.02)

    def test_known_bits(self):
        state = 0x7FF
        first = []
        for _ in range(16):
            bit = ((state >> 10) ^ (state >> 8)) & 1
            state = ((state << 1) | bit) & 0x7FF
            first.append(bit)
        self.assertEqual([bits & 3 for bits in KNOWN[:8]], [first[2 * i] | first[2 * i + 1] << 1 for i in range(8)])
        period = len(set(tuple(bits & 3 for bits in KNOWN[i:i + 6]) for i in range(0, 1915)))
        self.assertGreater(period, 1000)

    def test_training_points_have_rank_two(self):
        for group in range(len(KNOWN) // 4):
            points = [known_point(KNOWN[4 * group + k], (2, 2)) for k in range(4)]
            matrix = np.array([[complex(*point) for point in carrier] for carrier in points])
            self.assertEqual(np.linalg.matrix_rank(matrix), 2, f"group {group}")


class Samples(unittest.TestCase):

    def test_pack_round_trip(self):
        samples = [(-2048, 2047), (5, -1)]
        self.assertEqual(unpack_samples(pack_samples(samples)), samples)


if __name__ == "__main__":
    unittest.main()
