#!/usr/bin/env python3
# Netlist with one gate swapped

# The default swap turns one XOR2 into an XNOR2 of the same drive and pins, so
# the gate's output is inverted and every cone that reads it changes.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Swap the cell of one instance in a netlist")
    parser.add_argument("--cell", default="XOR2x2_ASAP7_75t_R")
    parser.add_argument("--swap-to", default="XNOR2x2_ASAP7_75t_R")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, in file order")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = list(re.finditer(rf"^(\s*){re.escape(args.cell)}(\s+)(\S+)", text, re.M))
    if len(instances) <= args.index:
        sys.exit(f"mutate_netlist: only {len(instances)} instances of {args.cell}")
    found = instances[args.index]
    start, end = found.span()
    text = text[:start] + f"{found.group(1)}{args.swap_to}{found.group(2)}{found.group(3)}" + text[end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"mutate_netlist: {found.group(3)} is now {args.swap_to} in {args.out}", flush=True)


if __name__ == "__main__":
    main()
