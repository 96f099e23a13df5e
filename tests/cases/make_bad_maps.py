#!/usr/bin/env python3
"""Bad TSV maps"""

# Writes the bad maps in this folder from tsv/tsv_map.csv. Each file differs
# from the good map in exactly one way, and tests/test_tsv_map.py expects the
# map check to reject each one for that reason. The outputs are generated CSV
# files, which cannot carry a comment line.
#
#   tsv_map_neighbour_clash.csv  lanes of sites (1,0) and (2,0) swapped, so
#                                (0,0) and (1,0) both carry word 0
#   tsv_map_off_grid.csv         site (10,5) shifted 1 um east
#   tsv_map_missing_lane.csv     row of rd_lane[40] removed
#   tsv_map_bad_line.csv         one row cut short after its pin field

import os

HERE = os.path.dirname(os.path.abspath(__file__))
GOOD = os.path.join(HERE, "..", "..", "tsv", "tsv_map.csv")
LANE_FIELDS = slice(4, 12)


def find(rows, x, y):
    for index, row in enumerate(rows):
        if row[0] == str(x) and row[1] == str(y):
            return index
    raise LookupError(f"site ({x},{y}) not in map")


def write(name, header, rows):
    path = os.path.join(HERE, name)
    with open(path, "w", newline="\n") as handle:
        handle.write(header + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    print(f"make_bad_maps: wrote {path}")


def main():
    with open(GOOD) as handle:
        lines = handle.read().splitlines()
    header = lines[0]
    good = [line.split(",") for line in lines[1:]]

    # swap two code lanes
    rows = [list(row) for row in good]
    first, second = find(rows, 1, 0), find(rows, 2, 0)
    rows[first][LANE_FIELDS], rows[second][LANE_FIELDS] = rows[second][LANE_FIELDS], rows[first][LANE_FIELDS]
    write("tsv_map_neighbour_clash.csv", header, rows)

    # shift one site off the grid
    rows = [list(row) for row in good]
    index = find(rows, 10, 5)
    rows[index][2] = str(int(rows[index][2]) + 1)
    write("tsv_map_off_grid.csv", header, rows)

    # drop one lane
    rows = [row for row in good if row[9] != "rd_lane[40]"]
    write("tsv_map_missing_lane.csv", header, rows)

    # cut one row short
    rows = [list(row) for row in good]
    rows[100] = rows[100][:10]
    write("tsv_map_bad_line.csv", header, rows)


if __name__ == "__main__":
    main()
