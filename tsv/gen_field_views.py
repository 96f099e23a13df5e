#!/usr/bin/env python3
# TSV field views

import argparse
import csv
import math
import re
import sys
from pathlib import Path

PITCH_UM = 6.0
MACRO = "tdp_tsv_field"

# Lane pins alternate between M3 and M5 on the partition's tracks, so that
# neighbours on one layer stand two steps apart. Tracks count from the
# partition's origin, not the field's.
PIN_LAYERS = {
    "M3": {"pitch": 0.036, "offset": 0.009, "width": 0.018},
    "M5": {"pitch": 0.048, "offset": 0.012, "width": 0.024},
}
PIN_CYCLE = ["M5", "M3"]
PIN_DEPTH = 0.192
OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5"]

# SRAM corners snap to this step in x, as in flow/tdp_channel/macros.tcl.
SRAM_SNAP_UM = 0.432
SRAM_MACRO = "fakeram7_64x256"

# Supply pins are M5 bars between site columns, clear of the lane pins, so the
# partition's M6 straps can drop onto them.
SUPPLY_WIDTH = 0.096
SUPPLY_BOTTOM = 1.0

# Die-stack share of each transfer, in ps and fF
READ_VALID_PS = 400.0
WRITE_SETUP_PS = 400.0
WRITE_HOLD_PS = 40.0
WRITE_PIN_FF = 15.0
CLOCK_PIN_FF = 2.0

CORNERS = {
    "slow": ("SS", 0.63, 100.0),
    "typical": ("TT", 0.70, 25.0),
    "fast": ("FF", 0.77, 0.0),
}

COLUMNS_EXPECTED = ["site_x", "site_y", "x_um", "y_um", "pc", "direction", "group",
                    "position", "lane", "pin", "word", "kind"]


def log(message):
    print(f"gen_field_views: {message}", flush=True)


def fail(message):
    sys.exit(f"gen_field_views: error: {message}")


