#!/usr/bin/env python3
# Hand-off view checks on bad inputs

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import handoff_lib_check  # noqa: E402


def run(command):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Suite:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, status, output, failing, pattern):
        if failing and status == 0:
            verdict = "the check passed"
        elif not failing and status != 0:
            verdict = f"the check failed with exit {status}"
        else:
            found = re.search(pattern, output, re.M)
            verdict = None if found else f"no line matches {pattern!r}"
        if verdict is None:
            self.passed += 1
            line = output[output.rfind("\n", 0, found.start()) + 1:].split("\n", 1)[0]
            print(f"test_handoff: {name}: PASS ({line.strip()})", flush=True)
        else:
            self.failed += 1
            print(output[-3000:], end="", flush=True)
            print(f"test_handoff: {name}: FAIL, {verdict}", flush=True)

    def absent(self, name, output, pattern):
        # The check must have timed its sample, and no line may match
        verdict = re.findall(r"^lib_check: \S+: (?:PASS|FAIL), \d+ of \d+ values.*$", output, re.M)
        if not verdict:
            problem = "the check timed nothing"
        elif re.search(pattern, output, re.M):
            problem = f"a line matches {pattern!r}"
        else:
            problem = None
        if problem is None:
            self.passed += 1
            print(f"test_handoff: {name}: PASS ({verdict[-1]})", flush=True)
        else:
            self.failed += 1
            print(output[-3000:], end="", flush=True)
            print(f"test_handoff: {name}: FAIL, {problem}", flush=True)


def scale_arc(view, out, pin, factor):
    # Scale the late clock-to-output tables of one pin, and nothing else
    text = view.read_text()
    start = text.index(f'pin("{pin}")')
    timing = start
    while True:
        timing = text.index("timing()", timing + 1)
        end = text.index("timing()", timing + 1) if "timing()" in text[timing + 1:] else len(text)
        if "rising_edge" in text[timing:end] and "sdf_cond" not in text[timing:end]:
            break
    block = text[timing:end]
    scaled = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)\);",
                    lambda match: match.group(1) + re.sub(r"-?\d+(?:\.\d+)?",
                                                          lambda number: f"{float(number.group()) * factor:.2f}",
                                                          match.group(2)) + ");", block)
    if scaled == block:
        raise RuntimeError(f"no late table of {pin} in {view}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:timing] + scaled + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Each hand-off view check must fail on its bad input")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--cpus", default="0-3")
    parser.add_argument("--view", type=Path, required=True, help="the partition's slow Liberty view")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--log", action="append", default=[], metavar="CORNER=LOG",
                        help="the partition's view session logs")
    args = parser.parse_args()
    suite = Suite()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    sdc = ROOT / "constraints/tdp_channel.views.sdc"
    libs = [word for lib in args.lib for word in ("--lib", lib)]

    def lib_check(label, view, spef=args.spef):
        return run(["taskset", "-c", args.cpus, sys.executable, ROOT / "scripts/handoff_lib_check.py",
                    "--label", label, "--view", view, "--cell", "tdp_channel", "--netlist", args.netlist,
                    "--spef", spef, "--sdc", sdc, *libs, "--work", work, "--optimism", "1.0",
                    "--pessimism", "15.0"])

    # Liberty: the view as written holds the arc to be scaled within bounds
    # The view's verdict as a whole is the check's own business, so only that
    # arc is judged here.
    pins = handoff_lib_check.read_view(args.view, "tdp_channel")
    late = next(pin for pin, kind, _ in handoff_lib_check.view_arcs(pins, ["ck_core"], 30, []) if kind == "late")
    print(f"test_handoff: Liberty check on the view as written, at {late}", flush=True)
    status, output = lib_check("good", args.view)
    suite.absent("view as written", output, rf"^lib_check: good: {re.escape(late)} late")

    # Liberty: the same arc 10% faster must fail on that arc
    print(f"test_handoff: Liberty check with {late} clock-to-output scaled by 0.9", flush=True)
    scaled = work / "scaled_arc.lib"
    scale_arc(args.view, scaled, late, 0.9)
    status, output = lib_check("scaled", scaled)
    suite.expect("one arc scaled", status, output, True,
                 rf"^lib_check: scaled: {re.escape(late)} late rise at .* optimistic by")

    # Liberty: a missing parasitics file is a failure, not a pass
    print("test_handoff: Liberty check without parasitics", flush=True)
    status, output = lib_check("no_spef", args.view, work / "missing.spef")
    suite.expect("missing parasitics", status, output, True, r"missing\.spef does not exist")

    # Sessions: the views as written pass
    logs = dict(item.split("=", 1) for item in args.log)
    views = [f"{corner}={args.view.with_name(f'tdp_channel_{corner}.lib')}" for corner in logs]

    def sessions(label, corner_logs, constraints):
        command = [sys.executable, ROOT / "scripts/handoff_sessions.py", "--label", label, "--sdc", constraints]
        for corner, log in corner_logs.items():
            command += ["--log", f"{corner}={log}"]
        for view in views:
            command += ["--view", view]
        return run(command)

    print("test_handoff: session check on the views as written", flush=True)
    status, output = sessions("good", logs, sdc)
    suite.expect("sessions as written", status, output, False, r"^sessions: good: PASS")

    # Sessions: two corners in one log must fail
    print("test_handoff: session check with the fast session in the slow log", flush=True)
    joined = work / "two_corners.log"
    joined.write_text(Path(logs["slow"]).read_text() + Path(logs["fast"]).read_text())
    status, output = sessions("joined", dict(logs, slow=joined), sdc)
    suite.expect("two corners in one session", status, output, True,
                 r"^sessions: joined: slow: 2 tool sessions")

    # Sessions: constraints that set port drivers must fail
    print("test_handoff: session check on constraints with port drivers", flush=True)
    status, output = sessions("drivers", logs, ROOT / "constraints/tdp_channel.func.sdc")
    suite.expect("port drivers", status, output, True, r"tdp_channel\.func\.sdc calls set_driving_cell")

    # Pack: a missing layout stops the hand-off
    print("test_handoff: hand-off folder without its GDS", flush=True)
    status, output = run([sys.executable, ROOT / "scripts/handoff_pack.py", "--out", work / "pack",
                          "--item", f"tdp_channel/tdp_channel.gds={work / 'missing.gds'}"])
    suite.expect("missing GDS", status, output, True, r"missing tdp_channel/tdp_channel\.gds")

    print(f"{suite.passed} passed, {suite.failed} failed")
    return 1 if suite.failed else 0


if __name__ == "__main__":
    sys.exit(main())
