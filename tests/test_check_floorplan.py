#!/usr/bin/env python3
# Floorplan check on a bad layout

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = ROOT / "build/platform/asap7"
FIELD_LEF = ROOT / "build/tsv/tdp_tsv_field.lef"

# The field stands 3 um east of its grid, and in the second case a lane pin
# stands above PC0's bank 0, so the check must fail on both.
CASES = [
    ("shifted_field.def", FIELD_LEF, "FAIL field corner (9.000, 54.000) on the 6 um grid"),
    ("shifted_field.def", ROOT / "tests/cases/field_pin_over_sram.lef", "FAIL 3 field pins, 1 above an SRAM: wr_lane[1]"),
]


def main():
    failures = 0
    for name, field_lef, expected in CASES:
        label = f"{name} with {Path(field_lef).name}"
        print(f"test_check_floorplan: {label}", flush=True)
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts/check_floorplan.py"),
             "--def", str(ROOT / "tests/cases" / name),
             "--config", str(ROOT / "flow/tdp_channel/config.mk"),
             "--platform", str(PLATFORM), "--field-lef", str(field_lef), "--project-root", str(ROOT),
             "--cell-lefs", str(PLATFORM / "lef")],
            capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 0:
            print(f"test_check_floorplan: FAIL {label} passed the check", flush=True)
            failures += 1
        elif expected not in output:
            print(f"test_check_floorplan: FAIL {label} did not report: {expected}\n{output}", flush=True)
            failures += 1
        else:
            print(f"test_check_floorplan: PASS {label} fails as expected", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
