#!/usr/bin/env python3
# Bump feed points

# Print [power] sources for sign-off: one point a bump, on the M9 straps of
# each supply net, with the bumps of each net on a square grid.

import argparse
import re
from pathlib import Path


def straps(def_text, layer):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    found = {}
    for block in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if name:
            net = name.group(1)
        pattern = (r"(?:ROUTED|NEW)\s+" + layer +
                   r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
        for match in re.finditer(pattern, block):
            width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            found.setdefault(net, []).append(
                (x0 / units, min(y0, y1) / units, max(y0, y1) / units, int(width) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one net along a strap, um")
    parser.add_argument("--every", type=int, default=1, help="use every Nth strap of a net")
    parser.add_argument("--land", metavar="LAYER",
                        help="move each bump along its strap onto the nearest strap of its net on LAYER,"
                             " so that its current goes straight down")
    parser.add_argument("--start", action="append", default=[], metavar="NET=K",
                        help="begin a net's straps at its Kth from the west (default 0)")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    found = straps(text, args.layer)
    landing = straps(text, args.land) if args.land else {}
    if args.land and not all(net in landing for net in found):
        parser.error(f"--land {args.land}: a net has no strap on that layer")
    start = {}
    for item in args.start:
        net, _, first = item.partition("=")
        if net not in found or not first.isdigit():
            parser.error(f"--start {item}: no {args.layer} strap of that net, or no index")
        start[net] = int(first)
    for net in sorted(found):
        points = []
        for index, (x, low, high, width) in enumerate(sorted(set(found[net]))):
            if index < start.get(net, 0) or (index - start.get(net, 0)) % args.every:
                continue
            y = low + args.pitch / 2
            while y < high:
                at = y
                if args.land:
                    # horizontal straps: a stripe's y is its centre line
                    lines = sorted({y0 for _, y0, y1, _ in landing[net] if y0 == y1})
                    if not lines:
                        parser.error(f"--land {args.land}: {net} has no horizontal strap there")
                    at = min(lines, key=lambda line: (abs(line - y), line))
                    if not low <= at <= high:
                        parser.error(f"--land {args.land}: {net} bump at {x:.3f}, {y:.3f} leaves its strap")
                points.append(f'["{args.layer}", {x:.3f}, {at:.3f}]')
                y += args.pitch
        print(f"# {net}: {len(points)} points")
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
