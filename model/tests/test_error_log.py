"""Error log tests"""

import unittest

from tdp_model import error_log
from tdp_model.error_log import CE, COLLISION, UE, ErrorLog, entry_word


def kinds(log):
    return [(word >> 28, word >> 24 & 3) for _, word in log.log]


class EntryTest(unittest.TestCase):

    def test_packing(self):
        self.assertEqual(entry_word(13, 2, UE, 0xABCDEF), 0xD9ABCDEF)
        self.assertEqual(error_log.collision_address("wr", number=300), 300 % 128)
        self.assertEqual(error_log.collision_address("rd", address=0x123456), 0x123456)

    def test_read_event_priority(self):
        self.assertEqual(error_log.read_event(ce=True, ue=True, par=True), UE)
        self.assertEqual(error_log.read_event(ce=True, ue=False, par=True), error_log.PARITY)
        self.assertEqual(error_log.read_event(ce=True, ue=False, par=False), CE)
        self.assertIsNone(error_log.read_event(False, False, False))


class LogTest(unittest.TestCase):

    def test_burst_from_every_pc(self):
        print("one event from each of 16 PCs in one cycle")
        log = ErrorLog()
        log.step([(pc, entry_word(pc, 0, CE, pc)) for pc in range(16)])
        for _ in range(16):
            log.step()
        self.assertEqual(log.dropped, 0)
        self.assertEqual([pc for pc, _ in kinds(log)], list(range(16)))
        self.assertEqual([sequence for sequence, _ in log.log], list(range(16)))
        self.assertEqual(log.status(), 16)

    def test_one_event_per_pc_every_16_cycles(self):
        log = ErrorLog(entries=48)
        for cycle in range(48):
            log.step([(pc, entry_word(pc, 0, CE, cycle)) for pc in range(16) if cycle % 16 == 0])
        log.step()
        self.assertEqual(log.dropped, 0)
        self.assertEqual(len(log.log), 48)

    def test_ue_replaces_flooding_ce(self):
        print("flooding CE on PC 3 with a UE on PC 3 and PC 7")
        log = ErrorLog()
        for cycle in range(40):
            events = [(3, entry_word(3, 1, CE, cycle))]
            if cycle == 20:
                events.append((3, entry_word(3, 1, UE, 0x333)))
                events.append((7, entry_word(7, 2, UE, 0x777)))
            log.step(events)
        for _ in range(16):
            log.step()

        words = [word for _, word in log.log]
        self.assertIn(entry_word(3, 1, UE, 0x333), words)
        self.assertIn(entry_word(7, 2, UE, 0x777), words)
        self.assertEqual(len(words) + log.dropped, 41 + 1)

    def test_collision_does_not_replace(self):
        log = ErrorLog()
        log.step([(5, entry_word(5, 0, CE, 1)), (5, entry_word(5, 0, COLLISION, 9))])
        log.step()
        self.assertEqual(kinds(log), [(5, CE)])
        self.assertEqual(log.dropped, 1)

    def test_full_log_drops(self):
        print("log full")
        log = ErrorLog()
        for cycle in range(40):
            log.step([(cycle % 16, entry_word(cycle % 16, 0, CE, cycle))])
        log.step()
        self.assertEqual(len(log.log), 32)
        self.assertEqual(log.status() >> 16, 1)
        self.assertEqual(log.dropped, 8)
        self.assertEqual(log.head() & 0xFFFFFF, 0)

    def test_repeated_pop(self):
        print("repeated LOG_POP")
        log = ErrorLog()
        log.step([(1, entry_word(1, 0, CE, 0xA)), (2, entry_word(2, 0, UE, 0xB))])
        log.step()
        log.step()
        head = log.status() >> 8 & 0xFF
        self.assertEqual(log.head() & 0xFFFFFF, 0xA)
        self.assertTrue(log.pop(head))
        self.assertFalse(log.pop(head))
        self.assertEqual(log.head() & 0xFFFFFF, 0xB)
        self.assertEqual(log.status() & 0xFF, 1)
        self.assertTrue(log.pop(head + 1))
        self.assertEqual((log.head(), log.status()), (0, 0))

    def test_counters_saturate(self):
        log = ErrorLog()
        for _ in range(0x10005):
            log.count(4, UE)
        self.assertEqual(log.counters[4][UE], 0xFFFF)
        log.clear_counter(4, UE)
        self.assertEqual(log.counters[4][UE], 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
