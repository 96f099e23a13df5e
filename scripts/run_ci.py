#!/usr/bin/env python3
# Continuous integration steps
import subprocess
import sys
import time

STEPS = [
    ("model and script tests", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider",
                                "model/tests", "tests"]),
    ("TSV map check", ["python3", "tsv/check_tsv_map.py", "tsv/tsv_map.csv"]),
    ("top: lock, design, bench, mutants", ["make", "--no-print-directory", "ci-signoff-dunleer_tdp"]),
    ("partition: lock, design, bench", ["make", "--no-print-directory", "ci-signoff-tdp_channel"]),
    ("partition: synthesis to placement", ["make", "--no-print-directory", "place-tdp_channel"]),
    ("partition: floorplan check fails on a bad input", ["make", "--no-print-directory", "test"]),
    ("partition: equivalence of the placed netlist", ["make", "--no-print-directory", "equiv-tdp_channel"]),
    ("partition: equivalence fails on a mutated netlist", ["make", "--no-print-directory", "test-equiv-tdp_channel"]),
    ("top: equivalence of the synthesized netlist", ["make", "--no-print-directory", "equiv-dunleer_tdp"]),
    ("partition: early sign-off", ["make", "--no-print-directory", "early-tdp_channel"]),
    ("top: synthesis and early sign-off", ["make", "--no-print-directory", "early-dunleer_tdp"]),
]


def main():
    only = sys.argv[1:]
    passed = 0
    failed = []
    for name, command in STEPS:
        if only and not any(word in name for word in only):
            continue
        print(f"ci: start {name}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        minutes = (time.time() - start) / 60
        if result.returncode == 0:
            passed += 1
            print(f"ci: pass  {name} ({minutes:.1f} min)", flush=True)
        else:
            failed.append(name)
            print(f"ci: FAIL  {name} ({minutes:.1f} min, exit {result.returncode})", flush=True)
    for name in failed:
        print(f"ci: failed step: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
