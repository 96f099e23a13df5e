#!/usr/bin/env python3
# Partition floorplan check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Utilization is held to the target within this many points. Taps, end caps and
# the repair buffers of placement count as cells.
UTILIZATION_TOLERANCE = 0.05
GRID_UM = 6.0
SRAM = "fakeram7_64x256"
FIELD = "tdp_tsv_field"
# The column between a PC's banks may differ from SRAM_COLUMN by the 0.432 um snap.
COLUMN_TOLERANCE_UM = 0.5
CHAIN_SPREAD = 0.10
FACING = {0: "FN", 1: "N"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {message}", flush=True)
        if not ok:
            self.failures += 1


def fail(message):
    sys.exit(f"check_floorplan: error: {message}")


def read_settings(path, seen=None):
    # Read a make file's plain assignments, following its includes
    seen = seen or {}
    text = Path(path).read_text()
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"^-?include\s+(.+)$", line)
        if include:
            target = expand(include.group(1), seen)
            if not Path(target).exists():
                fail(f"{path}: include {target} does not exist")
            read_settings(target, seen)
            continue
        match = re.match(r"^(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*)$", line)
        if match:
            name, kind, value = match.groups()
            if kind == "?=" and name in seen:
                continue
            seen[name] = expand(value, seen)
    return seen


def expand(value, settings):
    return re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_obstruction_layers(path):
    text = Path(path).read_text()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        fail(f"{path}: no OBS section")
    return re.findall(r"LAYER\s+(\w+)", obs.group(1))


