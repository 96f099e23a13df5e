"""Slot booking and the write and read ports"""

from dataclasses import dataclass

from . import hsiao
from .staging import Staging, StagingError

SLOT_DELAY = 8
POP_DELAY = 4
READ_LATENCY = 15
FIFO_ENTRIES = 3
SIDS = 4

SEND = 0
COLLISION = 1
DROP = 2


class Align:
    """The ALIGN register."""

    def __init__(self, value=0):
        self.fields = [value >> (2 * sid) & 3 for sid in range(SIDS)]

    def write(self, value):
        # a field written as 3 keeps its value
        for sid in range(SIDS):
            new = value >> (2 * sid) & 3
            if new != 3:
                self.fields[sid] = new

    def read(self):
        return sum(align << (2 * sid) for sid, align in enumerate(self.fields))

    def __getitem__(self, sid):
        return self.fields[sid]


@dataclass
class Booking:
    cycle: int
    sid: int
    align: int
    address: int = 0
    number: int = None
    poisoned: bool = False
    dropped: bool = False
    keeper: "Booking" = None

    @property
    def slot(self):
        return self.cycle + SLOT_DELAY + self.align


class SlotBooking:
    """Slots of one PC and direction. The earlier of two bookings of one slot
    keeps it and is poisoned, the later is dropped."""

    def __init__(self):
        self.owners = {}
        self.bookings = []
        self.collisions = []
        self.last_cycle = None

    def take(self, cycle, sid, align, address=0):
        if self.last_cycle is not None and cycle <= self.last_cycle:
            raise ValueError(f"command in cycle {cycle} after one in cycle {self.last_cycle}")
        self.last_cycle = cycle
        booking = Booking(cycle, sid, align, address)
        keeper = self.owners.get(booking.slot)
        if keeper is None:
            self.owners[booking.slot] = booking
        else:
            keeper.poisoned = True
            booking.dropped = True
            booking.keeper = keeper
            self.collisions.append(booking)
        self.bookings.append(booking)
        return booking

    def slots(self):
        return sorted(self.owners)


@dataclass
class WriteSlot:
    slot: int
    booking: Booking
    beat: int = None
    poisoned: bool = False
    reason: str = "data"

    def words(self):
        """Code words on the write lanes; None for a collision, whose data
        bits are not defined (every word still reads as UE)."""
        if self.reason == "collision":
            return None
        if self.poisoned:
            return [hsiao.poison(0)] * 4
        return [hsiao.encode(data) for data in hsiao.split_beat(self.beat)]


