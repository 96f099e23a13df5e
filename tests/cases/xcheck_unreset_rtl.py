#!/usr/bin/env python3
# RTL copy with one register left unreset

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and drop one register's reset")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--register", default="cmd_ready", help="register whose reset value is dropped")
    parser.add_argument("out", type=Path, help="folder for the copy")
    args = parser.parse_args()

    # Copy every source
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out)

    # Drop the register's assignment from each reset branch that has one
    pattern = re.compile(rf"(if\s*\(\s*!\s*rst\w*\s*\)\s*begin\b.*?)^\s*{re.escape(args.register)}\s*<=[^;]*;\n",
                         re.M | re.S)
    dropped = []
    for path in sorted(args.out.glob("*.sv")):
        text = path.read_text()
        changed, count = pattern.subn(r"\1", text, count=1)
        if count and changed != text:
            # Only a drop inside the reset branch counts, not a later one
            branch = pattern.search(text).group(1)
            if "end else" not in branch:
                path.write_text(changed)
                dropped.append(path.name)
    if not dropped:
        sys.exit(f"xcheck_unreset_rtl: no reset of {args.register} found in {args.rtl}")
    print(f"xcheck_unreset_rtl: reset of {args.register} dropped in {', '.join(dropped)}, copy in {args.out}")


if __name__ == "__main__":
    main()
