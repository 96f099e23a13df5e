#!/usr/bin/env python3
# Slack from the clock tree to routed extraction

import argparse
import re
import statistics
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)\s*$")
MARGINS = ["SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN"]


def log(message):
    print(f"stage_margins: {message}", flush=True)


def fail(message):
    sys.exit(f"stage_margins: error: {message}")


def read_endpoints(path):
    # Worst slack of each endpoint, from report_checks -format end
    slacks = {}
    for line in Path(path).read_text().splitlines():
        match = ENDPOINT.match(line)
        if match:
            name = match.group(1)
            slack = float(match.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def read_margins(path):
    # Repair margins of the flow, in ps
    margins = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*=\s*([-\d.]+)\s*$", line)
        if match and match.group(1) in MARGINS:
            margins[match.group(1)] = float(match.group(2))
    missing = [name for name in MARGINS if name not in margins]
    if missing:
        fail(f"{path}: {' '.join(missing)} not set")
    return margins


def compare(check, before, after, margin):
    # Hold every endpoint that passed after the tree to a pass after routing
    passing = [name for name, slack in before.items() if slack >= 0]
    missing = [name for name in passing if name not in after]
    lost = sorted((after[name], name) for name in passing if name in after and after[name] < 0)
    changes = sorted(after[name] - before[name] for name in before if name in after)
    if not changes:
        fail(f"{check}: no endpoint in both reports")
    low = changes[max(0, int(0.01 * len(changes)) - 1)]
    row = {
        "check": check,
        "margin": margin,
        "endpoints": len(before),
        "passing": len(passing),
        "lost": len(lost) + len(missing),
        "worst change": changes[0],
        "1 % change": low,
        "median change": statistics.median(changes),
        "worst after": min(after.values()),
    }
    status = "PASS" if not lost and not missing else "FAIL"
    log(f"{status} {check}: {len(passing)} of {len(before)} endpoints passed after the tree, "
        f"{len(lost)} fail after routing, {len(missing)} missing; slack moved {changes[0]:+.1f} ps at worst, "
        f"{row['median change']:+.1f} ps at the median (repair margin {margin:g} ps)")
    for slack, name in lost[:10]:
        log(f"  {name}: {before[name]:+.1f} ps after the tree, {slack:+.1f} ps routed")
    for name in missing[:10]:
        log(f"  {name}: missing from the routed report")
    return row, status == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slack after the tree and after routing.")
    parser.add_argument("--tree", required=True, help="prefix of the endpoint reports after the clock tree")
    parser.add_argument("--routed", required=True, help="prefix of the endpoint reports on the routed extraction")
    parser.add_argument("--settings", required=True, help="the make file with the repair margins")
    parser.add_argument("--table", help="write the table here as reStructuredText")
    args = parser.parse_args()

    margins = read_margins(args.settings)
    rows = []
    passed = True
    for check, margin in (("setup", margins["SETUP_SLACK_MARGIN"]), ("hold", margins["HOLD_SLACK_MARGIN"])):
        paths = [Path(f"{prefix}_{check}.txt") for prefix in (args.tree, args.routed)]
        for path in paths:
            if not path.is_file():
                fail(f"{path} does not exist")
        log(f"reading {paths[0]} and {paths[1]}")
        row, ok = compare(check, read_endpoints(paths[0]), read_endpoints(paths[1]), margin)
        rows.append(row)
        passed = passed and ok

    if args.table:
        header = ["check", "margin (ps)", "endpoints", "passing after tree", "failing routed",
                  "worst change (ps)", "1 % change (ps)", "median change (ps)", "worst routed (ps)"]
        body = [[r["check"], f"{r['margin']:g}", f"{r['endpoints']:,}", f"{r['passing']:,}", f"{r['lost']}",
                 f"{r['worst change']:+.1f}", f"{r['1 % change']:+.1f}", f"{r['median change']:+.1f}",
                 f"{r['worst after']:+.1f}"] for r in rows]
        widths = [max(len(line[i]) for line in body + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
        out += ["  ".join(v.ljust(w) for v, w in zip(line, widths)) for line in body]
        out.append(rule)
        Path(args.table).write_text("\n".join(out) + "\n")
        log(f"wrote {args.table}")

    if not passed:
        log("FAIL, endpoints that passed after the tree fail after routing")
        sys.exit(1)
    log("PASS, every endpoint that passed after the tree passes after routing")


if __name__ == "__main__":
    main()