def read_map(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS_EXPECTED:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        fail(f"{path}: no sites")

    # Check the sites against their grid
    for number, row in enumerate(rows, start=2):
        site_x, site_y = int(row["site_x"]), int(row["site_y"])
        if float(row["x_um"]) != PITCH_UM * site_x + PITCH_UM / 2 or \
           float(row["y_um"]) != PITCH_UM * site_y + PITCH_UM / 2:
            fail(f"{path}:{number}: site ({site_x},{site_y}) is off its 6 um grid")
        if row["kind"] == "supply":
            if row["pin"]:
                fail(f"{path}:{number}: a supply site has a pin")
        elif not row["pin"]:
            fail(f"{path}:{number}: lane site without a pin")
    return rows


def read_floorplan(config, sram_lef):
    # Read the partition's floorplan settings and the SRAM width
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*([-\d.]+)\s*(?:#.*)?$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    for name in ("PARTITION_WIDTH", "FIELD_INSET", "SRAM_COLUMN", "SRAM_PAIR_INSET", "SRAM_HALO", "CORE_MARGIN",
                 "STRAP_WIDTH", "STRAP_SPACING", "STRAP_PITCH", "STRAP_OFFSET"):
        if name not in settings:
            fail(f"{config}: {name} is not set")
    size = re.search(rf"MACRO {SRAM_MACRO}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(sram_lef).read_text(), re.S)
    if not size:
        fail(f"{sram_lef}: no SIZE for {SRAM_MACRO}")
    settings["SRAM_WIDTH"] = float(size.group(1))
    return settings


def snap(value, step):
    return step * math.floor(value / step + 1e-6)


def strap_shadows(settings, start, end):
    # Spans that the M5 straps and their via stacks take, with room for a wire
    clearance = 0.048
    width = settings["STRAP_WIDTH"]
    first = settings["CORE_MARGIN"] + settings["STRAP_OFFSET"]
    pair = 2 * width + settings["STRAP_SPACING"]
    shadows = []
    x = first
    while x - width / 2 < end:
        if x + pair > start:
            shadows.append((x - width / 2 - clearance, x - width / 2 + pair + clearance))
        x += settings["STRAP_PITCH"]
    return shadows


def pin_windows(settings, field_x, field_width):
    # Spans of the field's south edge that no SRAM with its halo shadows
    # Each PC's pair stands at the west end of its half, as macros.tcl places it.
    # The spans between the M5 straps are what is left for pins.
    width = settings["PARTITION_WIDTH"]
    sram = settings["SRAM_WIDTH"]
    column = settings["SRAM_COLUMN"]
    halo = settings["SRAM_HALO"]
    half = width / 2
    shadows = []
    for pc in (0, 1):
        pair_x = pc * half + settings["SRAM_PAIR_INSET"]
        for x in (snap(pair_x, SRAM_SNAP_UM), snap(pair_x + sram + column, SRAM_SNAP_UM)):
            shadows.append((x - halo, x + sram + halo))
    shadows += strap_shadows(settings, field_x, field_x + field_width)
    windows = []
    left = field_x
    for start, end in sorted(shadows):
        if start > left:
            windows.append((left, min(start, field_x + field_width)))
        left = max(left, end)
    if left < field_x + field_width:
        windows.append((left, field_x + field_width))
    return windows, shadows


def pin_order(rows):
    # Lane pins in map order, west to east, with ck between the two PCs
    order = []
    previous = None
    for row in rows:
        if not row["pin"]:
            continue
        column = int(row["site_x"])
        if previous is not None and column < previous:
            fail(f"pin {row['pin']} breaks the west-to-east order of the map")
        previous = column
        if order and row["pc"] == "1" and "ck" not in order:
            order.append("ck")
        order.append(row["pin"])
    if "ck" not in order:
        fail("the map holds no pins of PC1")
    return order


def pin_places(order, windows, field_x):
    # Spread the pins evenly over the windows and snap each to its layer's track
    total = sum(end - start for start, end in windows)
    step = total / len(order)
    places = []
    last = {}
    for index, name in enumerate(order):
        along = (index + 0.5) * step
        for start, end in windows:
            if along <= end - start:
                break
            along -= end - start
        layer = PIN_CYCLE[index % len(PIN_CYCLE)]
        track = PIN_LAYERS[layer]
        x = track["offset"] + track["pitch"] * round((start + along - track["offset"]) / track["pitch"])

        # Keep a pin that snapped past its window's edge inside it
        if x < start + track["width"]:
            x += track["pitch"]
        elif x > end - track["width"]:
            x -= track["pitch"]
        if not any(start + track["width"] <= x <= end - track["width"] for start, end in windows):
            fail(f"pin {name} at x = {x:.3f} um fell out of its window")
        if layer in last and x - last[layer] < 2 * track["pitch"]:
            fail(f"pin {name} stands {x - last[layer]:.3f} um from its neighbour on {layer}")
        last[layer] = x
        places.append((name, layer, x - field_x))
    return places, step


def write_lef(path, places, width, height):
    lines = [
        "# Generated by tsv/gen_field_views.py from tsv/tsv_map.csv; do not edit.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    for name, layer, x in places:
        half = PIN_LAYERS[layer]["width"] / 2
        if name == "ck":
            direction, use = "INPUT", "CLOCK"
        else:
            direction, use = ("INPUT" if name.startswith("wr_") else "OUTPUT"), "SIGNAL"
        lines.extend([
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {x - half:.3f} 0.000 {x + half:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {name}",
        ])

    # Supply bars on column boundaries, VDD and VSS in turn
    for net, use, first in (("VDD", "POWER", 1), ("VSS", "GROUND", 2)):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M5 ;"])
        for boundary in range(first, int(width / PITCH_UM), 2):
            x = boundary * PITCH_UM
            lines.append(f"        RECT {x - SUPPLY_WIDTH / 2:.3f} {SUPPLY_BOTTOM:.3f} "
                         f"{x + SUPPLY_WIDTH / 2:.3f} {height - SUPPLY_BOTTOM:.3f} ;")
        lines.extend(["    END", f"  END {net}"])

    # Obstruct M1 to M5 only, so that M6 stays free over the field
    lines.append("  OBS")
    for layer in OBS_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;")
    lines.extend(["  END", f"END {MACRO}", "", "END LIBRARY", ""])
    path.write_text("\n".join(lines))


def table(name, values):
    return [f"        {name} (\"{values}\");"]


def write_liberty(path, corner, rows):
    process, voltage, temperature = CORNERS[corner]
    wr_width = sum(1 for row in rows if row["pin"].startswith("wr_lane"))
    rd_width = sum(1 for row in rows if row["pin"].startswith("rd_lane"))
    name = f"{MACRO}_{corner}"
    lines = [
        f"/* Generated by tsv/gen_field_views.py from tsv/tsv_map.csv; do not edit. */",
        f"library ({name}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        "  capacitive_load_unit (1,ff);",
        '  pulling_resistance_unit : "1kohm";',
        f"  nom_process : 1;",
        f"  nom_voltage : {voltage};",
        f"  nom_temperature : {temperature};",
        f"  voltage_map (VDD, {voltage});",
        "  voltage_map (VSS, 0);",
        f"  operating_conditions (PVT_{process}) {{",
        "    process : 1;",
        f"    voltage : {voltage};",
        f"    temperature : {temperature};",
        "  }",
        f"  default_operating_conditions : PVT_{process};",
        "  default_max_transition : 320;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  lu_table_template (field_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        '    index_1 ("5, 320");',
        '    index_2 ("1, 100");',
        "  }",
        "  lu_table_template (field_check) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        '    index_1 ("5, 320");',
        '    index_2 ("5, 320");',
        "  }",
        f"  type (wr_bus) {{ base_type : array; data_type : bit; bit_width : {wr_width};"
        f" bit_from : {wr_width - 1}; bit_to : 0; downto : true; }}",
        f"  type (rd_bus) {{ base_type : array; data_type : bit; bit_width : {rd_width};"
        f" bit_from : {rd_width - 1}; bit_to : 0; downto : true; }}",
        f"  cell ({MACRO}) {{",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        f"    area : {324.0 * 144.0:.1f};",
        "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
        "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }",
        "    pin (ck) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {CLOCK_PIN_FF};",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        "    }",
        "    bus (wr_lane) {",
        "      bus_type : wr_bus;",
        "      direction : input;",
        f"      capacitance : {WRITE_PIN_FF};",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        "      timing () {",
        "        related_pin : ck;",
        "        timing_type : setup_rising;",
        "        rise_constraint (field_check) {",
        '          index_1 ("5, 320"); index_2 ("5, 320");',
        f'          values ("{WRITE_SETUP_PS}, {WRITE_SETUP_PS}", "{WRITE_SETUP_PS}, {WRITE_SETUP_PS}");',
        "        }",
        "        fall_constraint (field_check) {",
        '          index_1 ("5, 320"); index_2 ("5, 320");',
        f'          values ("{WRITE_SETUP_PS}, {WRITE_SETUP_PS}", "{WRITE_SETUP_PS}, {WRITE_SETUP_PS}");',
        "        }",
        "      }",
        "      timing () {",
        "        related_pin : ck;",
        "        timing_type : hold_rising;",
        "        rise_constraint (field_check) {",
        '          index_1 ("5, 320"); index_2 ("5, 320");',
        f'          values ("{WRITE_HOLD_PS}, {WRITE_HOLD_PS}", "{WRITE_HOLD_PS}, {WRITE_HOLD_PS}");',
        "        }",
        "        fall_constraint (field_check) {",
        '          index_1 ("5, 320"); index_2 ("5, 320");',
        f'          values ("{WRITE_HOLD_PS}, {WRITE_HOLD_PS}", "{WRITE_HOLD_PS}, {WRITE_HOLD_PS}");',
        "        }",
        "      }",
        "    }",
        "    bus (rd_lane) {",
        "      bus_type : rd_bus;",
        "      direction : output;",
        "      max_capacitance : 100;",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
        "      timing () {",
        "        related_pin : ck;",
        "        timing_type : rising_edge;",
    ]
    # The read lanes are valid at a fixed time, so the delay does not follow the load
    for arc in ("cell_rise", "cell_fall"):
        lines.extend([
            f"        {arc} (field_delay) {{",
            '          index_1 ("5, 320"); index_2 ("1, 100");',
            f'          values ("{READ_VALID_PS}, {READ_VALID_PS}", "{READ_VALID_PS}, {READ_VALID_PS}");',
            "        }",
        ])
    for arc in ("rise_transition", "fall_transition"):
        lines.extend([
            f"        {arc} (field_delay) {{",
            '          index_1 ("5, 320"); index_2 ("1, 100");',
            '          values ("10, 120", "10, 120");',
            "        }",
        ])
    lines.extend(["      }", "    }", "  }", "}", ""])
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the TSV field's LEF and Liberty views.")
    parser.add_argument("--map", default="tsv/tsv_map.csv")
    parser.add_argument("--out", default="build/tsv")
    parser.add_argument("--config", required=True, help="the partition's layout settings")
    parser.add_argument("--sram-lef", required=True)
    args = parser.parse_args()

    rows = read_map(args.map)
    columns = max(int(row["site_x"]) for row in rows) + 1
    site_rows = max(int(row["site_y"]) for row in rows) + 1
    width, height = columns * PITCH_UM, site_rows * PITCH_UM
    log(f"{args.map}: {len(rows)} sites, {columns} x {site_rows}, outline {width:g} x {height:g} um")

    # Find the pin windows beside the SRAMs
    settings = read_floorplan(args.config, args.sram_lef)
    field_x = (settings["PARTITION_WIDTH"] - width) / 2
    if abs(field_x - settings["FIELD_INSET"]) > 1e-6:
        fail(f"field at x = {field_x:g} um, not at the inset of {settings['FIELD_INSET']:g} um")
    windows, _ = pin_windows(settings, field_x, width)
    order = pin_order(rows)
    places, step = pin_places(order, windows, field_x)
    spans = ", ".join(f"{start:.3f}-{end:.3f}" for start, end in windows)
    log(f"pin windows in partition x (um): {spans}")
    log(f"{len(order)} pins at a step of {step:.3f} um, alternating {' and '.join(PIN_CYCLE)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{MACRO}.lef", places, width, height)
    log(f"wrote {out / (MACRO + '.lef')}: {len(places) - 1} lane pins and ck on the south edge")
    for corner in CORNERS:
        target = out / f"{MACRO}_{corner}.lib"
        write_liberty(target, corner, rows)
        log(f"wrote {target}")


if __name__ == "__main__":
    main()
