"""Lane test and repair selects"""

from .lanes import GROUPS, LANES, LANES_PER_GROUP, PARITY, SPARE

ONES = 0
ZEROS = 1
ALTERNATING = 2
INVERSE = 3
PATTERNS = (ONES, ZEROS, ALTERNATING, INVERSE)
SLOTS_PER_PATTERN = 4


def pattern_value(pattern, lane):
    """Return the value of one lane (0-305) under a lane-test pattern."""
    if pattern == ONES:
        return 1
    if pattern == ZEROS:
        return 0
    if pattern == ALTERNATING:
        return lane % 2
    if pattern == INVERSE:
        return 1 - lane % 2
    raise ValueError(f"unknown pattern {pattern}")


def pattern_lanes(pattern):
    return [pattern_value(pattern, lane) for lane in range(LANES)]


def fail_bits(captures):
    """Return the 306 sticky fail bits from (pattern, captured lanes) pairs."""
    fails = [0] * LANES
    for pattern, values in captures:
        for lane in range(LANES):
            if values[lane] != pattern_value(pattern, lane):
                fails[lane] = 1
    return fails


def repair_select(fails):
    """Return (select, unrepairable) of one group from its 34 fail bits."""
    if len(fails) != LANES_PER_GROUP:
        raise ValueError(f"expected {LANES_PER_GROUP} fail bits, got {len(fails)}")
    failing = [lane for lane in range(PARITY + 1) if fails[lane]]
    spare_good = not fails[SPARE]
    if not failing:
        return 0, False
    select = failing[0] + 1 if spare_good else 0
    unrepairable = len(failing) > 1 or not spare_good
    return select, unrepairable


def repair_selects(fails):
    """Return (9 selects, UNREP mask) from the 306 fail bits of one PC."""
    selects = []
    unrep = 0
    for group in range(GROUPS):
        base = LANES_PER_GROUP * group
        select, unrepairable = repair_select(fails[base:base + LANES_PER_GROUP])
        selects.append(select)
        unrep |= unrepairable << group
    return selects, unrep


def pack_selects(selects):
    """Return the three RSEL or WSEL register words of 9 selects."""
    registers = [0, 0, 0]
    for group, select in enumerate(selects):
        word, field = divmod(group, 4)
        registers[word] |= (select & 0x3F) << (8 * field)
    return registers


def unpack_selects(registers):
    return [registers[group // 4] >> (8 * (group % 4)) & 0x3F for group in range(GROUPS)]


def fail_registers(fails):
    """Return FAIL_G0..8 and FAIL_PS from the 306 fail bits of one PC."""
    groups = []
    parity_spare = 0
    for group in range(GROUPS):
        base = LANES_PER_GROUP * group
        groups.append(sum(fails[base + lane] << lane for lane in range(PARITY)))
        parity_spare |= fails[base + PARITY] << group
        parity_spare |= fails[base + SPARE] << (16 + group)
    return groups, parity_spare
