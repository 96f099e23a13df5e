#!/usr/bin/env python3
# Equivalence check on a mutated netlist

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
EXPECTED = "equiv: FAIL tdp_channel: not equivalent (exit 1"


def main():
    parser = argparse.ArgumentParser(description="The partition check must fail on one swapped gate")
    parser.add_argument("--source", type=Path, required=True, help="run folder of the placed check")
    parser.add_argument("--run", type=Path, required=True, help="run folder for the mutant")
    parser.add_argument("--makefile", default="Makefile", help="the makefile that holds the check")
    args = parser.parse_args()

    # Copy the reference and swap one gate of the placed netlist
    print(f"test_equiv_mutant: mutant in {args.run}", flush=True)
    (args.run / "in").mkdir(parents=True, exist_ok=True)
    for name in ("ref.v", "ref.v.boxes"):
        shutil.copyfile(args.source / "in" / name, args.run / "in" / name)
    subprocess.run([sys.executable, str(ROOT / "tests/cases/mutate_netlist.py"),
                    str(args.source / "in/netlist.v"), str(args.run / "in/netlist.v")], check=True)

    # Run the make target on the mutant
    result = subprocess.run(
        ["make", "--no-print-directory", "-C", str(ROOT), "-f", args.makefile, "equiv-tdp_channel",
         f"EQUIV_RUN_tdp_channel={args.run}"],
        capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output, end="", flush=True)

    if result.returncode == 0:
        print("test_equiv_mutant: FAIL the mutant passed the check", flush=True)
        failed = 1
    elif EXPECTED not in output:
        print(f"test_equiv_mutant: FAIL the check did not report: {EXPECTED}", flush=True)
        failed = 1
    else:
        print("test_equiv_mutant: PASS the mutant fails as not equivalent", flush=True)
        failed = 0
    print(f"{1 - failed} passed, {failed} failed", flush=True)
    sys.exit(failed)


if __name__ == "__main__":
    main()
