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
    if not Path(path).is_file():
        fail(f"{path} does not exist")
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
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*([-\d.]+)\s*$", line)
        if match and match.group(1) in MARGINS:
            margins[match.group(1)] = float(match.group(2))
    missing = [name for name in MARGINS if name not in margins]
    if missing:
        fail(f"{path}: {' '.join(missing)} not set")
    return margins


def compare(check, stage, before, after, margin):
    # Endpoints that pass at a stage and fail routed, and the margin that would have kept them
    passing = [name for name, slack in before.items() if slack >= 0]
    missing = [name for name in passing if name not in after]
    lost = sorted((after[name], name) for name in passing if name in after and after[name] < 0)
    changes = sorted(after[name] - before[name] for name in before if name in after)
    if not changes:
        fail(f"{check} {stage}: no endpoint in both reports")
    failing = [before[name] for name in before if name in after and after[name] < 0]
    row = {
        "check": check,
        "stage": stage,
        "margin": margin,
        "endpoints": len(before),
        "passing": len(passing),
        "lost": len(lost) + len(missing),
        "worst change": changes[0],
        "1 % change": changes[max(0, int(0.01 * len(changes)) - 1)],
        "median change": statistics.median(changes),
        "needed": max(failing) if failing else None,
        "worst after": min(after.values()),
    }
    return row, lost, missing


def table_line(row):
    needed = "-" if row["needed"] is None or row["needed"] < 0 else f"{row['needed']:+.1f}"
    margin = "-" if row["margin"] is None else f"{row['margin']:g}"
    return [row["check"], row["stage"], margin, f"{row['endpoints']:,}", f"{row['passing']:,}", f"{row['lost']}",
            f"{row['worst change']:+.1f}", f"{row['1 % change']:+.1f}", f"{row['median change']:+.1f}",
            needed, f"{row['worst after']:+.1f}"]


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slack after the tree and after routing.")
    parser.add_argument("--tree", required=True, help="prefix of the endpoint reports after the clock tree")
    parser.add_argument("--routed", required=True, help="prefix of the endpoint reports on the routed extraction "
                        "before any repair on the routed database, which decides")
    parser.add_argument("--final", help="prefix of the endpoint reports after the routed repair, shown for reference")
    parser.add_argument("--settings", required=True, help="the make file with the repair margins")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=PREFIX",
                        help="a further stage to compare with the routed extraction, in flow order")
    parser.add_argument("--table", help="write the table here as reStructuredText")
    args = parser.parse_args()

    margins = read_margins(args.settings)
    stages = []
    for entry in args.stage:
        name, _, prefix = entry.partition("=")
        if not prefix:
            fail(f"--stage {entry}: expected NAME=PREFIX")
        stages.append((name, prefix))

    rows = []
    passed = True
    for check, margin in (("setup", margins["SETUP_SLACK_MARGIN"]), ("hold", margins["HOLD_SLACK_MARGIN"])):
        # Hold every endpoint that passed after the tree to a pass on the routed extraction
        log(f"reading {args.tree}_{check}.txt and {args.routed}_{check}.txt")
        tree = read_endpoints(f"{args.tree}_{check}.txt")
        routed = read_endpoints(f"{args.routed}_{check}.txt")
        # Setup decides; hold is shown, since the routed repair mends it
        row, lost, missing = compare(check, "tree to routed", tree, routed, margin)
        rows.append(row)
        if check == "setup":
            status = "PASS" if not lost and not missing else "FAIL"
            passed = passed and status == "PASS"
        else:
            status = "NOTE"
        log(f"{status} {check}: {row['passing']} of {row['endpoints']} endpoints passed after the tree, "
            f"{len(lost)} fail on the routed extraction before repair, {len(missing)} missing; slack moved "
            f"{row['worst change']:+.1f} ps at worst, {row['median change']:+.1f} ps at the median "
            f"(repair margin {margin:g} ps)")
        for slack, name in lost[:10]:
            log(f"  {name}: {tree[name]:+.1f} ps after the tree, {slack:+.1f} ps routed")
        for name in missing[:10]:
            log(f"  {name}: missing from the routed report")

        # Margin that each stage needs against the routed extraction
        for name, prefix in stages:
            row, lost, _ = compare(check, f"{name} to routed", read_endpoints(f"{prefix}_{check}.txt"), routed, None)
            rows.append(row)
            needed = "none" if row["needed"] is None or row["needed"] < 0 else f"{row['needed']:+.1f} ps"
            log(f"NOTE {check} {name}: {len(lost)} of {row['passing']} passing endpoints fail routed; "
                f"margin needed {needed}, slack moved {row['1 % change']:+.1f} ps at the worst 1 %")

        # The routed repair, which the verdict does not count
        if args.final:
            row, lost, _ = compare(check, "tree to after the routed repair", tree,
                                   read_endpoints(f"{args.final}_{check}.txt"), None)
            rows.append(row)
            log(f"NOTE {check} after the routed repair: {len(lost)} of {row['passing']} endpoints that passed after "
                f"the tree fail, worst {row['worst after']:+.1f} ps")

    if args.table:
        header = ["check", "stages", "margin (ps)", "endpoints", "passing before", "failing after",
                  "worst change (ps)", "1 % change (ps)", "median change (ps)", "margin needed (ps)",
                  "worst after (ps)"]
        body = [table_line(row) for row in rows]
        widths = [max(len(line[i]) for line in body + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
        out += ["  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip() for line in body]
        out.append(rule)
        Path(args.table).write_text("\n".join(out) + "\n")
        log(f"wrote {args.table}")

    if not passed:
        log("FAIL, endpoints that passed after the tree fail on the routed extraction before repair")
        sys.exit(1)
    log("PASS, every endpoint that passed after the tree passes on the routed extraction before repair")


if __name__ == "__main__":
    main()
