#!/usr/bin/env python3
# Netlist with one long path

# A string of buffers is put in front of the D pin of one scan flop, which makes
# a register path several clock periods long at the slow corner.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Put a string of buffers before one flop's D pin")
    parser.add_argument("--buffers", type=int, default=150)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    # Find the middle scan flop and its D net
    text = args.netlist.read_text()
    flops = list(re.finditer(r"^\s*SDF[HL]x\d\w*\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        sys.exit("flat_long_path: no scan flop in the netlist")
    flop = flops[len(flops) // 2]
    pin = re.search(r"\.D\(([^()]*)\)", flop.group(2))
    if pin is None:
        sys.exit(f"flat_long_path: {flop.group(1)} has no D connection")

    # Feed D through the buffers
    body = flop.group(2).replace(pin.group(0), f".D(long_path_{args.buffers})", 1)
    start, end = flop.span(2)
    text = text[:start] + body + text[end:]
    lines = []
    previous = pin.group(1).strip()
    for index in range(1, args.buffers + 1):
        lines.append(f" wire long_path_{index};")
        lines.append(f" {args.cell} long_path_buffer_{index} (.A({previous}), .Y(long_path_{index}));")
        previous = f"long_path_{index}"
    cut = text.rindex("endmodule")
    text = text[:cut] + "\n".join(lines) + "\n" + text[cut:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"flat_long_path: {args.buffers} buffers before {flop.group(1)}/D in {args.out}")


if __name__ == "__main__":
    main()
