"""Lane mapping and spare tests"""

import random
import unittest

from tdp_model import hsiao, lanes


def random_beat(seed):
    return random.Random(seed).getrandbits(256)


class InterleaveTest(unittest.TestCase):

    def test_known_lanes(self):
        self.assertEqual(lanes.lane_of_bit(0, 0), 0)
        self.assertEqual(lanes.lane_of_bit(3, 0), 3)
        self.assertEqual(lanes.lane_of_bit(0, 8), 34)
        self.assertEqual(lanes.lane_of_bit(3, 71), 305 - 2)
        self.assertIsNone(lanes.bit_of_lane(32))
        self.assertIsNone(lanes.bit_of_lane(33))

    def test_round_trip(self):
        seen = set()
        for word in range(4):
            for bit in range(72):
                lane = lanes.lane_of_bit(word, bit)
                self.assertEqual(lanes.bit_of_lane(lane), (word, bit))
                seen.add(lane)
        self.assertEqual(len(seen), 288)
        self.assertEqual(seen.isdisjoint({34 * group + 32 for group in range(9)}), True)

    def test_adjacent_code_lanes_differ(self):
        for lane in range(305):
            here, after = lanes.bit_of_lane(lane), lanes.bit_of_lane(lane + 1)
            if here and after:
                self.assertNotEqual(here[0], after[0])

    def test_parity_lanes(self):
        values = lanes.encode_beat(random_beat(1))
        for group in range(9):
            base = 34 * group
            self.assertEqual(sum(values[base:base + 33]) % 2, 0)
        self.assertEqual(lanes.parity_fails(values), [])

    def test_clean_beat(self):
        beat = random_beat(2)
        result = lanes.decode_lanes(lanes.encode_beat(beat))
        self.assertEqual(result["beat"], beat)
        self.assertFalse(result["ce"] or result["ue"] or result["par"])

    def test_every_lane_error_corrected(self):
        beat = random_beat(3)
        clean = lanes.encode_beat(beat)
        for lane in range(306):
            values = list(clean)
            values[lane] ^= 1
            result = lanes.decode_lanes(values)
            self.assertEqual(result["beat"], beat, f"lane {lane}")
            self.assertFalse(result["ue"])
            position = lane % 34
            self.assertEqual(result["ce"], position < 32, f"lane {lane}")
            self.assertEqual(result["par"], position < 33, f"lane {lane}")

    def test_poisoned_beat(self):
        result = lanes.decode_lanes(lanes.encode_beat(random_beat(4), poisoned=True))
        self.assertEqual(result["status"], [hsiao.UE] * 4)


class SpareTest(unittest.TestCase):

    def test_spare_repairs_each_lane(self):
        beat = random_beat(5)
        for group in range(9):
            print(f"spare repair of group {group}")
            for position in range(33):
                select = position + 1
                selects = [0] * 9
                selects[group] = select
                values = lanes.encode_beat(beat, write_selects=selects)
                lane = 34 * group + position
                self.assertEqual(values[34 * group + 33], values[lane])

                # break the repaired lane at both levels
                values[lane] = 1 - values[lane]
                result = lanes.decode_lanes(values, read_selects=selects)
                self.assertEqual(result["beat"], beat)
                self.assertFalse(result["ce"] or result["ue"] or result["par"], f"lane {lane}")

    def test_unused_spare(self):
        values = lanes.encode_beat(random_beat(6), write_selects=[0, 34, 63, 0, 0, 0, 0, 0, 0])
        for group in range(9):
            self.assertEqual(values[34 * group + 33], 0)

    def test_spare_error_corrected(self):
        beat = random_beat(7)
        selects = [5] * 9
        values = lanes.encode_beat(beat, write_selects=selects)
        values[33] ^= 1
        result = lanes.decode_lanes(values, read_selects=selects)
        self.assertEqual(result["beat"], beat)
        self.assertTrue(result["ce"])
        self.assertFalse(result["ue"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
