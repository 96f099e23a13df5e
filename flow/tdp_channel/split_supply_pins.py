#!/usr/bin/env python3
# Supply pin segments

# The top's static IR analysis draws a hardened block's current at the centre
# of each of its supply pin shapes. The partition's M6 supply straps run the
# whole width of the block, so one shape each put the partition's current on
# its centre line. Cutting each strap into overlapping segments of one top
# strap pitch spreads that current along the strap, as the cells draw it. The
# metal is unchanged; only the abstract's pin shapes are cut.

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def cuts(low, high, first, pitch):
    """Segment bounds from low to high, cut at first + k * pitch."""
    bounds = [low]
    cut = first
    while cut < low + pitch / 2:
        cut += pitch
    while cut < high - pitch / 2:
        bounds.append(cut)
        cut += pitch
    bounds.append(high)
    return list(zip(bounds[:-1], bounds[1:]))


def split(lines, nets, layer, first, pitch, overlap):
    out = []
    pin = None
    current_layer = None
    count = {net: [0, 0] for net in nets}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"] and len(words) > 1:
            current_layer = words[1]
        match = RECT.match(line)
        if not (match and pin in nets and current_layer == layer):
            out.append(line)
            continue
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        count[pin][0] += 1
        if x1 - x0 < 2 * pitch or x1 - x0 < y1 - y0:
            out.append(line)
            count[pin][1] += 1
            continue
        for low, high in cuts(x0, x1, first, pitch):
            low = max(x0, low - overlap)
            high = min(x1, high + overlap)
            out.append(f"{indent}RECT {low:.3f} {y0:.3f} {high:.3f} {y1:.3f} ;\n")
            count[pin][1] += 1
    return out, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--first", type=float, required=True, help="first cut, um from the block's origin")
    parser.add_argument("--pitch", type=float, required=True, help="segment length, um")
    parser.add_argument("--overlap", type=float, default=0.1, help="overlap of neighbouring segments, um")
    args = parser.parse_args()

    nets = args.nets.split(",")
    lines = args.lef.read_text().splitlines(keepends=True)
    out, count = split(lines, nets, args.layer, args.first, args.pitch, args.overlap)
    for net in nets:
        straps, shapes = count[net]
        if straps == 0:
            sys.exit(f"split_supply_pins: no {args.layer} shape of {net} in {args.lef}")
        print(f"split_supply_pins: {net} {straps} {args.layer} straps as {shapes} shapes", flush=True)
    args.lef.write_text("".join(out))


if __name__ == "__main__":
    main()
