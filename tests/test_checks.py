#!/usr/bin/env python3
# Scan shift, reset and flat timing checks on bad inputs

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Suite:
    def __init__(self, makefiles, folder):
        self.makefiles = makefiles
        self.folder = folder
        self.passed = 0
        self.failed = 0

    def make(self, target, *settings):
        command = ["make", "--no-print-directory"]
        for makefile in self.makefiles:
            command += ["-f", makefile]
        return run(command + [target, *settings])

    def prepare(self, script, *arguments):
        status, output = run([sys.executable, str(CASES / script), *map(str, arguments)])
        print(output, end="", flush=True)
        if status != 0:
            raise RuntimeError(f"{script} exited {status}")

    def expect(self, name, status, output, failing, pattern):
        if failing and status == 0:
            verdict = "the check passed"
        elif not failing and status != 0:
            verdict = f"the check failed with exit {status}"
        elif not re.search(pattern, output, re.M):
            verdict = f"no line matches {pattern!r}"
        else:
            verdict = None
        if verdict is None:
            self.passed += 1
            print(f"test_checks: {name}: PASS", flush=True)
        else:
            self.failed += 1
            print(output[-3000:], end="", flush=True)
            print(f"test_checks: {name}: FAIL, {verdict}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Each check must fail on its bad input")
    parser.add_argument("--netlist", type=Path, required=True, help="the partition's final netlist")
    parser.add_argument("--makefile", action="append", help="makefiles that hold the checks")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/cases")
    args = parser.parse_args()
    suite = Suite(args.makefile or ["Makefile"], args.out)
    out = args.out.resolve()

    # Scan shift: a chain cut by a tied SI must not trace
    print("test_checks: scan shift with a broken chain", flush=True)
    suite.prepare("scan_bad_netlist.py", "--fault", "break", args.netlist, out / "scan_break/netlist.v")
    status, output = suite.make("scan-shift-tdp_channel", f"FINAL_NETLISTS_tdp_channel={out}/scan_break/netlist.v",
                                f"SCAN_RUN_tdp_channel={out}/scan_break/run")
    suite.expect("broken chain", status, output, True, r"^scan_shift: chain \d+ untraceable: .* ends after")

    # Scan shift: a flop whose SE is tied low traces but must not shift
    print("test_checks: scan shift with a flop out of scan", flush=True)
    suite.prepare("scan_bad_netlist.py", "--fault", "enable", args.netlist, out / "scan_enable/netlist.v")
    status, output = suite.make("scan-shift-tdp_channel", f"FINAL_NETLISTS_tdp_channel={out}/scan_enable/netlist.v",
                                f"SCAN_RUN_tdp_channel={out}/scan_enable/run")
    suite.expect("flop out of scan", status, output, True, r"^scan_shift: chain \d+ length \d+ .* FAIL$")

    # Scan shift through two partition copies, as the top's chains will run
    print("test_checks: scan shift through a two-partition stand-in", flush=True)
    suite.prepare("mock_top.py", "--partition", args.netlist, "--parasitics", out / "mock_top/parasitics",
                  out / "mock_top/mock_top.v")
    status, output = suite.make(
        "scan-shift-dunleer_tdp", "SCAN_TOP_dunleer_tdp=mock_top",
        f"FINAL_NETLISTS_dunleer_tdp={out}/mock_top/mock_top.v {args.netlist.resolve()}",
        f"SCAN_RUN_dunleer_tdp={out}/mock_top/scan",
        "SCAN_OPTIONS_dunleer_tdp=--clock ck_core --model sim/fakeram7_64x256.sv --model sim/tdp_tsv_pkg.sv "
        "--model sim/tdp_tsv_field.sv")
    suite.expect("two-partition chains", status, output, False, r"^scan_shift: PASS, 16 chains")

    # Reset check: an RTL copy with cmd_ready left unreset
    print("test_checks: reset check with an unreset register", flush=True)
    suite.prepare("xcheck_unreset_rtl.py", out / "xcheck_unreset/rtl")
    status, output = suite.make("xcheck", f"XCHECK_RTL_DIR={out}/xcheck_unreset/rtl",
                                f"XCHECK_RUN={out}/xcheck_unreset/run")
    suite.expect("unreset register", status, output, True, r"^xcheck: cmd_ready .* FAIL$")

    # Flat timing: a string of buffers makes one path too long
    print("test_checks: flat timing with a long path", flush=True)
    suite.prepare("flat_long_path.py", args.netlist, out / "flat_long/netlist.v")
    status, output = suite.make("flat-timing", "FLAT_LEVEL=tdp_channel", "FLAT_MODES=func",
                                f"FLAT_NETLISTS={out}/flat_long/netlist.v", f"FLAT_RUN={out}/flat_long/run")
    suite.expect("long path", status, output, True, r"^flat_timing: func slow setup worst slack -\d+\.\d ps .* FAIL$")

    # Flat timing reads each partition copy's parasitics under its instance
    print("test_checks: flat timing of a two-partition stand-in", flush=True)
    status, output = suite.make(
        "flat-timing", "FLAT_LEVEL=dunleer_tdp", "FLAT_MODULE=mock_top", "FLAT_CHANNELS=0 1", "FLAT_MODES=func",
        "FLAT_CONSTRAINTS=constraints/tdp_channel", f"SIGNOFF_OUT_dunleer_tdp={out}/mock_top",
        f"FINAL_NETLISTS_tdp_channel={args.netlist.resolve()}",
        f"FLAT_NETLISTS={out}/mock_top/mock_top.v {args.netlist.resolve()}", f"FLAT_RUN={out}/mock_top/flat")
    log = out / "mock_top/flat/func.slow.log"
    output += log.read_text() if log.exists() else ""
    status = 0 if re.search(r"^flat_timing: func fast hold worst slack", output, re.M) else 1
    suite.expect("two-partition parasitics", status, output, False,
                 r"^flat_timing: func slow: parasitics of g_channel\[1\]\.u_channel read")

    print(f"{suite.passed} passed, {suite.failed} failed", flush=True)
    sys.exit(1 if suite.failed else 0)


if __name__ == "__main__":
    main()
