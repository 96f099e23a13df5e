"""Lane mapping, parity and spares"""

from . import hsiao

GROUPS = 9
CODE_LANES = 32
LANES_PER_GROUP = 34
LANES = GROUPS * LANES_PER_GROUP
PARITY = 32
SPARE = 33
WORDS = 4


def lane_of_bit(word, bit):
    """Return the lane (0-305) that carries bit 0-71 of code word 0-3."""
    code_lane = 4 * bit + word
    group, position = divmod(code_lane, CODE_LANES)
    return LANES_PER_GROUP * group + position


def bit_of_lane(lane):
    """Return (word, bit) of a code lane, or None for a parity or spare lane."""
    group, position = divmod(lane, LANES_PER_GROUP)
    if position >= CODE_LANES:
        return None
    bit, word = divmod(CODE_LANES * group + position, 4)
    return word, bit


def parity_lane(group):
    return LANES_PER_GROUP * group + PARITY


def spare_lane(group):
    return LANES_PER_GROUP * group + SPARE


def selected_lane(group, select):
    """Return the lane that a repair select names, or None (0 and 34-63)."""
    if 1 <= select <= 33:
        return LANES_PER_GROUP * group + select - 1
    return None


def lanes_of_words(words):
    """Return the 306 lane values of four 72-bit code words, spares at 0."""
    values = [0] * LANES
    for word in range(WORDS):
        for bit in range(hsiao.WORD_BITS):
            values[lane_of_bit(word, bit)] = words[word] >> bit & 1
    for group in range(GROUPS):
        base = LANES_PER_GROUP * group
        values[base + PARITY] = sum(values[base:base + CODE_LANES]) & 1
    return values


def words_of_lanes(values):
    words = [0] * WORDS
    for word in range(WORDS):
        for bit in range(hsiao.WORD_BITS):
            words[word] |= values[lane_of_bit(word, bit)] << bit
    return words


def write_lanes(words, write_selects):
    """Return the 306 write lanes: code, parity and each spare by its select."""
    values = lanes_of_words(words)
    for group, select in enumerate(write_selects):
        lane = selected_lane(group, select)
        values[spare_lane(group)] = values[lane] if lane is not None else 0
    return values


def repair(values, read_selects):
    """Return the lanes after the read spare select."""
    repaired = list(values)
    for group, select in enumerate(read_selects):
        lane = selected_lane(group, select)
        if lane is not None:
            repaired[lane] = values[spare_lane(group)]
    return repaired


def parity_fails(values):
    """Return the groups whose 32 code lanes and parity lane have odd parity."""
    failed = []
    for group in range(GROUPS):
        base = LANES_PER_GROUP * group
        if sum(values[base:base + PARITY + 1]) & 1:
            failed.append(group)
    return failed


def encode_beat(beat, write_selects=(0,) * GROUPS, poisoned=False):
    """Return the 306 write lanes of a 256-bit beat."""
    code = hsiao.poison if poisoned else hsiao.encode
    return write_lanes([code(data) for data in hsiao.split_beat(beat)], write_selects)


def decode_lanes(values, read_selects=(0,) * GROUPS):
    """Decode 306 captured read lanes.

    Return a dict with the corrected beat, the status of each word, the groups
    whose parity failed, and the err_ce, err_ue and err_par flags.
    """
    repaired = repair(values, read_selects)
    results = [hsiao.decode(word) for word in words_of_lanes(repaired)]
    statuses = [status for _, status, _ in results]
    failed = parity_fails(repaired)
    return {
        "beat": hsiao.join_beat([data for data, _, _ in results]),
        "status": statuses,
        "parity_groups": failed,
        "ce": hsiao.CE in statuses,
        "ue": hsiao.UE in statuses,
        "par": bool(failed),
    }
