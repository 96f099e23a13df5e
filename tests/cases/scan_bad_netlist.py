#!/usr/bin/env python3
# Netlist with one scan flop cut out of its chain

# "break" ties the flop's SI low, so the chain above it ends nowhere and the
# trace must fail. "enable" ties its SE low, so the chain still traces but
# the flop takes D while shifting and the simulation must fail.

import argparse
import re
import sys
from pathlib import Path

PINS = {"break": "SI", "enable": "SE"}


def main():
    parser = argparse.ArgumentParser(description="Tie one pin of one scan flop in a netlist")
    parser.add_argument("--fault", choices=sorted(PINS), required=True)
    parser.add_argument("--index", type=int, help="which scan flop, in file order (default: the middle one)")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    # Find the scan flops and pick one
    text = args.netlist.read_text()
    flops = list(re.finditer(r"^\s*SDF[HL]x\d\w*\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        sys.exit("scan_bad_netlist: no scan flop in the netlist")
    index = len(flops) // 2 if args.index is None else args.index
    flop = flops[index]

    # Tie its pin
    pin = PINS[args.fault]
    body, count = re.subn(rf"\.{pin}\((.*?)\)", f".{pin}(1'b0)", flop.group(2), count=1, flags=re.S)
    if count != 1:
        sys.exit(f"scan_bad_netlist: {flop.group(1)} has no {pin} pin")
    start, end = flop.span(2)
    text = text[:start] + body + text[end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"scan_bad_netlist: {flop.group(1)} {pin} tied low in {args.out}")


if __name__ == "__main__":
    main()
