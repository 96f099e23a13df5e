"""Slot booking and staging tests"""

import unittest

from tdp_model import hsiao, slots, staging


def beat_of(number):
    return 0x1000 + number


class Driver:
    """Offers queued beats to a write port, one a cycle while it is ready."""

    def __init__(self, align_value=0):
        align = slots.Align()
        align.write(align_value)
        self.port = slots.WritePort(align)
        self.beats = []

    def run(self, cycles, commands=None, cmd_ready=True, lane_test=False):
        for offset in range(cycles):
            sid = commands(offset) if commands else None
            offered = self.beats[0] if self.beats else None
            if self.port.step(sid, offered, cmd_ready=cmd_ready, lane_test=lane_test):
                self.beats.pop(0)


class StagingTest(unittest.TestCase):

    def test_pairing_by_number(self):
        store = staging.Staging()
        self.assertEqual(store.beat("a"), 0)
        self.assertEqual(store.command(), 0)
        self.assertEqual(store.read(0), "a")
        self.assertEqual(store.command(), 1)
        self.assertIsNone(store.read(1))
        self.assertIsNone(store.beat("late"))
        self.assertEqual(store.command(), 2)
        self.assertEqual(store.beat("b"), 2)
        self.assertEqual(store.read(2), "b")

    def test_ahead_count_limit(self):
        store = staging.Staging()
        for _ in range(staging.AHEAD_MAX):
            store.read(store.command())
        self.assertEqual(store.ahead_register, 0x7FFF)
        with self.assertRaises(staging.StagingError):
            store.command()

    def test_beats_ahead(self):
        store = staging.Staging()
        for number in range(128):
            store.beat(number)
        self.assertFalse(store.ready)
        self.assertEqual(store.ahead_register, 0x10000 - 128)


