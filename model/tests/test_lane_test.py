"""Lane test and repair select tests"""

import unittest

from tdp_model import lane_test


def group_fails(*failing):
    fails = [0] * 34
    for lane in failing:
        fails[lane] = 1
    return fails


class PatternTest(unittest.TestCase):

    def test_patterns(self):
        self.assertEqual(lane_test.pattern_lanes(lane_test.ONES), [1] * 306)
        self.assertEqual(lane_test.pattern_lanes(lane_test.ZEROS), [0] * 306)
        self.assertEqual(lane_test.pattern_lanes(lane_test.ALTERNATING)[:4], [0, 1, 0, 1])
        self.assertEqual(lane_test.pattern_lanes(lane_test.INVERSE)[:4], [1, 0, 1, 0])

    def test_fail_bits(self):
        stuck = lane_test.pattern_lanes(lane_test.ZEROS)
        captures = [(pattern, list(lane_test.pattern_lanes(pattern))) for pattern in lane_test.PATTERNS]
        for pattern, values in captures:
            values[40] = stuck[40]
            values[101] = 1
        fails = lane_test.fail_bits(captures)
        self.assertEqual([lane for lane in range(306) if fails[lane]], [40, 101])
        groups, parity_spare = lane_test.fail_registers(fails)
        self.assertEqual(groups[1], 1 << 6)
        self.assertEqual(parity_spare, 1 << (16 + 2))


class RepairSelectTest(unittest.TestCase):

    def test_no_failing_lane(self):
        self.assertEqual(lane_test.repair_select(group_fails()), (0, False))

    def test_one_failing_lane(self):
        self.assertEqual(lane_test.repair_select(group_fails(0)), (1, False))
        self.assertEqual(lane_test.repair_select(group_fails(17)), (18, False))
        self.assertEqual(lane_test.repair_select(group_fails(32)), (33, False))

    def test_two_failing_lanes(self):
        self.assertEqual(lane_test.repair_select(group_fails(9, 4)), (5, True))
        self.assertEqual(lane_test.repair_select(group_fails(32, 31)), (32, True))

    def test_failing_spare(self):
        self.assertEqual(lane_test.repair_select(group_fails(33)), (0, False))
        self.assertEqual(lane_test.repair_select(group_fails(3, 33)), (0, True))
        self.assertEqual(lane_test.repair_select(group_fails(3, 7, 33)), (0, True))

    def test_pc_selects_and_packing(self):
        fails = [0] * 306
        fails[34 * 4 + 2] = 1
        fails[34 * 8 + 32] = 1
        fails[34 * 6 + 1] = fails[34 * 6 + 30] = 1
        selects, unrep = lane_test.repair_selects(fails)
        self.assertEqual(selects, [0, 0, 0, 0, 3, 0, 2, 0, 33])
        self.assertEqual(unrep, 1 << 6)
        registers = lane_test.pack_selects(selects)
        self.assertEqual(registers, [0, 3 | 2 << 16, 33])
        self.assertEqual(lane_test.unpack_selects(registers), selects)


if __name__ == "__main__":
    unittest.main(verbosity=2)
