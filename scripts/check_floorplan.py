#!/usr/bin/env python3
# Partition floorplan check

import argparse
import bisect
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
RESERVED_LAYER = "M6"
COVERED_SHOWN = 8

# DEF orientations as maps of a point about the origin
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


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


def lef_layer_rules(path, layer):
    # Width, pitch and parallel spacing of one routing layer
    text = Path(path).read_text()
    block = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path}: no LAYER {layer}")
    body = re.sub(r"#[^\n]*", "", block.group(1))
    unread = [name for name in re.findall(r"PROPERTY\s+(\w+)", body) if name == "LEF58_SPACINGTABLE"]
    if unread:
        fail(f"{path}: {layer} has a {unread[0]} property, which this check does not read")
    body = re.sub(r'"[^"]*"', "", body)
    rules = {"direction": None, "pitch": None, "width": None, "spacing": 0.0, "ranges": [], "table": None}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        try:
            if words[0] == "DIRECTION":
                rules["direction"] = words[1]
            elif words[0] == "PITCH":
                rules["pitch"] = [float(v) for v in words[1:]]
            elif words[0] == "WIDTH":
                rules["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2:
                rules["spacing"] = max(rules["spacing"], float(words[1]))
            elif words[0] == "SPACING" and words[2] == "RANGE" and len(words) == 5:
                rules["ranges"].append((float(words[3]), float(words[4]), float(words[1])))
            elif words[0] == "SPACING" and words[2] in ("ENDOFLINE", "SAMENET", "NOTCHLENGTH", "ENDOFNOTCHWIDTH"):
                continue
            elif words[0] == "SPACING":
                fail(f"{path}: {layer} SPACING rule '{' '.join(words)}' is not read by this check")
            elif words[0] == "SPACINGTABLE":
                if words[1] != "PARALLELRUNLENGTH":
                    fail(f"{path}: {layer} SPACINGTABLE {words[1]} is not read by this check")
                first_row = words.index("WIDTH")
                lengths = [float(v) for v in words[2:first_row]]
                rows = []
                for row in " ".join(words[first_row:]).split("WIDTH")[1:]:
                    values = [float(v) for v in row.split()]
                    if len(values) != len(lengths) + 1:
                        fail(f"{path}: {layer} SPACINGTABLE row 'WIDTH{row}' does not match its lengths")
                    rows.append((values[0], values[1:]))
                rules["table"] = (lengths, rows)
        except (IndexError, ValueError):
            fail(f"{path}: {layer} statement '{' '.join(words)}' cannot be read")
    if rules["width"] is None or not rules["pitch"]:
        fail(f"{path}: {layer} has no WIDTH or PITCH")
    if not rules["spacing"] and not rules["ranges"] and not rules["table"]:
        fail(f"{path}: {layer} has no spacing rule")
    pitch = rules["pitch"]
    rules["pitch"] = pitch[1] if len(pitch) > 1 and rules["direction"] == "HORIZONTAL" else pitch[0]
    return rules


def layer_spacing(rules, width, run):
    # Spacing of a shape of this width and run beside a minimum-width wire, in um
    wider = max(width, rules["width"])
    spacing = rules["spacing"]
    for low, high, value in rules["ranges"]:
        if low <= width <= high or low <= rules["width"] <= high:
            spacing = max(spacing, value)
    if rules["table"]:
        lengths, rows = rules["table"]
        column = max([i for i, length in enumerate(lengths) if length <= run] or [0])
        row = [values for threshold, values in rows if threshold <= wider]
        if row:
            spacing = max(spacing, row[-1][column])
    return spacing


def lef_via_rects(path, layer):
    # Shapes of each technology via on one layer, in um
    text = Path(path).read_text()
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*VIARULE\b", body, re.M):
            vias[name] = None
            continue
        rects, current = [], None
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                rects.append(tuple(float(v) for v in words[1:5]))
        vias[name] = rects
    return vias


def def_statements(path):
    # DEF words grouped by statement, with each END line a statement of its own
    words, ending = [], False
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if ending:
                    yield ["END", word]
                    ending = False
                elif word == "END" and not words:
                    ending = True
                elif word == ";":
                    yield words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        fail(f"{path}: statement '{' '.join(words[:6])} ...' has no end")


def place_rect(rect, x, y, orient="N"):
    if orient not in ORIENTS:
        fail(f"unknown orientation {orient}")
    corners = [ORIENTS[orient](rect[0], rect[1]), ORIENTS[orient](rect[2], rect[3])]
    xs, ys = [c[0] + x for c in corners], [c[1] + y for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_points(words, i, count):
    # Point pairs from "( x y ) ( x y ) ..." starting at words[i]
    points = []
    for _ in range(count):
        if words[i] != "(" or words[i + 3] != ")":
            raise ValueError(" ".join(words[i:i + 4]))
        points.append((float(words[i + 1]), float(words[i + 2])))
        i += 4
    return points, i


# Shapes of one layer in a DEF, by kind
class ReservedLayer:
    def __init__(self, path, layer, tech_lef):
        self.path, self.layer = path, layer
        self.rules = lef_layer_rules(tech_lef, layer)
        self.lef_vias = lef_via_rects(tech_lef, layer)
        self.units = None
        self.die = None
        self.tracks = []
        self.vias = {}
        self.rule_names = set()
        self.rule_widths = {}
        self.shapes = []

    def fail(self, message):
        fail(f"{self.path}: {message}")

    def dbu(self, microns):
        return microns * self.units

    def via_rects(self, name):
        if name in self.vias:
            return self.vias[name]
        rects = self.lef_vias.get(name, "unknown")
        if rects == "unknown":
            self.fail(f"via {name} in a route is neither in the DEF's VIAS nor in the technology LEF")
        if rects is None:
            self.fail(f"via {name} of the technology LEF is a via rule, which this check does not read")
        return [tuple(self.dbu(v) for v in rect) for rect in rects]

    def add(self, kind, net, rect):
        if rect[2] - rect[0] > 0 and rect[3] - rect[1] > 0:
            self.shapes.append((kind, net, rect))

    def read(self):
        section, ended = None, False
        for words in def_statements(self.path):
            if not words:
                continue
            head = words[0]
            try:
                if head == "END":
                    section = None
                    ended = words[1] == "DESIGN"
                elif head == "-":
                    if section == "VIAS":
                        self.read_via(words)
                    elif section == "NONDEFAULTRULES":
                        self.read_rule(words)
                    elif section == "PINS":
                        self.read_pin(words)
                    elif section in ("SPECIALNETS", "NETS"):
                        self.read_net(words, section == "SPECIALNETS")
                elif len(words) == 2 and words[1].isdigit():
                    section = head
                elif head == "UNITS":
                    self.units = float(words[3])
                elif head == "DIEAREA":
                    points, _ = read_points(words, 1, (len(words) - 1) // 4)
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "TRACKS" and self.layer in words[words.index("LAYER") + 1:]:
                    if words[1] == "Y":
                        self.tracks.append((int(words[2]), int(words[4]), int(words[6])))
            except (IndexError, KeyError, TypeError, ValueError) as error:
                self.fail(f"cannot read '{' '.join(words[:8])} ...' ({error})")
        if not ended:
            self.fail("ends before END DESIGN")
        if self.units is None or self.die is None:
            self.fail("no UNITS or DIEAREA")

    def read_via(self, words):
        # Via definitions by rectangles or by a via rule
        name, rects = words[1], []
        groups = " ".join(words[2:]).split("+")[1:]
        fields = {}
        for group in groups:
            parts = group.split()
            if not parts:
                continue
            if parts[0] == "RECT" and parts[1] == self.layer:
                points, _ = read_points(parts, parts.index("("), 2)
                rects.append((points[0][0], points[0][1], points[1][0], points[1][1]))
            elif parts[0] == "POLYGON" and parts[1] == self.layer:
                values = [float(v) for v in parts[2:] if v not in ("(", ")")]
                rects.append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            else:
                fields[parts[0]] = parts[1:]
        if "VIARULE" in fields:
            bottom, _, top = fields["LAYERS"]
            cut_x, cut_y = (float(v) for v in fields["CUTSIZE"])
            space_x, space_y = (float(v) for v in fields["CUTSPACING"])
            enclosure = [float(v) for v in fields["ENCLOSURE"]]
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            origin = [float(v) for v in fields.get("ORIGIN", ["0", "0"])]
            offset = [float(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for metal, index in ((bottom, 0), (top, 2)):
                if metal == self.layer:
                    centre_x = origin[0] + offset[index]
                    centre_y = origin[1] + offset[index + 1]
                    extra_x, extra_y = enclosure[index], enclosure[index + 1]
                    rects.append((centre_x - half_x - extra_x, centre_y - half_y - extra_y,
                                  centre_x + half_x + extra_x, centre_y + half_y + extra_y))
        self.vias[name] = rects

    def read_rule(self, words):
        # Non-default wire width on the layer
        self.rule_names.add(words[1])
        for i, word in enumerate(words):
            if word == "LAYER" and words[i + 1] == self.layer:
                self.rule_widths[words[1]] = float(words[words.index("WIDTH", i) + 1])

    def read_pin(self, words):
        # Port shapes, placed by each port's location and orientation
        supply = "SPECIAL" in words or "POWER" in words or "GROUND" in words
        kind = "supply pin" if supply else "signal pin"
        pending = []
        i = 2
        while i < len(words):
            word = words[i]
            if word == "PORT":
                pending = []
                i += 1
            elif word == "LAYER":
                layer = words[i + 1]
                i += 2
                while words[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                points, i = read_points(words, i, 2)
                if layer == self.layer:
                    pending.append((points[0][0], points[0][1], points[1][0], points[1][1]))
            elif word == "POLYGON":
                layer = words[i + 1]
                i += 2
                while words[i] == "MASK":
                    i += 2
                values = []
                while i < len(words) and words[i] == "(":
                    points, i = read_points(words, i, 1)
                    values.extend(points[0])
                if layer == self.layer:
                    pending.append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            elif word == "VIA":
                name = words[i + 1]
                i += 2
                while words[i] == "MASK":
                    i += 2
                points, i = read_points(words, i, 1)
                for rect in self.via_rects(name):
                    pending.append(place_rect(rect, *points[0]))
            elif word in ("PLACED", "FIXED", "COVER"):
                points, i = read_points(words, i + 1, 1)
                orient = words[i]
                for rect in pending:
                    self.add(kind, words[1], place_rect(rect, points[0][0], points[0][1], orient))
                pending = []
                i += 1
            else:
                i += 1

    def read_net(self, words, special):
        # Wires, vias and patches of one net's routing
        net = words[1]
        if special:
            kind = "supply wiring" if "POWER" in words or "GROUND" in words else "special wiring"
        else:
            kind = "signal wiring"
        rule = None
        for i, word in enumerate(words[:-1]):
            if word == "NONDEFAULTRULE" and words[i - 1] == "+":
                rule = words[i + 1]
        if rule is not None and rule not in self.rule_names:
            self.fail(f"net {net} names the rule {rule}, which the DEF does not define")
        i, count = 2, len(words)
        while i < count:
            if words[i] == "+" and i + 1 < count and words[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                i += 3 if words[i + 1] == "SHIELD" else 2
                i = self.read_path(words, i, special, net, kind, rule)
            elif words[i] == "+" and special and i + 1 < count and words[i + 1] in ("RECT", "POLYGON"):
                layer = words[i + 2]
                i += 3
                while words[i] == "+" and words[i + 1] == "MASK":
                    i += 3
                values = []
                while i < count and words[i] == "(":
                    points, i = read_points(words, i, 1)
                    values.extend(points[0])
                if layer == self.layer:
                    self.add(kind, net, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            else:
                i += 1

    def read_path(self, words, i, special, net, kind, rule):
        count = len(words)
        default_width = self.dbu(self.rules["width"])
        while i < count:
            layer = words[i]
            i += 1
            width, taper = default_width, False
            if special:
                width = float(words[i])
                i += 1
            elif rule in self.rule_widths and layer == self.layer:
                width = self.rule_widths[rule]
            point, extension, virtual = None, None, False
            while i < count:
                word = words[i]
                if word == "NEW" or word == "+" and not (special and words[i + 1] in ("SHAPE", "MASK", "STYLE")):
                    break
                if word == "+" and words[i + 1] == "STYLE":
                    self.fail(f"net {net} has a STYLE route, which this check does not read")
                if word == "+":
                    i += 3
                elif word == "MASK":
                    i += 2
                elif word == "TAPERRULE":
                    taper = True
                    i += 2
                elif word == "TAPER":
                    taper = True
                    i += 1
                elif word == "STYLE":
                    self.fail(f"net {net} has a STYLE route, which this check does not read")
                elif word == "VIRTUAL":
                    virtual = True
                    i += 1
                elif word == "(":
                    end = words.index(")", i)
                    values = words[i + 1:end]
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    here = float(values[2]) if len(values) > 2 else None
                    if point is not None and not virtual and layer == self.layer:
                        wire_width = default_width if taper else width
                        self.add_segment(kind, net, point, extension, (x, y), here, wire_width, special)
                    point, extension, virtual = (x, y), here, False
                    i = end + 1
                elif word == "RECT":
                    if words[i + 1] != "(" or words[i + 6] != ")":
                        raise ValueError(" ".join(words[i:i + 7]))
                    values = [float(v) for v in words[i + 2:i + 6]]
                    if layer == self.layer:
                        self.add(kind, net, (point[0] + values[0], point[1] + values[1],
                                             point[0] + values[2], point[1] + values[3]))
                    i += 7
                else:
                    orient = "N"
                    i += 1
                    if i < count and words[i] in ORIENTS:
                        orient = words[i]
                        i += 1
                    steps = [(0.0, 0.0)]
                    if i < count and words[i] == "DO":
                        across, down = int(words[i + 1]), int(words[i + 3])
                        step_x, step_y = float(words[i + 5]), float(words[i + 6])
                        steps = [(a * step_x, b * step_y) for a in range(across) for b in range(down)]
                        i += 7
                    for rect in self.via_rects(word):
                        for dx, dy in steps:
                            self.add(kind, net, place_rect(rect, point[0] + dx, point[1] + dy, orient))
            if i >= count or words[i] != "NEW":
                return i
            i += 1
        return i

    def add_segment(self, kind, net, start, start_extension, end, end_extension, width, special):
        default = 0.0 if special else width / 2
        start_extension = default if start_extension is None else start_extension
        end_extension = default if end_extension is None else end_extension
        if start[1] == end[1]:
            (low, low_extension), (high, high_extension) = sorted([(start[0], start_extension), (end[0], end_extension)])
            rect = (low - low_extension, start[1] - width / 2, high + high_extension, start[1] + width / 2)
        elif start[0] == end[0]:
            (low, low_extension), (high, high_extension) = sorted([(start[1], start_extension), (end[1], end_extension)])
            rect = (start[0] - width / 2, low - low_extension, start[0] + width / 2, high + high_extension)
        else:
            self.fail(f"net {net} has a diagonal wire from {start} to {end}")
        self.add(kind, net, rect)


def check_reserved_tracks(def_path, tech_lef, report):
    # Shapes on the layer clear of every track that the plan leaves out
    name = RESERVED_LAYER
    layer = ReservedLayer(def_path, name, tech_lef)
    layer.read()
    rules, units = layer.rules, layer.units
    spacings = [f"{rules['spacing']:g} um"] if rules["spacing"] else []
    if rules["table"]:
        spacings += [f"{values[-1]:g} um" + (f" beside shapes from {threshold:g} um wide" if threshold else "")
                     for threshold, values in rules["table"][1]]
    spacings += [f"{value:g} um for widths {low:g} to {high:g} um" for low, high, value in rules["ranges"]]
    spacings = list(dict.fromkeys(spacings))
    print(f"check_floorplan: {name} rules from {Path(tech_lef).name}: width {rules['width']:g} um, "
          f"pitch {rules['pitch']:g} um, spacing {', '.join(spacings)}", flush=True)

    # Reserved tracks are the gaps in the layer's own pitch between the plan's tracks
    if not layer.tracks:
        fail(f"{def_path}: no horizontal {name} tracks, so the reserved ones are unknown")
    pitch = round(rules["pitch"] * units)
    kept = sorted({start + k * step for start, count, step in layer.tracks for k in range(count)})
    off_pitch = [y for y in kept if (y - kept[0]) % pitch]
    if off_pitch:
        fail(f"{def_path}: {name} track at y {off_pitch[0] / units:.3f} um is off the {rules['pitch']:g} um pitch")
    kept_set = set(kept)
    reserved = [y for y in range(kept[0], kept[-1] + 1, pitch) if y not in kept_set]

    # Shapes of each kind, wiring ahead of pins and wide shapes first
    kinds = defaultdict(int)
    for kind, _, _ in layer.shapes:
        kinds[kind] += 1
    layer.shapes.sort(key=lambda shape: (shape[0].endswith("pin"), -min(shape[2][2] - shape[2][0],
                                                                        shape[2][3] - shape[2][1])))
    print(f"check_floorplan: {name} shapes: " + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                                               or "none"), flush=True)
    supply = kinds["supply wiring"]
    report.check(supply > 0, f"{supply} {name} supply shapes in the special wiring")
    if not reserved:
        report.check(False, f"{name} reservation: the track plan leaves no {name} track out")
        return

    # Covered tracks
    half = rules["width"] / 2
    die = layer.die
    covered = {}
    by_kind = defaultdict(set)
    for kind, net, rect in layer.shapes:
        run = (min(rect[2], die[2]) - max(rect[0], die[0])) / units
        if run <= 0:
            continue
        width = min(rect[2] - rect[0], rect[3] - rect[1]) / units
        need = half + layer_spacing(rules, width, run)
        reach = round(need * units, 3)
        first = bisect.bisect_right(reserved, rect[1] - reach)
        last = bisect.bisect_left(reserved, rect[3] + reach)
        for y in reserved[first:last]:
            covered.setdefault(y, (kind, net, rect, width, need))
            by_kind[kind].add(y)
    detail = ", ".join(f"{len(tracks)} by {kind}" for kind, tracks in sorted(by_kind.items()))
    report.check(not covered, f"{name} reservation: {len(reserved)} reserved tracks (y {reserved[0] / units:.3f} to "
                              f"{reserved[-1] / units:.3f} um), {len(reserved) - len(covered)} free, "
                              f"{len(covered)} covered" + (f" ({detail})" if covered else ""))
    for y in sorted(covered)[:COVERED_SHOWN]:
        kind, net, rect, width, need = covered[y]
        gap = max(0.0, rect[1] - y, y - rect[3]) / units
        print(f"check_floorplan: track y {y / units:.3f} um: {net} {kind} {width:.3f} um wide, y {rect[1] / units:.3f} "
              f"to {rect[3] / units:.3f} um, x {rect[0] / units:.3f} to {rect[2] / units:.3f} um, is {gap:.3f} um "
              f"from the centre line ({need:.3f} um needed)", flush=True)
    if len(covered) > COVERED_SHOWN:
        print(f"check_floorplan: and {len(covered) - COVERED_SHOWN} more covered tracks", flush=True)


def finish(report):
    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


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
    parser.add_argument("--tech-lef", required=True, help="the platform's technology LEF, for the M6 rules")
    parser.add_argument("--m6-only", action="store_true", help="check only the reserved M6 tracks, as on a routed DEF")
    parser.add_argument("--config")
    parser.add_argument("--platform")
    parser.add_argument("--field-lef")
    parser.add_argument("--cell-lefs", help="folder of the platform's LEFs")
    parser.add_argument("--project-root", default=".", help="the folder that PROJECT_ROOT names in the settings")
    args = parser.parse_args()

    for path in (args.def_file, args.tech_lef):
        if not Path(path).exists():
            fail(f"{path} does not exist")

    # Reserved tracks alone
    if args.m6_only:
        print(f"check_floorplan: reading {args.def_file}", flush=True)
        report = Report()
        check_reserved_tracks(args.def_file, args.tech_lef, report)
        finish(report)
        return

    missing = [f"--{name.replace('_', '-')}" for name in ("config", "platform", "field_lef", "cell_lefs")
               if getattr(args, name) is None]
    if missing:
        fail(f"{' '.join(missing)} needed unless --m6-only")
    for path in (args.config, args.field_lef):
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
    check_reserved_tracks(args.def_file, args.tech_lef, report)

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

    finish(report)


if __name__ == "__main__":
    main()
