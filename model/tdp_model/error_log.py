"""Error log and counters"""

from collections import deque

PCS = 16
LOG_ENTRIES = 32
CE = 0
UE = 1
PARITY = 2
COLLISION = 3
COUNTER_MAX = 0xFFFF


def entry_word(pc, sid, kind, address):
    """Pack an entry: {channel, PC, SID, kind, address} from bit 31 down.
    pc is the PC index 2 x channel + PC."""
    return (pc & 0xF) << 28 | (sid & 3) << 26 | (kind & 3) << 24 | address & 0xFFFFFF


def read_event(ce, ue, par):
    """Return the logged kind of a read with these errors, or None."""
    if ue:
        return UE
    if par:
        return PARITY
    if ce:
        return CE
    return None


def collision_address(direction, address=0, number=0):
    """Address field of a collision: the read's address or the write's entry."""
    return address if direction == "rd" else number % 128


def saturate(value):
    return min(value, COUNTER_MAX)


class ErrorLog:
    """Pending entries, the log and its registers.

    step() runs one cycle: it first moves one pending entry into the log, then
    takes the cycle's new events, so a PC whose pending entry moves in a cycle
    can take a new event in that cycle.
    """

    def __init__(self, entries=LOG_ENTRIES):
        self.entries = entries
        self.reset()

    def reset(self):
        self.pending = [None] * PCS
        self.log = deque()
        self.pointer = 0
        self.sequence = 0
        self.dropped = 0
        self.counters = [[0] * 4 for _ in range(PCS)]

    def step(self, events=()):
        """events: (pc, word) pairs of this cycle, taken in list order."""
        self._move()
        for pc, word in events:
            self._event(pc, word)

    def _move(self):
        for offset in range(PCS):
            pc = (self.pointer + offset) % PCS
            word = self.pending[pc]
            if word is None:
                continue
            self.pending[pc] = None
            self.pointer = (pc + 1) % PCS
            if len(self.log) >= self.entries:
                self._drop()
            else:
                self.log.append((self.sequence, word))
                self.sequence = (self.sequence + 1) & 0xFF
            return

    def _event(self, pc, word):
        kind = word >> 24 & 3
        held = self.pending[pc]
        if held is None:
            self.pending[pc] = word
        elif kind == UE and (held >> 24 & 3) in (CE, PARITY):
            # the replaced entry is an event lost, so it is counted
            self.pending[pc] = word
            self._drop()
        else:
            self._drop()

    def _drop(self):
        self.dropped = saturate(self.dropped + 1)

    def count(self, pc, kind):
        self.counters[pc][kind] = saturate(self.counters[pc][kind] + 1)

    def clear_counter(self, pc, kind):
        self.counters[pc][kind] = 0

    def status(self):
        """LOG_STATUS."""
        head = self.log[0][0] if self.log else 0
        return len(self.log) | head << 8 | (len(self.log) >= self.entries) << 16

    def head(self):
        """LOG_HEAD."""
        return self.log[0][1] if self.log else 0

    def pop(self, value):
        """LOG_POP: remove the head when value[7:0] is its sequence number."""
        if self.log and self.log[0][0] == value & 0xFF:
            self.log.popleft()
            return True
        return False


class IgnoredCounter:
    """IGNORED: commands sent while cmd_ready was low, out of core reset."""

    def __init__(self):
        self.value = 0

    def add(self, commands=1):
        self.value = saturate(self.value + commands)
