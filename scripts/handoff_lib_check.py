#!/usr/bin/env python3
# Liberty view against routed timing

import argparse
import os
import re
import subprocess
import sys
from bisect import bisect_right
from pathlib import Path

HERE = Path(__file__).resolve().parent


def say(message):
    print(f"lib_check: {message}", flush=True)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


BRACE = re.compile(r"[{}]")


def groups(text, name):
    # Yield (argument, body) of every group NAME(...) { ... } at any depth
    for match in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced braces after {name}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, **point):
        coordinates = [point[variable] for variable in self.variables]
        return interpolate(self.axes, self.values, coordinates)


def interpolate(axes, values, coordinates):
    # Linear in each axis, extended past the ends as Liberty readers do
    if not axes:
        return values[0]
    axis, rest = axes[0], axes[1:]
    stride = len(values) // len(axis)
    rows = [values[i * stride:(i + 1) * stride] for i in range(len(axis))]
    if len(axis) == 1:
        return interpolate(rest, rows[0], coordinates[1:])
    low = min(max(bisect_right(axis, coordinates[0]) - 1, 0), len(axis) - 2)
    x0, x1 = axis[low], axis[low + 1]
    y0 = interpolate(rest, rows[low], coordinates[1:])
    y1 = interpolate(rest, rows[low + 1], coordinates[1:])
    return y0 + (y1 - y0) * (coordinates[0] - x0) / (x1 - x0)


