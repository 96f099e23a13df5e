#!/usr/bin/env python3
# SLVT share check

import re
import sys
from pathlib import Path

LIMIT_KEY = "SLVT_MAX_SHARE"


def limit(platform):
    text = (Path(platform) / "config.mk").read_text()
    match = re.search(rf"^export {LIMIT_KEY} = ([0-9.]+)$", text, re.M)
    if not match:
        sys.exit(f"vt_share: no {LIMIT_KEY} in {platform}/config.mk")
    return float(match.group(1))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: vt_share.py NETLIST [PLATFORM_DIR]")
    netlist = Path(sys.argv[1])
    platform = sys.argv[2] if len(sys.argv) > 2 else "build/platform/asap7"
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(", netlist.read_text(), re.M)
    if not cells:
        sys.exit(f"vt_share: no ASAP7 cells found in {netlist}")
    total = len(cells)
    slvt = sum(1 for _, flavor in cells if flavor == "SL")
    share = slvt / total
    allowed = limit(platform)
    print(f"vt_share: {netlist}: {slvt} of {total} instances SLVT ({share:.1%}, limit {allowed:.0%})")
    if share > allowed:
        sys.exit("vt_share: FAIL")


if __name__ == "__main__":
    main()
