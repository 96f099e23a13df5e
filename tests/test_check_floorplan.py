#!/usr/bin/env python3
# Floorplan check on bad layouts

import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"
BUILD = ROOT / os.environ.get("BUILD", "build")
PLATFORM = BUILD / "platform/asap7"
FIELD_LEF = BUILD / "tsv/tdp_tsv_field.lef"
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"


def floorplan(field_lef):
    return ["--config", ROOT / "flow/tdp_channel/config.mk", "--platform", PLATFORM, "--field-lef", field_lef,
            "--project-root", ROOT, "--cell-lefs", PLATFORM / "lef"]


# The field stands 3 um east of its grid, and in the second case a lane pin
# stands above PC0's bank 0. The M6 cases hold 15 reserved tracks: two 0.288 um
# straps cover four of them, a signal wire covers the one at 1.104 um, and
# straps, wires and via pads on the kept tracks, 0.048 um from a reserved
# centre line, leave all of them free.
# Each case names itself, its DEF, its arguments, whether it must pass, and a line it must print.
RUNS = [
    ("shifted field", "shifted_field.def", floorplan(FIELD_LEF), False,
     "FAIL field corner (9.000, 54.000) on the 6 um grid"),
    ("field pin over an SRAM", "shifted_field.def", floorplan(CASES / "field_pin_over_sram.lef"), False,
     "FAIL 3 field pins, 1 above an SRAM: wr_lane[1]"),
    ("0.288 um M6 straps", "m6_wide_straps.def", ["--m6-only"], False,
     "FAIL M6 reservation: 15 reserved tracks (y 0.144 to 2.832 um), 11 free, 4 covered"),
    ("signal wire on a reserved M6 track", "m6_signal_on_track.def", ["--m6-only"], False,
     "FAIL M6 reservation: 15 reserved tracks (y 0.144 to 2.832 um), 14 free, 1 covered (1 by signal wiring)"),
    ("narrow M6 straps on the kept tracks", "m6_clean.def", ["--m6-only"], True,
     "PASS M6 reservation: 15 reserved tracks (y 0.144 to 2.832 um), 15 free, 0 covered"),
    ("DEF without M6 tracks", "m6_no_tracks.def", ["--m6-only"], False,
     "no horizontal M6 tracks, so the reserved ones are unknown"),
]


def main():
    if not TECH_LEF.exists():
        sys.exit(f"test_check_floorplan: FAIL {TECH_LEF} does not exist; build the platform first")
    with tempfile.TemporaryDirectory(prefix="test_check_floorplan_") as folder:
        work = Path(folder)

        # Drop the track statements from the clean case
        clean = (CASES / "m6_clean.def").read_text()
        (work / "m6_no_tracks.def").write_text("".join(line for line in clean.splitlines(keepends=True)
                                                       if not line.startswith("TRACKS Y")))

        failures = 0
        for label, name, arguments, must_pass, expected in RUNS:
            def_file = CASES / name if (CASES / name).exists() else work / name
            print(f"test_check_floorplan: {label}", flush=True)
            result = subprocess.run(
                [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file),
                 "--tech-lef", str(TECH_LEF), *map(str, arguments)],
                capture_output=True, text=True)
            output = result.stdout + result.stderr
            if (result.returncode == 0) != must_pass:
                print(f"test_check_floorplan: FAIL {label} exited {result.returncode}\n{output}", flush=True)
                failures += 1
            elif expected not in output:
                print(f"test_check_floorplan: FAIL {label} did not report: {expected}\n{output}", flush=True)
                failures += 1
            else:
                print(f"test_check_floorplan: PASS {label} {'passes' if must_pass else 'fails'} as expected",
                      flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
