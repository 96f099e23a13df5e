#!/usr/bin/env python3
# View sessions and their constraints

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Corner of a Liberty file by its name
# A name without one (the SRAM's single view) serves every corner.
CORNER_TAGS = {
    "slow": re.compile(r"(_SS_|_slow\.lib)"),
    "typical": re.compile(r"(_TT_|_typical\.lib)"),
    "fast": re.compile(r"(_FF_|_fast\.lib)"),
}
LIBERTY = re.compile(r"[\w./\[\]-]+\.lib(?:\.gz)?\b")
SDC = re.compile(r"[\w./-]+\.sdc\b")

# Commands that put a driver on a port, which a timing model would count
# into every arc from that port
DRIVER_COMMANDS = ("set_driving_cell", "set_drive")

# Evaluate constraints with every timing command recorded instead of run.
# A file that they source from outside the repository and their own folder
# (the sign-off helper) is not followed, and the budget procs that it defines
# answer with the clock alone.
TCL_RECORDER = r"""
set ::main [file normalize [lindex $argv 1]]
set ::roots [list [file normalize [lindex $argv 0]] [file dirname $::main]]
set ::called {}
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc mean_clock_arrival {args} { return 0.0 }
rename source tcl_source
proc source {path} {
    set full [file normalize $path]
    foreach root $::roots {
        if {[string first $root/ $full] == 0} {
            return [uplevel #0 [list tcl_source $full]]
        }
    }
    puts "skipped $full"
}
proc unknown {name args} {
    dict incr ::called $name
    return ""
}
tcl_source $::main
dict for {name count} $::called { puts "called $name $count" }
"""


def say(message):
    print(f"sessions: {message}", flush=True)


def sdc_commands(path):
    # {command: count} of one constraints file and all it sources
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(TCL_RECORDER)
    try:
        result = subprocess.run(["tclsh", script.name, str(ROOT), str(Path(path).resolve())],
                                capture_output=True, text=True, timeout=60)
    finally:
        Path(script.name).unlink()
    if result.returncode != 0:
        raise RuntimeError(f"{path} does not evaluate: {(result.stderr or result.stdout).strip()[-300:]}")
    called = {}
    for line in result.stdout.splitlines():
        match = re.match(r"called (\S+) (\d+)$", line)
        if match:
            called[match.group(1)] = int(match.group(2))
    if not called:
        raise RuntimeError(f"{path} calls no timing command")
    return called


def check_log(corner, log, view):
    problems = []
    text = log.read_text()
    commands = [line for line in text.splitlines() if line.startswith("(") and line.rstrip().endswith(")")]
    if len(commands) != 1:
        problems.append(f"{len(commands)} tool sessions, where one was due")
    for lib in sorted(set(LIBERTY.findall(text))):
        if Path(lib).name == Path(view).name:
            continue
        others = [name for name, tag in CORNER_TAGS.items() if name != corner and tag.search(Path(lib).name)]
        if others:
            problems.append(f"reads {lib}, a {others[0]} library")
    written = [line for line in text.splitlines() if Path(view).name in line and "write_views" in line]
    if not written:
        problems.append(f"does not report writing {Path(view).name}")
    for name in CORNER_TAGS:
        stray = [line for line in text.splitlines() if "write_views" in line and name != corner
                 and re.search(rf"_{name}\.lib\b", line)]
        if stray:
            problems.append(f"also writes the {name} view")
    # The session's own report names the file it filters, which is not read
    read = "\n".join(line for line in text.splitlines() if not line.startswith("write_views"))
    constraints = sorted(set(SDC.findall(read)))
    return problems, constraints


def main():
    parser = argparse.ArgumentParser(description="Each view from its own session, from constraints with no port drivers")
    parser.add_argument("--log", action="append", default=[], metavar="CORNER=LOG",
                        help="the session log of each corner's view")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--sdc", action="append", default=[], help="constraints the sessions must read")
    parser.add_argument("--label", default="views")
    args = parser.parse_args()

    logs = dict(item.split("=", 1) for item in args.log)
    views = dict(item.split("=", 1) for item in args.view)
    failures = []
    if not logs or set(logs) != set(views):
        failures.append(f"logs for {sorted(logs)} and views for {sorted(views)} do not match")
    if len(set(logs.values())) != len(logs):
        failures.append("two corners share one log")

    # One session per corner, with that corner's libraries only
    read_sdcs = set()
    for corner, log in sorted(logs.items()):
        if corner not in CORNER_TAGS:
            failures.append(f"{corner}: no such corner")
            continue
        if not Path(log).is_file():
            failures.append(f"{corner}: {log} does not exist")
            continue
        problems, constraints = check_log(corner, Path(log), views.get(corner, ""))
        read_sdcs.update(Path(item).resolve() for item in constraints)
        failures += [f"{corner}: {problem}" for problem in problems]
        if not problems:
            say(f"{args.label} {corner}: one session, {corner} libraries only, constraints {', '.join(constraints)}")

    # The constraints that the sessions read, without port drivers
    expected = {Path(item).resolve() for item in args.sdc}
    if not expected:
        failures.append("no constraints named")
    for path in sorted(expected):
        if path not in read_sdcs:
            failures.append(f"no session reads {path}")
        if not path.is_file():
            failures.append(f"{path} does not exist")
            continue
        try:
            called = sdc_commands(path)
        except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
            failures.append(str(error))
            continue
        drivers = {name: count for name, count in called.items() if name in DRIVER_COMMANDS}
        if drivers:
            failures.append(f"{path.name} calls " + ", ".join(f"{name} {count} times" for name, count in drivers.items()))
        else:
            say(f"{args.label}: {path.name} sets no port driver ({sum(called.values())} timing commands)")

    for failure in failures:
        say(f"{args.label}: {failure}")
    if failures:
        say(f"{args.label}: FAIL")
        return 1
    say(f"{args.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