class WriteSlotTest(unittest.TestCase):

    def test_rotating_sids(self):
        print("aligns 1, 2, 0 for SIDs 0, 1, 2, one write a cycle")
        driver = Driver(align_value=0b00_10_01)
        count = 60
        driver.beats = [beat_of(number) for number in range(count)]
        driver.run(count, commands=lambda cycle: cycle % 3)
        driver.run(20)
        port = driver.port

        slots_taken = port.booking.slots()
        self.assertEqual(port.booking.collisions, [])
        self.assertEqual(len(slots_taken), count)
        self.assertEqual(slots_taken, list(range(slots_taken[0], slots_taken[0] + count)))
        self.assertEqual(port.read_order, list(range(count)))
        banks = [staging.Staging.bank(number) for number in port.read_order]
        self.assertTrue(all(first != second for first, second in zip(banks, banks[1:])))
        for slot in port.sent.values():
            self.assertEqual((slot.reason, slot.beat), ("data", beat_of(slot.booking.number)))

    def test_late_beats_discarded(self):
        print("129 writes without beats, then 129 late beats")
        driver = Driver()
        driver.run(129, commands=lambda cycle: 0)
        driver.run(20)
        port = driver.port
        self.assertEqual(port.staging.ahead, 129)
        self.assertTrue(all(slot.reason == "underrun" for slot in port.sent.values()))
        self.assertTrue(all(slot.words() == [hsiao.poison(0)] * 4 for slot in port.sent.values()))

        driver.beats = [0xBAD0 + number for number in range(129)] + [beat_of(129)]
        driver.run(129)
        self.assertEqual(port.staging.discarded, list(range(129)))
        driver.run(1, commands=lambda cycle: 1)
        driver.run(20)
        last = port.sent[max(port.sent)]
        self.assertEqual((last.booking.number, last.reason, last.beat), (129, "data", beat_of(129)))

    def test_lane_test_commands_retired(self):
        print("write commands ignored during the lane test")
        driver = Driver()
        driver.beats = [0xBAD0, 0xBAD1, 0xBAD2, beat_of(3)]
        driver.run(3, commands=lambda cycle: 0, cmd_ready=False, lane_test=True)
        port = driver.port
        self.assertEqual(port.ignored, 3)
        self.assertEqual(port.sent, {})

        driver.run(1, commands=lambda cycle: 0)
        driver.run(20)
        self.assertEqual(port.staging.discarded, [0, 1, 2])
        only = list(port.sent.values())
        self.assertEqual(len(only), 1)
        self.assertEqual((only[0].booking.number, only[0].reason, only[0].beat), (3, "data", beat_of(3)))

    def test_beat_deadline(self):
        print("beats accepted in cycle t + 2, then one in t + 3")
        port = slots.WritePort()
        for cycle in range(8):
            port.step()
        start = port.cycle + 1
        count = 40
        for offset in range(count + 3):
            command = 0 if offset < count else None
            beat = beat_of(offset - 2) if 2 <= offset < count + 2 else None
            if beat is not None:
                self.assertTrue(port.ready())
            port.step(command, beat)
        late = port.cycle + 1
        port.step(0)
        port.step()
        port.step()
        self.assertTrue(port.step(None, beat_of(count)))
        for cycle in range(20):
            port.step()
        reasons = [port.sent[slot].reason for slot in sorted(port.sent)]
        self.assertEqual(reasons, ["data"] * count + ["underrun"])
        self.assertEqual(port.booking.bookings[-1].cycle, late)
        self.assertEqual(port.booking.bookings[0].cycle, start)

    def test_beats_ahead_limit(self):
        print("beats offered with no commands")
        driver = Driver()
        driver.beats = [beat_of(number) for number in range(200)]
        driver.run(300)
        self.assertEqual(len(driver.beats), 200 - 128)
        self.assertFalse(driver.port.ready())

    def test_double_booked_write(self):
        print("write slot booked twice")
        driver = Driver(align_value=0b10_11_11_01)
        driver.beats = [beat_of(0), beat_of(1), beat_of(2)]
        sids = {0: 3, 1: 0, 5: 0}
        driver.run(6, commands=lambda cycle: sids.get(cycle))
        driver.run(20)
        port = driver.port

        first, second, third = port.booking.bookings
        self.assertEqual(first.slot, second.slot)
        self.assertTrue(first.poisoned and not first.dropped)
        self.assertTrue(second.dropped)
        self.assertEqual(port.booking.collisions, [second])
        self.assertEqual(port.kind(first), slots.COLLISION)
        self.assertEqual(port.kind(second), slots.DROP)
        self.assertEqual(port.sent[first.slot].reason, "collision")
        self.assertIsNone(port.sent[first.slot].words())
        self.assertEqual(port.read_order, [2])
        self.assertEqual(port.sent[third.slot].beat, beat_of(2))

    def test_align_write_keeps_field(self):
        align = slots.Align()
        align.write(0b10_01_10_01)
        align.write(0b11_11_00_11)
        self.assertEqual(align.fields, [1, 0, 1, 2])


class ReadSlotTest(unittest.TestCase):

    def test_double_booked_read(self):
        print("read slot booked twice")
        align = slots.Align()
        align.write(0b10_11_11_01)
        port = slots.ReadPort(align)
        first = port.take(100, 3, address=0x111)
        second = port.take(101, 0, address=0x222)
        self.assertEqual(first.slot, second.slot)

        clean = {"beat": 5, "ce": False, "ue": False, "par": False}
        kept = port.answer(first, clean)
        lost = port.answer(second)
        self.assertEqual((kept.cycle, kept.valid, kept.poison), (115, True, True))
        self.assertEqual((lost.cycle, lost.valid), (116, False))
        self.assertEqual(port.booking.collisions, [second])

    def test_fixed_latency(self):
        align = slots.Align()
        align.write(0b00_10_01)
        port = slots.ReadPort(align)
        clean = {"beat": 0, "ce": False, "ue": False, "par": False}
        for cycle in range(9):
            booking = port.take(cycle, cycle % 3)
            answer = port.answer(booking, clean)
            self.assertEqual((answer.cycle, answer.valid, answer.poison), (cycle + 15, True, False))


if __name__ == "__main__":
    unittest.main(verbosity=2)