def read_view(path, cell_name):
    text = Path(path).read_text()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        axes = [numbers(found) for found in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        templates[name] = (variables, axes)
    cells = dict(groups(text, "cell"))
    if cell_name not in cells:
        raise ValueError(f"{path} has no cell {cell_name}")
    pins = {}
    for pin, body in groups(cells[cell_name], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE]+)", body)
        arcs = []
        for _, timing in groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([\w\[\]]+)", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            tables = {}
            for table_name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for template, table_body in groups(timing, table_name):
                    variables, axes = templates.get(template, ([], []))
                    own = [numbers(found) for found in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", table_body)]
                    values = numbers(" ".join(re.findall(r"\"([^\"]*)\"", table_body.split("values", 1)[1])))
                    tables[table_name] = Table(variables, own or axes, values)
            arcs.append({"related": related.group(1) if related else "",
                         "type": kind.group(1) if kind else "combinational",
                         "early": "sdf_cond" in timing, "tables": tables})
        pins[pin] = {"direction": direction.group(1) if direction else "",
                     "capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs}
    return pins


def sample(names, count):
    names = sorted(names)
    if len(names) <= count:
        return names
    step = (len(names) - 1) / (count - 1)
    return [names[round(i * step)] for i in range(count)]


def view_arcs(pins, clocks, count, skip):
    # The view's arcs by port and kind: setup, hold, late and early
    found = {}
    for pin, data in pins.items():
        if any(re.fullmatch(pattern, pin) for pattern in skip):
            continue
        for arc in data["arcs"]:
            if arc["related"] not in clocks:
                continue
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["type"])
            # The view holds an output's early times in the group with an sdf_cond, as its header says
            if arc["type"] == "rising_edge":
                kind = "early" if arc["early"] else "late"
            if kind:
                found.setdefault(kind, {})[pin] = arc
    chosen = []
    for kind in ("setup", "hold", "late", "early"):
        for pin in sample(found.get(kind, {}), count):
            chosen.append((pin, kind, found[kind][pin]))
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Compare a block's Liberty view with OpenSTA on its routed netlist")
    parser.add_argument("--view", required=True, help="the block's Liberty view")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints the view was written from")
    parser.add_argument("--lib", action="append", default=[], help="cell and macro libraries of the corner")
    parser.add_argument("--clock", action="append", default=[], help="clocks whose arcs are sampled")
    parser.add_argument("--skip", action="append", default=[], help="ports to leave out (regular expression)")
    parser.add_argument("--label", default="")
    parser.add_argument("--sample", type=int, default=30, help="ports sampled for each kind of arc")
    parser.add_argument("--slews", default="0:0 40:40", help="clock:data slew points in ps")
    parser.add_argument("--optimism", type=float, default=1.0, help="ps a value may promise beyond the routed one")
    parser.add_argument("--pessimism", type=float, default=15.0, help="ps a value may ask beyond the routed one")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="s")
    parser.add_argument("--work", required=True, help="folder for the arc list and the timer's log")
    parser.add_argument("--report", help="file for the comparison table")
    args = parser.parse_args()
    label = args.label or Path(args.view).stem

    for item in [args.view, args.netlist, args.spef, args.sdc, *args.lib]:
        if not Path(item).is_file():
            say(f"{label}: FAIL, {item} does not exist")
            return 1

    # Pick the sample
    try:
        pins = read_view(args.view, args.cell)
    except ValueError as error:
        say(f"{label}: FAIL, {error}")
        return 1
    clocks = args.clock or ["ck_core"]
    arcs = view_arcs(pins, clocks, args.sample, args.skip)
    kinds = sorted({kind for _, kind, _ in arcs})
    if kinds != ["early", "hold", "late", "setup"]:
        say(f"{label}: FAIL, the view has arcs of kinds {kinds} only on {clocks}")
        return 1
    say(f"{label}: {len(arcs)} arcs sampled from {len(pins)} pins of {args.cell}")

    # Time the sample on the routed netlist
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    arc_file = work / f"{label}.arcs"
    arc_file.write_text("".join(f"{pin} {kind} {arc['related']}\n" for pin, kind, arc in arcs))
    environment = dict(os.environ, CHECK_LIBS=" ".join(args.lib), CHECK_NETLIST=args.netlist,
                       CHECK_TOP=args.cell, CHECK_SPEF=args.spef, CHECK_SDC=args.sdc,
                       CHECK_ARCS=str(arc_file), CHECK_SLEWS=args.slews)
    log = work / f"{label}.sta.log"
    say(f"{label}: timing the sample, log {log}")
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(HERE / "handoff_lib_check.tcl")]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        say(f"{label}: FAIL, the timer ran past {args.timeout} s, see {log}")
        return 1
    except OSError as error:
        say(f"{label}: FAIL, {error}")
        return 1
    measured = {}
    for line in log.read_text().splitlines():
        match = re.match(r"lib_check_sta: (\S+) (setup|hold|late|early) (rise|fall) (\S+) (\S+) (\S+)$", line)
        if match:
            pin, kind, edge, clock_slew, data_slew, value = match.groups()
            measured[(pin, kind, edge, float(clock_slew), float(data_slew))] = value
    if status != 0 or not measured:
        say(f"{label}: FAIL, the timer exited {status} with {len(measured)} values, see {log}")
        return 1

    # Compare at each slew point
    rows = []
    failures = []
    for point in args.slews.split():
        clock_slew, data_slew = (float(part) for part in point.split(":"))
        for pin, kind, arc in arcs:
            for edge in ("rise", "fall"):
                table_name = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
                key = (pin, kind, edge, clock_slew, data_slew)
                value = measured.get(key)
                table = arc["tables"].get(table_name)
                if table is None or value is None or value == "none":
                    failures.append(f"{pin} {kind} {edge}: view {'has' if table else 'lacks'} {table_name}, "
                                    f"routed {value or 'not measured'}")
                    continue
                view = table.at(related_pin_transition=clock_slew, constrained_pin_transition=data_slew,
                                input_net_transition=clock_slew,
                                total_output_net_capacitance=pins[pin]["capacitance"])
                routed = float(value)
                # Pessimism: a check or late delay above the routed value, an early delay below
                excess = routed - view if kind == "early" else view - routed
                rows.append((pin, kind, edge, point, view, routed, excess))
                if excess < -args.optimism or excess > args.pessimism:
                    way = "optimistic" if excess < 0 else "pessimistic"
                    failures.append(f"{pin} {kind} {edge} at {point} ps: view {view:.2f}, routed {routed:.2f} ps, "
                                    f"{way} by {abs(excess):.2f} ps")

    # Write the table and the verdict
    lines = [f"{'port':<24} {'kind':<6} {'edge':<5} {'slews':<8} {'view':>9} {'routed':>9} {'excess':>7}"]
    lines += [f"{pin:<24} {kind:<6} {edge:<5} {point:<8} {view:9.2f} {routed:9.2f} {excess:+7.2f}"
              for pin, kind, edge, point, view, routed, excess in rows]
    close = sum(1 for row in rows if abs(row[6]) <= args.optimism)
    summary = f"{close} of {len(rows)} values within {args.optimism:.1f} ps"
    if rows:
        low = min(rows, key=lambda row: row[6])
        high = max(rows, key=lambda row: row[6])
        summary += (f", most optimistic {max(-low[6], 0):.2f} ps ({low[0]} {low[1]} {low[2]}),"
                    f" most pessimistic {max(high[6], 0):.2f} ps ({high[0]} {high[1]} {high[2]})")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(f"{label}: {args.view} against {args.netlist} and {args.spef}\n"
                                     + "\n".join(lines) + f"\n{summary}\n")
    for failure in failures[:20]:
        say(f"{label}: {failure}")
    if failures:
        say(f"{label}: FAIL, {summary}, {len(failures)} failures")
        return 1
    say(f"{label}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
