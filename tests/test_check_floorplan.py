#!/usr/bin/env python3
# Floorplan check on a bad layout

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = ROOT / "build/platform/asap7"
FIELD_LEF = ROOT / "build/tsv/tdp_tsv_field.lef"

# The field stands 3 um east of its grid, so the check must fail on it.
CASES = [
    ("shifted_field.def", "FAIL field corner (9.000, 54.000) on the 6 um grid"),
]


def main():
    failures = 0
    for name, expected in CASES:
        print(f"test_check_floorplan: {name}", flush=True)
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts/check_floorplan.py"),
             "--def", str(ROOT / "tests/cases" / name),
             "--config", str(ROOT / "flow/tdp_channel/config.mk"),
             "--platform", str(PLATFORM), "--field-lef", str(FIELD_LEF),
             "--cell-lefs", str(PLATFORM / "lef")],
            capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 0:
            print(f"test_check_floorplan: FAIL {name} passed the check", flush=True)
            failures += 1
        elif expected not in output:
            print(f"test_check_floorplan: FAIL {name} did not report: {expected}\n{output}", flush=True)
            failures += 1
        else:
            print(f"test_check_floorplan: PASS {name} fails as expected", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
