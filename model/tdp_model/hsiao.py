"""Hsiao (72,64) code"""

DATA_BITS = 64
CHECK_BITS = 8
WORD_BITS = DATA_BITS + CHECK_BITS
DATA_MASK = (1 << DATA_BITS) - 1
POISON_CHECK = 0x7F

# data bits 0-55 use the weight-3 columns, 56-63 the first weight-5 columns
WEIGHT3 = [value for value in range(256) if bin(value).count("1") == 3]
WEIGHT5 = [value for value in range(256) if bin(value).count("1") == 5][:8]
DATA_COLUMNS = WEIGHT3 + WEIGHT5
CHECK_COLUMNS = [1 << bit for bit in range(CHECK_BITS)]
COLUMNS = DATA_COLUMNS + CHECK_COLUMNS
BIT_OF_SYNDROME = {column: bit for bit, column in enumerate(COLUMNS)}

GOOD = "good"
CE = "ce"
UE = "ue"


def check_bits(data):
    check = 0
    for bit in range(DATA_BITS):
        if data >> bit & 1:
            check ^= DATA_COLUMNS[bit]
    return check


def encode(data):
    """Return the 72-bit code word of a 64-bit data word."""
    data &= DATA_MASK
    return data | check_bits(data) << DATA_BITS


def poison(data=0):
    """Return the poison code word: check bits 0 to 6 inverted."""
    return encode(data) ^ POISON_CHECK << DATA_BITS


def syndrome(word):
    return (word >> DATA_BITS) ^ check_bits(word & DATA_MASK)


def decode(word):
    """Return (data, status, syndrome) for a received 72-bit word.

    status is GOOD, CE (one bit corrected, in data or check bits) or UE. The
    data of a UE word is returned as received.
    """
    value = syndrome(word)
    if value == 0:
        return word & DATA_MASK, GOOD, value
    bit = BIT_OF_SYNDROME.get(value)
    if bit is None:
        return word & DATA_MASK, UE, value
    return (word ^ 1 << bit) & DATA_MASK, CE, value


def split_beat(beat):
    """Return the four 64-bit data words of a 256-bit beat."""
    return [beat >> (DATA_BITS * word) & DATA_MASK for word in range(4)]


def join_beat(words):
    beat = 0
    for word, data in enumerate(words):
        beat |= (data & DATA_MASK) << (DATA_BITS * word)
    return beat
