#!/usr/bin/env python3
"""TSV map generator"""

# The map is a generated file. CSV has no comment syntax, so the header row
# stays plain and this script is the record of how tsv/tsv_map.csv was made.
# Run it again after any change here and commit both files together.
#
# Block placement. A PC half is 3 block columns of 9 sites by 6 block rows of
# 4 sites. Pins are ordered by site column, then row, so a block column that
# holds only one direction gives one unbroken run of pins. The west block
# column of each half therefore holds write groups 0-5, the east block column
# read groups 3-8, and the middle column shares the rest: write groups 6-8 in
# the three block rows nearest the spine and read groups 0-2 above them.
# Every middle column then gives 12 write pins followed by 12 read pins, which
# is the fewest runs a mixed block column allows. Both halves use the same
# arrangement because the two PC slices are identical.
#
# Sites inside a block. The centre column of the block holds, from the spine
# outwards, the spare, a supply TSV, the parity lane and a supply TSV. The
# spare sits nearest the pins and central to its group, where its repair mux
# is placed. The other 32 sites hold exactly 8 sites of each word class, and
# the 8 code lanes of word w go onto the class-w sites in pin order.

import argparse
import os
import sys

COLUMNS = 54
ROWS = 24
PITCH_UM = 6
BLOCK_COLUMNS = 9
BLOCK_ROWS = 4
GROUPS = 9
LANES_PER_GROUP = 34
LANES = GROUPS * LANES_PER_GROUP
CODE_PER_GROUP = 32
PARITY_POSITION = 32
SPARE_POSITION = 33
PC_COLUMNS = COLUMNS // 2

HEADER = "site_x,site_y,x_um,y_um,pc,direction,group,position,lane,pin,word,kind"

# direction and group of each block, by (block column, block row) within a half
BLOCK_PLAN = {}
for block_row in range(6):
    BLOCK_PLAN[(0, block_row)] = ("wr", block_row)
    BLOCK_PLAN[(2, block_row)] = ("rd", 3 + block_row)
for block_row in range(3):
    BLOCK_PLAN[(1, block_row)] = ("wr", 6 + block_row)
    BLOCK_PLAN[(1, 3 + block_row)] = ("rd", block_row)


def site_class(x, y):
    return 2 * (y % 2) + (x % 2)


def block_sites(x0, y0):
    """Return {(x, y): (kind, position)} for one group block."""
    centre = x0 + BLOCK_COLUMNS // 2
    sites = {
        (centre, y0): ("spare", SPARE_POSITION),
        (centre, y0 + 1): ("supply", None),
        (centre, y0 + 2): ("parity", PARITY_POSITION),
        (centre, y0 + 3): ("supply", None),
    }

    # sort code sites by class, in pin order
    by_class = {word: [] for word in range(4)}
    for x in range(x0, x0 + BLOCK_COLUMNS):
        for y in range(y0, y0 + BLOCK_ROWS):
            if (x, y) not in sites:
                by_class[site_class(x, y)].append((x, y))

    # code lane k carries word k mod 4
    for word, places in by_class.items():
        if len(places) != CODE_PER_GROUP // 4:
            raise RuntimeError(f"block at ({x0},{y0}) has {len(places)} sites of class {word}")
        for index, place in enumerate(places):
            sites[place] = ("code", 4 * index + word)
    return sites


def build_rows():
    rows = []
    for pc in range(2):
        for (block_column, block_row), (direction, group) in BLOCK_PLAN.items():
            x0 = pc * PC_COLUMNS + block_column * BLOCK_COLUMNS
            y0 = block_row * BLOCK_ROWS
            for (x, y), (kind, position) in block_sites(x0, y0).items():
                row = {
                    "site_x": x, "site_y": y,
                    "x_um": PITCH_UM * x + PITCH_UM // 2,
                    "y_um": PITCH_UM * y + PITCH_UM // 2,
                    "pc": "", "direction": "", "group": "", "position": "",
                    "lane": "", "pin": "", "word": -1, "kind": kind,
                }
                if kind != "supply":
                    lane = LANES_PER_GROUP * group + position
                    row.update(pc=pc, direction=direction, group=group,
                               position=position, lane=lane,
                               pin=f"{direction}_lane[{LANES * pc + lane}]")
                if kind == "code":
                    row["word"] = (CODE_PER_GROUP * group + position) % 4
                rows.append(row)

    # sort into pin order, west to east along the south edge
    rows.sort(key=lambda row: (row["site_x"], row["site_y"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Generate the TSV map.")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tsv_map.csv")
    parser.add_argument("-o", "--output", default=default)
    args = parser.parse_args()

    rows = build_rows()
    if len(rows) != COLUMNS * ROWS:
        raise RuntimeError(f"map has {len(rows)} sites, expected {COLUMNS * ROWS}")

    fields = HEADER.split(",")
    lines = [HEADER] + [",".join(str(row[field]) for field in fields) for row in rows]
    with open(args.output, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")

    lanes = sum(1 for row in rows if row["kind"] != "supply")
    print(f"gen_tsv_map: wrote {args.output}: {len(rows)} sites, {lanes} lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
