#!/usr/bin/env python3
# RC correlation and stage margin checks on bad inputs

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"

# Each case names itself, the script, its arguments, whether it must pass, and a line it must print.
RC_CASE = ["--lef", CASES / "rc_small.lef", "--spef", CASES / "rc_small.spef"]
RUNS = [
    ("matching RC", "rc_correlation.py",
     ["--rc", CASES / "rc_layer_rc_good.tcl", "--def", CASES / "rc_small.def", *RC_CASE],
     True, "PASS, M2 M3 M4 M5 M6 and the wire values within 5%"),
    ("M4 capacitance doubled", "rc_correlation.py",
     ["--rc", CASES / "rc_layer_rc_bad.tcl", "--def", CASES / "rc_small.def", *RC_CASE],
     False, "FAIL M4: R 20.3 against 20.3 ohm/um (+0.0 %), C 0.3789 against 0.1894 fF/um (+100.0 %)"),
    ("clock wire resistance doubled", "rc_correlation.py",
     ["--rc", CASES / "rc_layer_rc_bad_clock.tcl", "--def", CASES / "rc_small.def", *RC_CASE],
     False, "FAIL wire -clock: R 34.1 against 17.1 ohm/um (+100.0 %)"),
    ("via without a cut layer", "rc_correlation.py",
     ["--rc", CASES / "rc_layer_rc_good.tcl", "--def", CASES / "rc_unknown_via.def", *RC_CASE],
     False, "VIA34X in a route is neither a via nor a keyword"),
    ("missing DEF", "rc_correlation.py",
     ["--rc", CASES / "rc_layer_rc_good.tcl", "--def", CASES / "missing.def", *RC_CASE],
     False, "missing.def does not exist"),
    ("endpoint lost after routing", "stage_margins.py",
     ["--tree", CASES / "margins_tree", "--routed", CASES / "margins_routed", "--settings", CASES / "margins.mk"],
     False, "u_a.q_reg/D: +10.0 ps after the tree, -3.5 ps routed"),
    ("endpoint repaired only after routing", "stage_margins.py",
     ["--tree", CASES / "margins_tree", "--routed", CASES / "margins_routed", "--final", CASES / "margins_tree",
      "--settings", CASES / "margins.mk"],
     False, "u_a.q_reg/D: +10.0 ps after the tree, -3.5 ps routed"),
    ("every endpoint kept", "stage_margins.py",
     ["--tree", CASES / "margins_tree", "--routed", CASES / "margins_tree", "--final", CASES / "margins_routed",
      "--settings", CASES / "margins.mk"],
     True, "PASS, every endpoint that passed after the tree passes on the routed extraction before repair"),
    ("stage without its reports", "stage_margins.py",
     ["--tree", CASES / "margins_tree", "--routed", CASES / "margins_tree", "--settings", CASES / "margins.mk",
      "--stage", "tree"],
     False, "--stage tree: expected NAME=PREFIX"),
    ("missing routed report", "stage_margins.py",
     ["--tree", CASES / "margins_tree", "--routed", CASES / "margins_none", "--settings", CASES / "margins.mk"],
     False, "margins_none_setup.txt does not exist"),
]


def main():
    failures = 0
    for name, script, arguments, must_pass, expected in RUNS:
        label = f"{script}, {name}"
        print(f"test_layout_scripts: {label}", flush=True)
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if (result.returncode == 0) != must_pass:
            print(f"test_layout_scripts: FAIL {label} exited {result.returncode}\n{output}", flush=True)
            failures += 1
        elif expected not in output:
            print(f"test_layout_scripts: FAIL {label} did not report: {expected}\n{output}", flush=True)
            failures += 1
        else:
            print(f"test_layout_scripts: PASS {label} {'passes' if must_pass else 'fails'} as expected", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
