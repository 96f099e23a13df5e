"""Write staging order"""

ENTRIES = 128
AHEAD_BITS = 16
AHEAD_MAX = (1 << (AHEAD_BITS - 1)) - 1


class StagingError(Exception):
    pass


class Staging:
    """Pairing of write commands and PHY beats of one PC.

    The n-th command and the n-th beat own entry n mod 128. Commands and beats
    are numbered from the last core reset, and the model keeps the state of
    every command number, so it needs no wrap-around logic of its own.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.commands = 0
        self.beats = 0
        self.retired = set()
        self.data = {}
        self.discarded = []

    @staticmethod
    def entry(number):
        return number % ENTRIES

    @staticmethod
    def bank(number):
        return number % 2

    @property
    def ahead(self):
        """Commands ahead of beats (negative while beats run ahead)."""
        return self.commands - self.beats

    @property
    def ahead_register(self):
        """The 16-bit two's complement ahead count."""
        return self.ahead & ((1 << AHEAD_BITS) - 1)

    @property
    def held(self):
        """Entries that hold data not yet sent."""
        return len(self.data)

    @property
    def ready(self):
        return self.held < ENTRIES

    def command(self, ignored=False):
        """Take the next command number; an ignored command is retired at once."""
        number = self.commands
        self.commands += 1
        if self.ahead > AHEAD_MAX:
            raise StagingError(f"{self.ahead} commands ahead of beats, the limit is {AHEAD_MAX}")
        if ignored:
            self.retire(number)
        return number

    def beat(self, data):
        """Accept the next beat; return its number, or None when it is discarded."""
        if not self.ready:
            raise StagingError("beat offered while every entry holds unsent data")
        number = self.beats
        self.beats += 1
        if number in self.retired:
            self.retired.discard(number)
            self.discarded.append(number)
            return None
        self.data[number] = data
        return number

    def filled(self, number):
        return number in self.data

    def read(self, number):
        """Read a command's data for its slot; return None on an underrun."""
        if number in self.data:
            return self.data.pop(number)
        self.retire(number)
        return None

    def retire(self, number):
        """Retire a command whose slot sends no data; its beat is discarded."""
        if number in self.data:
            del self.data[number]
        elif number >= self.beats:
            self.retired.add(number)
