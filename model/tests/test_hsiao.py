"""Hsiao code tests"""

import random
import unittest

from tdp_model import hsiao

DATA = [0, 1, 0xFFFFFFFFFFFFFFFF, 0x0123456789ABCDEF, 0x8000000000000001, 0xA5A5A5A55A5A5A5A]


class ColumnTest(unittest.TestCase):

    def test_weight5_columns(self):
        self.assertEqual(hsiao.DATA_COLUMNS[56:], [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57])

    def test_weight3_columns(self):
        self.assertEqual(hsiao.DATA_COLUMNS[:11],
                         [0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C, 0x23])
        self.assertEqual(hsiao.DATA_COLUMNS[55], 0xE0)
        self.assertEqual(len(set(hsiao.COLUMNS)), 72)


class EncodeTest(unittest.TestCase):

    def test_known_check_bits(self):
        # worked by hand from the column definition
        known = {
            0: 0x00,
            1 << 0: 0x07,
            1 << 10: 0x23,
            1 << 55: 0xE0,
            1 << 56: 0x1F,
            1 << 63: 0x57,
            0x3: 0x0C,
            0xFFFFFFFFFFFFFFFF: 0xD8,
        }
        for data, check in known.items():
            with self.subTest(data=hex(data)):
                self.assertEqual(hsiao.check_bits(data), check)
                self.assertEqual(hsiao.encode(data) >> 64, check)
                self.assertEqual(hsiao.encode(data) & hsiao.DATA_MASK, data)

    def test_poison_of_zero(self):
        self.assertEqual(hsiao.poison(0), 0x7F << 64)
        self.assertEqual(hsiao.poison(1), 1 | (0x07 ^ 0x7F) << 64)

    def test_beat_words(self):
        beat = sum((word + 1) << (64 * word) for word in range(4))
        self.assertEqual(hsiao.split_beat(beat), [1, 2, 3, 4])
        self.assertEqual(hsiao.join_beat([1, 2, 3, 4]), beat)


class DecodeTest(unittest.TestCase):

    def test_clean_words(self):
        for data in DATA:
            self.assertEqual(hsiao.decode(hsiao.encode(data))[:2], (data, hsiao.GOOD))

    def test_every_single_error_corrected(self):
        for data in DATA:
            print(f"single errors of {data:#018x}")
            word = hsiao.encode(data)
            for bit in range(72):
                result, status, _ = hsiao.decode(word ^ 1 << bit)
                self.assertEqual((result, status), (data, hsiao.CE), f"bit {bit}")

    def test_every_double_error_detected(self):
        for data in DATA:
            print(f"double errors of {data:#018x}")
            word = hsiao.encode(data)
            for first in range(72):
                for second in range(first + 1, 72):
                    status = hsiao.decode(word ^ 1 << first ^ 1 << second)[1]
                    self.assertEqual(status, hsiao.UE, f"bits {first} and {second}")

    def test_poison_reads_ue_after_one_more_error(self):
        for data in DATA:
            print(f"single errors on the poison word of {data:#018x}")
            word = hsiao.poison(data)
            self.assertEqual(hsiao.decode(word)[1], hsiao.UE)
            for bit in range(72):
                self.assertEqual(hsiao.decode(word ^ 1 << bit)[1], hsiao.UE, f"bit {bit}")

    def test_random_single_errors(self):
        generator = random.Random(7)
        for _ in range(200):
            data = generator.getrandbits(64)
            bit = generator.randrange(72)
            self.assertEqual(hsiao.decode(hsiao.encode(data) ^ 1 << bit)[:2], (data, hsiao.CE))


if __name__ == "__main__":
    unittest.main(verbosity=2)