def lef_pin_spans(path, macro):
    # x spans of each signal pin of one macro, in its own coordinates
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not body:
        fail(f"{path}: no MACRO {macro}")
    spans = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        if "USE POWER" in pin or "USE GROUND" in pin:
            continue
        xs = [float(v) for rect in re.findall(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+", pin)
              for v in rect]
        if not xs:
            fail(f"{path}: pin {name} has no shape")
        spans[name] = (min(xs), max(xs))
    return spans


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "tracks": [], "nets": {}, "blockages": []}
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"{path}: no DIEAREA")
    design["die"] = tuple(int(v) / scale for v in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].append((axis, int(start) / scale, int(count), int(step) / scale, layer))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: unparsed component entry {' '.join(words[:4])}")
        name, master = words[1].replace("\\", ""), words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        design["components"][name] = (master, location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        rects = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if name in ("VDD", "VSS") or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        if not rects or not placed:
            design["pins"][name] = None
            continue
        origin_x, origin_y = int(placed.group(2)), int(placed.group(3))
        ys = [origin_y + int(v) for r in rects for v in (r[1], r[3])]
        design["pins"][name] = (origin_x / scale, min(ys) / scale, max(ys) / scale)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        body = entry.split("+")[0]
        design["nets"][name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if rect:
                    design["blockages"].append(tuple(int(v) / scale for v in rect.groups()))
    return design


def box_of(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def contains(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def trace_chains(design):
    # Map each pin of each net, then follow SI from scan_in through QN to scan_out
    net_of = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            loads[net].append((component, pin))

    def next_link(net):
        # Search the buffer and inverter tree behind a net for the next SI or scan_out
        frontier, seen = [net], {net}
        for _ in range(6):
            found_scan_out = None
            after = []
            for current in frontier:
                for component, pin in loads[current]:
                    if component == "PIN":
                        if pin.startswith("scan_out["):
                            found_scan_out = pin
                        continue
                    master = design["components"][component][0]
                    if pin == "SI" and master.startswith("SDFH"):
                        return component, None
                    if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        output = net_of.get((component, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            after.append(output)
            if found_scan_out:
                return None, found_scan_out
            frontier = after
        return None, None

    chains = {}
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in[")):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        net = net_of.get(("PIN", port))
        members, end, visited = [], None, set()
        while net and net not in visited:
            visited.add(net)
            flop, end = next_link(net)
            if flop is None:
                break
            members.append(flop)
            net = net_of.get((flop, "QN"))
        chains[index] = (members, end)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold the placed partition to its floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--field-lef", required=True)
    parser.add_argument("--cell-lefs", required=True, help="folder of the platform's LEFs")
    parser.add_argument("--project-root", default=".", help="the folder that PROJECT_ROOT names in the settings")
    args = parser.parse_args()

    for path in (args.def_file, args.config, args.field_lef):
        if not Path(path).exists():
            fail(f"{path} does not exist")
    settings = read_settings(args.config, {"PLATFORM_DIR": args.platform,
                                           "PROJECT_ROOT": str(Path(args.project_root).resolve())})
    for name in ("TARGET_UTILIZATION", "FIELD_KEEPOUT", "SRAM_HALO", "SRAM_COLUMN", "SCAN_CHAINS", "MAX_ROUTING_LAYER"):
        if name not in settings:
            fail(f"{args.config}: {name} is not set")
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    sizes = lef_sizes(sorted(Path(args.cell_lefs).glob("*.lef")) + [Path(args.field_lef)])
    report = Report()
    die = design["die"]

    # Field on the grid, inset, with its keep-out inside the partition
    fields = [(n, c) for n, c in design["components"].items() if c[0] == FIELD]
    if len(fields) != 1:
        fail(f"expected one {FIELD}, found {len(fields)}")
    field_name, (_, field_location) = fields[0]
    if field_location is None:
        fail(f"{field_name} is not placed")
    field_box = box_of(field_location, sizes[FIELD])
    keepout = float(settings["FIELD_KEEPOUT"])
    keepout_box = (field_box[0] - keepout, field_box[1] - keepout, field_box[2] + keepout, field_box[3] + keepout)
    on_grid = all(abs(v / GRID_UM - round(v / GRID_UM)) < 1e-6
                  for v in (field_box[0] - die[0], field_box[1] - die[1]))
    report.check(on_grid, f"field corner ({field_box[0]:.3f}, {field_box[1]:.3f}) on the {GRID_UM:g} um grid")
    report.check(field_location[2] == "N", f"field orientation {field_location[2]} (N)")
    report.check(contains(die, keepout_box), "field and keep-out inside the partition")
    report.check(field_box[3] >= die[3] - 2 * GRID_UM, "field at the north edge")

    # Nothing in the keep-out
    intruders = [n for n, (master, location) in design["components"].items()
                 if n != field_name and location and master in sizes
                 and overlaps(box_of(location, sizes[master]), keepout_box)]
    report.check(not intruders, f"no cell in the keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    rows_in = [r for r in design["rows"] if overlaps((r[0], r[1], r[0] + r[2] * r[4], r[1] + 0.27), keepout_box)]
    report.check(not rows_in, f"no row in the keep-out ({len(rows_in)} found)")
    report.check(any(contains(b, keepout_box) for b in design["blockages"]), "keep-out covered by a placement blockage")

    # SRAM pairs facing across their column
    srams = {}
    for name, (master, location) in design["components"].items():
        if master == SRAM:
            match = re.match(r"^u_pc(\d)\.u_bank(\d)\.u_ram$", name)
            if not match or location is None:
                fail(f"unexpected or unplaced SRAM {name}")
            srams[(int(match.group(1)), int(match.group(2)))] = box_of(location, sizes[SRAM]) + (location[2],)
    report.check(len(srams) == 4, f"{len(srams)} SRAMs (4)")
    halo = float(settings["SRAM_HALO"])
    for pc in (0, 1):
        if (pc, 0) not in srams or (pc, 1) not in srams:
            report.check(False, f"PC{pc} has both banks")
            continue
        west, east = srams[(pc, 0)], srams[(pc, 1)]
        gap = east[0] - west[2]
        facing = west[4] == FACING[0] and east[4] == FACING[1]
        column = float(settings["SRAM_COLUMN"])
        report.check(facing and abs(west[1] - east[1]) < 1e-6 and abs(gap - column) <= COLUMN_TOLERANCE_UM,
                     f"PC{pc} SRAMs face each other ({west[4]}, {east[4]}) across {gap:.2f} um")
        half = (die[0] + die[2]) / 2
        in_half = west[0] >= half if pc else east[2] <= half
        report.check(in_half, f"PC{pc} SRAMs in the {'east' if pc else 'west'} half")

    # Pins clear of the SRAMs and their halos
    # Wires from a pin above or below an SRAM could only leave sideways in the
    # strips around it, so the field's lane pins and the partition's pins keep
    # to the spans between the SRAMs.
    shadows = [(b[0] - halo, b[2] + halo) for b in srams.values()]
    field_pins = lef_pin_spans(args.field_lef, FIELD)
    above = sorted(name for name, (low, high) in field_pins.items()
                   if any(low + field_box[0] < end and high + field_box[0] > start for start, end in shadows))
    report.check(field_pins and not above,
                 f"{len(field_pins)} field pins, {len(above)} above an SRAM{': ' + above[0] if above else ''}")
    below = sorted(name for name, v in design["pins"].items()
                   if v and any(start < v[0] < end for start, end in shadows))
    report.check(not below, f"{len(below)} partition pins below an SRAM{': ' + below[0] if below else ''}")

    # Utilization of the free area
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, loc in design["components"].values()
                    if loc and m in sizes and m not in (SRAM, FIELD))
    unknown = {m for m, _ in design["components"].values() if m not in sizes}
    if unknown:
        fail(f"no LEF size for {sorted(unknown)[:3]}")
    sram_area = sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for b in srams.values())
    free_area = (die[2] - die[0]) * (keepout_box[1] - die[1]) - sram_area
    utilization = cell_area / free_area
    target = float(settings["TARGET_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1%} of {free_area:.0f} um2 (target {target:.0%} +/- "
                 f"{UTILIZATION_TOLERANCE * 100:.0f} points)")

    # Pins on the south edge
    unplaced = [p for p, v in design["pins"].items() if v is None]
    off_south = [p for p, v in design["pins"].items() if v and v[1] > die[1] + 1e-6]
    report.check(not unplaced and not off_south and design["pins"],
                 f"{len(design['pins'])} pins on the south edge ({len(unplaced)} unplaced, {len(off_south)} elsewhere)")

    # Routing layers and the M6 reservation
    report.check(settings["MAX_ROUTING_LAYER"] == "M6", f"signals route up to {settings['MAX_ROUTING_LAYER']} (M6)")
    obstructed = sorted(set(lef_obstruction_layers(args.field_lef)))
    report.check(obstructed == ["M1", "M2", "M3", "M4", "M5"], f"field obstructs {' '.join(obstructed)} (M1 to M5)")
    m6 = [t for t in design["tracks"] if t[4] == "M6" and t[0] == "Y"]
    kept = sorted({round(t[1] + i * t[3], 3) for t in m6 for i in range(t[2])})
    if len(kept) < 3:
        report.check(False, "M6 tracks found in the DEF")
    else:
        pitch = min(b - a for a, b in zip(kept, kept[1:]))
        full = int(round((kept[-1] - kept[0]) / pitch)) + 1
        phases = {int(round((y - kept[0]) / pitch)) % 3 for y in kept}
        report.check(len(phases) == 2 and abs(len(kept) / full - 2 / 3) < 0.01,
                     f"M6 keeps {len(kept)} of {full} tracks, every third one removed")
    others = [t for t in design["tracks"] if t[4] in ("M7", "M8", "M9")]
    report.check(not others, f"no tracks above M6 ({len(others)} found)")

    # Scan chains
    chains = trace_chains(design)
    wanted = int(settings["SCAN_CHAINS"])
    scan_flops = {n for n, (m, _) in design["components"].items() if m.startswith("SDFH")}
    plain_flops = {n for n, (m, _) in design["components"].items() if re.match(r"DFF", m)}
    stitched = [c for c in chains.values() if c[1] and c[0]]
    in_chains = [f for c in chains.values() for f in c[0]]
    ends_match = all(e == f"scan_out[{i}]" for i, (_, e) in chains.items() if e)
    report.check(len(stitched) == wanted and ends_match,
                 f"{len(stitched)} chains from scan_in to scan_out ({wanted})")
    report.check(not plain_flops, f"every flop has scan ({len(plain_flops)} without)")
    report.check(len(in_chains) == len(set(in_chains)) == len(scan_flops),
                 f"{len(set(in_chains))} of {len(scan_flops)} scan flops on a chain")
    lengths = [len(c[0]) for c in chains.values()]
    if lengths and max(lengths):
        report.check((max(lengths) - min(lengths)) / max(lengths) <= CHAIN_SPREAD,
                     f"chain lengths {min(lengths)} to {max(lengths)}")

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


if __name__ == "__main__":
    main()