class WritePort:
    """Write side of one PC, stepped once a cycle.

    Call step() for every cycle in order. A command is taken when
    command_sid is not None and cmd_ready is high. A beat is accepted when it
    is offered while ready() is high.

    The top's port stage passes an accepted beat to the partition one cycle
    later, and the partition's write FIFO takes it at the next edge. The top's
    phy_wr_ready is the partition's credit of the previous cycle, and the
    partition gives a credit only when the FIFO and the 128 staging entries
    have room for the beat of every credit still in flight.
    """

    def __init__(self, align=None):
        self.align = align if align is not None else Align()
        self.booking = SlotBooking()
        self.staging = Staging()
        self.cycle = -1
        self.pops = {}
        self.reads = {}
        self.written = {}
        self.arriving = {}
        self.fifo = []
        self.beats_left = 0
        self.pops_seen = 0
        self.credits = [False, False, False]
        self.top_ready = False
        self.read_order = []
        self.sent = {}
        self.slot_of_number = {}
        self.ignored = 0

    def _read_bank(self, cycle):
        number = self.reads.get(cycle)
        return None if number is None else Staging.bank(number)

    def ready(self):
        """phy_wr_ready in the current cycle."""
        return self.top_ready

    def _credit(self, retired, popped):
        """The partition's credit for the next cycle, from this cycle's state."""
        credit, prior, due = self.credits
        # the FIFO has already given up this cycle's head
        count = len(self.fifo) + due
        head = self.beats_left + retired
        stall = count > 0 and self._read_bank(self.cycle + 1) == Staging.bank(head)
        window = count + prior + credit + stall
        held = len(self.fifo) + retired + due + prior + credit + self.beats_left - self.pops_seen
        room = held <= (128 if popped else 127)
        return window <= 4 and room

    def step(self, command_sid=None, beat=None, cmd_ready=True, lane_test=False):
        """Run one cycle; return True when the offered beat was accepted."""
        self.cycle += 1
        cycle = self.cycle

        # pop issued this cycle
        booking = self.pops.pop(cycle, None)
        if booking is not None:
            self._pop(booking)

        # slot read of the staging SRAM
        number = self.reads.get(cycle)
        if number is not None:
            self._read(number, cycle)

        # staging write from the FIFO head, after any read of the same bank
        retired = False
        if self.fifo and self._read_bank(cycle) != Staging.bank(self.fifo[0]):
            head = self.fifo.pop(0)
            if self.staging.filled(head):
                self.written[head] = cycle
            retired = True

        # credit for the next cycle, then this cycle's push into the FIFO
        ready = self.top_ready
        credit = self._credit(retired, booking is not None)
        self.beats_left += retired
        self.pops_seen += booking is not None
        pushed = self.arriving.pop(cycle, None)
        if pushed is not None:
            self.fifo.append(pushed)
        if len(self.fifo) > FIFO_ENTRIES:
            raise StagingError(f"write FIFO overflow in cycle {cycle}")
        self.top_ready = self.credits[0]
        self.credits = [credit] + self.credits[:2]

        # command
        if command_sid is not None:
            if cmd_ready:
                taken = self.booking.take(cycle, command_sid, self.align[command_sid])
                taken.number = self.staging.command()
                self.pops[cycle + POP_DELAY] = taken
            else:
                self.ignored += 1
                if lane_test:
                    self.staging.command(ignored=True)

        # beat into the port stage, at the partition one cycle later
        if beat is None or not ready:
            return False
        number = self.staging.beats
        self.staging.beat(beat)
        self.arriving[cycle + 1] = number
        return True

    def _pop(self, booking):
        slot = WriteSlot(booking.slot, booking)
        if booking.dropped:
            self.staging.retire(booking.number)
            return
        if booking.poisoned:
            self.staging.retire(booking.number)
            slot.poisoned = True
            slot.reason = "collision"
            self.sent[booking.slot] = slot
            return
        self.reads[self.cycle + 1] = booking.number
        self.sent[booking.slot] = slot
        self.slot_of_number[booking.number] = slot

    def _read(self, number, cycle):
        self.read_order.append(number)
        slot = self.slot_of_number.pop(number)
        written = self.written.get(number)
        if written is not None and written < cycle:
            slot.beat = self.staging.read(number)
        else:
            self.staging.retire(number)
            slot.poisoned = True
            slot.reason = "underrun"

    def kind(self, booking):
        """slot_wr_kind of a booking's pop."""
        if booking.dropped:
            return DROP
        return COLLISION if booking.poisoned else SEND


@dataclass
class ReadBeat:
    cycle: int
    booking: Booking
    valid: bool
    poison: bool = False
    beat: int = None
    ce: bool = False
    ue: bool = False
    par: bool = False


class ReadPort:
    """Read side of one PC: slots and the fixed return of each read."""

    def __init__(self, align=None):
        self.align = align if align is not None else Align()
        self.booking = SlotBooking()
        self.ignored = 0

    def take(self, cycle, sid, address=0, cmd_ready=True):
        if not cmd_ready:
            self.ignored += 1
            return None
        return self.booking.take(cycle, sid, self.align[sid], address)

    def answer(self, booking, decoded=None):
        """Return the PHY read beat of a booking, given decode_lanes() output
        for the lanes captured in its slot."""
        cycle = booking.cycle + READ_LATENCY
        if booking.dropped:
            return ReadBeat(cycle, booking, valid=False)
        ue = bool(decoded and decoded["ue"])
        return ReadBeat(cycle, booking, valid=True,
                        poison=booking.poisoned or ue,
                        beat=decoded["beat"] if decoded else None,
                        ce=bool(decoded and decoded["ce"]), ue=ue,
                        par=bool(decoded and decoded["par"]))
