import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rtu_model import (Matrix, Pair, TopModel, exact_hit, lane, lane_trace, pack_matrix,
                       stored_matrix)

IDENTITY = Matrix((64, 0, 0, 0, 64, 0, 0, 0, 64), 33, 0)
RANDOM_PAIRS = 20000


def directed_cases():
    """Name, pair, stored matrix, exact matrix and the expected result of each directed case."""
    cases = []

    # DR-2: both roundings of the reciprocal, picked by the numerator's sign
    pair = Pair((33, 792, 2), 10, (-5, -123, 0), (0, 0, 0), 10, (1, 0, 0), (4, 5, 5))
    cases.append(("dr2_reciprocal_rounding", pair, IDENTITY, None))

    # DR-3: anchor subtracted after the rotation (90 degrees about z)
    quarter = Matrix((0, -64, 0, 64, 0, 0, 0, 0, 64), 33, 0)
    pair = Pair((5, -105, 5), 0, (64, 64, 64), (100, 0, 0), 0, (0, 0, 0), (10, 10, 10))
    cases.append(("dr3_anchor_after_rotation", pair, quarter, None))

    # DR-7: origin one exponent below the node, y = 10.5
    pair = Pair((0, 21, 0), 4, (64, 8, 1), (0, 0, 0), 5, (0, 11, 0), (5, 20, 20))
    cases.append(("dr7_align_rounding", pair, IDENTITY, None))

    # DR-7 deeper: six exponents below the node, so the align drops bits and must widen
    pair = Pair((0, 703, 0), 4, (64, 1, 0), (0, 0, -5), 10, (0, 11, 0), (3, 20, 10))
    cases.append(("dr7_align_inexact", pair, IDENTITY, None))

    # DR-8: a rotated direction component of exactly zero, origin on the top face and on the bottom face
    turn = Matrix((91, 91, 0, -91, 91, 0, 0, 0, 127), 32, 0)
    pair = Pair((0, 128, 0), 3, (64, 64, 0), (100, 81, -5), 3, (0, 0, 0), (50, 10, 10))
    cases.append(("dr8_zero_direction_top_face", pair, turn, None))
    pair = Pair((0, 128, 0), 3, (64, 64, 0), (100, 91, -5), 3, (0, 0, 0), (50, 10, 10))
    cases.append(("dr8_zero_direction_bottom_face", pair, turn, None))

    # Far origin: the aligned origin does not fit, so the pair is forced to a hit
    pair = Pair((1000, -8, 0), 8, (-128, 1, 0), (100, -100, -10), 0, (0, 0, 0), (100, 100, 20))
    cases.append(("far_origin_forced_hit", pair, IDENTITY, None))

    # Matrix error along the ray: a true entry of -0.0045 stored as -1/128, and -0.003 stored as 0
    stored = Matrix((-128, 0, 0, -1, 127, 0, 0, 0, 127), 32, 128)
    exact = stored_matrix(stored)
    exact[3] = Fraction(-45, 10000)
    pair = Pair((0, 0, 0), 0, (-128, 0, 0), (1400, 4, -10), 0, (0, 0, 0), (600, 4, 20))
    cases.append(("direction_error_small_entry", pair, stored, exact))
    stored = Matrix((-128, 0, 0, 0, 127, 0, 0, 0, 127), 32, 128)
    exact = stored_matrix(stored)
    exact[3] = Fraction(-3, 1000)
    cases.append(("direction_error_zero_entry", pair, stored, exact))
    return cases


def random_rotation(rng):
    """A rotation matrix as floats, from a random unit quaternion."""
    w, x, y, z = (rng.gauss(0, 1) for _ in range(4))
    norm = (w * w + x * x + y * y + z * z) ** 0.5
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    return [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w),
            2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w),
            2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)]


def random_instance(rng):
    """A stored matrix and an exact one within its error bound. One in three is exact, with
    an error bound of zero, so that the rounding of each step is seen alone."""
    if rng.random() < 1 / 3:
        stored = Matrix(tuple(rng.randint(-128, 127) for _ in range(9)), rng.randint(30, 36), 0)
        return stored, stored_matrix(stored)
    scale_exp = rng.randint(-2, 2)
    exponent = 33 + scale_exp
    exact_float = [entry * 2.0 ** scale_exp for entry in random_rotation(rng)]
    unit = Fraction(2) ** (exponent - 32) / 128
    exact = [Fraction(entry).limit_denominator(1 << 20) for entry in exact_float]
    stored = [max(-128, min(127, round(entry / unit))) for entry in exact]
    worst = max(abs(exact[k] - stored[k] * unit) / unit for k in range(9))
    error = int(worst * 256) + 1 + rng.choice([0, 0, 3, 40])
    return Matrix(tuple(stored), exponent, min(error, 65535)), exact


def random_pair(rng, matrix):
    """A ray aimed near a random box, so that about half of the pairs hit."""
    node_exp = rng.randint(10, 40)
    origin_exp = node_exp + rng.randint(-6, 3)
    origin = tuple(rng.randint(-2048, 2047) for _ in range(3))
    direction = tuple(rng.randint(-128, 127) for _ in range(3))
    if rng.random() < 0.1:
        direction = tuple(0 if rng.random() < 0.5 else value for value in direction)
    unit = Fraction(2) ** (matrix.exponent - 32) / 128
    origin_node = [Fraction(value) * Fraction(2) ** (origin_exp - node_exp) for value in origin]
    t = rng.uniform(0, 3000)
    rotated = []
    for axis in range(3):
        row = matrix.row(axis)
        position = sum(row[j] * unit * origin_node[j] for j in range(3))
        slope = sum(row[j] * unit * Fraction(direction[j], 128) for j in range(3))
        rotated.append(float(position + slope * Fraction(t)))
    anchor = []
    low = []
    high = []
    for axis in range(3):
        size = rng.randint(1, 400)
        start = int(rotated[axis]) - rng.randint(0, size) + rng.randint(-30, 30)
        offset = rng.randint(0, 100)
        anchor.append(max(-2048, min(2047, start - offset)))
        low.append(offset)
        high.append(offset + size)
    return Pair(origin, origin_exp, direction, tuple(anchor), node_exp, tuple(low), tuple(high))


class DirectedCases(unittest.TestCase):
    def test_directed_cases_hit(self):
        for name, pair, matrix, exact in directed_cases():
            with self.subTest(name):
                hit, _ = lane(pair, matrix)
                self.assertEqual(hit, 1, name)
                truth = exact if exact is not None else stored_matrix(matrix)
                self.assertTrue(exact_hit(pair, truth), name)

    def test_truncating_align_would_miss(self):
        """The DR-7 case without the inexact bound misses, so the test can see the fault."""
        pair = Pair((0, 21, 0), 4, (64, 8, 1), (0, 0, 0), 5, (0, 11, 0), (5, 20, 20))
        truncated = Pair((0, 10, 0), 5, (64, 8, 1), (0, 0, 0), 5, (0, 11, 0), (5, 20, 20))
        self.assertTrue(exact_hit(pair, stored_matrix(IDENTITY)))
        self.assertFalse(exact_hit(truncated, stored_matrix(IDENTITY)))

    def test_far_origin_is_forced(self):
        trace = lane_trace(directed_cases()[6][1], IDENTITY)
        self.assertTrue(trace["ovf1"])
        self.assertEqual((trace["hit"], trace["distance"]), (1, 0))

    def test_exact_zero_outside_is_empty(self):
        turn = Matrix((91, 91, 0, -91, 91, 0, 0, 0, 127), 32, 0)
        pair = Pair((0, 128, 0), 3, (64, 64, 0), (100, 92, -5), 3, (0, 0, 0), (50, 10, 10))
        self.assertEqual(lane(pair, turn), (0, 0))
        self.assertFalse(exact_hit(pair, stored_matrix(turn)))

    def test_origin_inside_box_enters_at_zero(self):
        quarter = Matrix((0, -64, 0, 64, 0, 0, 0, 0, 64), 33, 0)
        pair = Pair((5, -105, 5), 0, (64, 64, 64), (100, 0, 0), 0, (0, 0, 0), (10, 10, 10))
        self.assertEqual(lane(pair, quarter), (1, 0))


class RandomAgainstExact(unittest.TestCase):
    def test_no_true_hit_becomes_a_miss(self):
        rng = random.Random(2026)
        hits = 0
        exact_hits = 0
        for index in range(RANDOM_PAIRS):
            if index % 50 == 0:
                matrix, exact = random_instance(rng)
            pair = random_pair(rng, matrix)
            hit, distance = lane(pair, matrix)
            truth = exact_hit(pair, exact)
            hits += hit
            exact_hits += truth
            if truth:
                self.assertEqual(hit, 1, (pair, matrix))
            self.assertTrue(0 <= distance <= 4095)
        print(f"random pairs {RANDOM_PAIRS}: exact hits {exact_hits}, reported hits {hits}")
        self.assertGreater(exact_hits, RANDOM_PAIRS // 5)


def exact_slabs(pair, true_matrix):
    """Per axis, the exact slab (near, far) in node units, or None where the direction is zero."""
    origin_scale = Fraction(2) ** (pair.origin_exp - pair.node_exp)
    origin = [value * origin_scale for value in pair.origin]
    direction = [Fraction(value, 128) for value in pair.direction]
    slabs = []
    for axis in range(3):
        row = true_matrix[3 * axis:3 * axis + 3]
        position = sum(row[j] * origin[j] for j in range(3))
        slope = sum(row[j] * direction[j] for j in range(3))
        if slope == 0:
            slabs.append(None)
            continue
        first = (pair.anchor[axis] + pair.box_lo[axis] - position) / slope
        second = (pair.anchor[axis] + pair.box_hi[axis] - position) / slope
        slabs.append((min(first, second), max(first, second)))
    return slabs


class RandomSlabBounds(unittest.TestCase):
    def test_every_slab_bound_is_outward(self):
        """Each normal axis's near bound lies at or below the exact near plane distance and its
        far bound at or above the exact far one, before clamping."""
        rng = random.Random(7)
        checked = 0
        for index in range(RANDOM_PAIRS // 2):
            if index % 50 == 0:
                matrix, exact = random_instance(rng)
            pair = random_pair(rng, matrix)
            trace = lane_trace(pair, matrix)
            if trace["ovf1"] or trace["ovf2"]:
                continue
            slabs = exact_slabs(pair, exact)
            normal = [axis for axis in range(3) if trace["state"][axis] == "normal"]
            for position, axis in enumerate(normal):
                bounds = trace["axes"][position]
                self.assertIsNotNone(slabs[axis])
                self.assertLessEqual(bounds["near"], slabs[axis][0], (pair, matrix, axis))
                self.assertGreaterEqual(bounds["far"], slabs[axis][1], (pair, matrix, axis))
                checked += 1
        print(f"slab bounds checked: {checked}")


class TopSequencing(unittest.TestCase):
    def pair(self, tag):
        return Pair((10, 0, 0), 0, (64, 0, 0), (20, -5, -5), 0, (0, 0, 0), (10, 10, 10), tag)

    def test_latency_collision_and_unfilled(self):
        top = TopModel()
        word = pack_matrix(IDENTITY)
        outputs = [top.step(fill_valid=True, fill_index=3, fill_data=word)]
        outputs.append(top.step(ray_valid=True, instance=3, lane_valid=[1] * 16,
                                pairs=[self.pair(lane) for lane in range(16)],
                                fill_valid=True, fill_index=4, fill_data=word))
        outputs.append(top.step(ray_valid=True, instance=4, lane_valid=[1, 0] * 8,
                                pairs=[self.pair(100 + lane) for lane in range(16)]))
        for _ in range(12):
            outputs.append(top.step())
        self.assertEqual(outputs[:12], [None] * 12)
        served = outputs[13]
        self.assertTrue(all(result.valid and result.hit for result in served))
        self.assertEqual([result.tag for result in served], list(range(16)))
        unfilled = outputs[14]
        self.assertEqual([result.valid for result in unfilled], [1, 0] * 8)
        self.assertTrue(all(result.hit == result.valid for result in unfilled))
        counters = top.counters
        self.assertEqual((counters.groups, counters.pairs, counters.fills, counters.collisions,
                          counters.unfilled), (2, 24, 1, 1, 1))
        self.assertEqual(top.register(2), 3)

    def test_group_after_fill_reads_new_entry(self):
        top = TopModel()
        far_box = Matrix((64, 0, 0, 0, 64, 0, 0, 0, 64), 40, 0)
        top.step(fill_valid=True, fill_index=7, fill_data=pack_matrix(IDENTITY))
        top.step(fill_valid=True, fill_index=7, fill_data=pack_matrix(far_box))
        top.step(ray_valid=True, instance=7, lane_valid=[1], pairs=[self.pair(1)])
        results = [top.step() for _ in range(12)]
        first = results[-1][0]
        self.assertEqual((first.valid, first.tag), (1, 1))
        self.assertEqual(first.hit, lane(self.pair(1), far_box)[0])


if __name__ == "__main__":
    unittest.main()
