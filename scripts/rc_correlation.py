#!/usr/bin/env python3
# RC correlation of the layout estimates

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6"]
TOLERANCE = 0.05
# Nets shorter than this are mostly pin and via, so they stay out of the fit.
LEAST_LENGTH_UM = 5.0
# A layer's residual counts the nets with at least this share of their wire on it.
DOMINANT_SHARE = 0.8
LEAST_DOMINANT_NETS = 20
# Route keywords that are not vias, and how many words each one takes with it
ROUTE_KEYWORDS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1, "VIRTUAL": 0}


def log(message):
    print(f"rc_correlation: {message}", flush=True)


def fail(message):
    sys.exit(f"rc_correlation: error: {message}")


def read_layer_rc(path):
    # Per-layer and via values of set_layer_rc, wire values of set_wire_rc
    layers, vias, wire = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"^\s*set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
        match = re.match(r"^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            wire[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        fail(f"{path}: no set_layer_rc for {' '.join(missing)}")
    missing = [kind for kind in ("signal", "clock") if kind not in wire]
    if missing:
        fail(f"{path}: no set_wire_rc -{' -'.join(missing)}")
    return layers, vias, wire


def read_lef_vias(path):
    # Cut layer of each fixed via in the technology LEF
    cuts = set()
    vias = {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer and len(words) > 1 and words[1].rstrip(";") == "CUT":
            cuts.add(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
        elif words[0] == "LAYER" and via is not None and len(words) >= 2 and words[1].rstrip(";") in cuts:
            vias[via] = words[1].rstrip(";")
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = None
    if not cuts:
        fail(f"{path}: no cut layers")
    return cuts, vias


def read_def(path, cuts, lef_vias):
    # Routed length per layer, via count per cut layer and use of each net
    scale = None
    vias = dict(lef_vias)
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] in ("VIAS", "NETS") and section is None:
                section = words[0]
                entry = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                entry += words
                if words[-1] == ";":
                    layers = [word for word in entry if word in cuts]
                    if not layers:
                        fail(f"{path}: via {entry[1]} has no cut layer")
                    vias[entry[1]] = layers[0]
                    entry = []
            elif section == "NETS":
                entry += words
                if words[-1] == ";":
                    name, net = read_net(entry, vias, path)
                    if net:
                        nets[name] = net
                    entry = []
    if scale is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not nets:
        fail(f"{path}: no routed nets")
    return {name: ({layer: length / scale for layer, length in lengths.items()}, count, use)
            for name, (lengths, count, use) in nets.items()}


def read_net(words, vias, path):
    # One NETS entry, split into route statements at ROUTED and NEW
    name = words[1].replace("\\", "")
    use = "SIGNAL"
    lengths = defaultdict(float)
    count = defaultdict(int)
    routed = False
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            option = words[index + 1]
            if option == "USE":
                use = words[index + 2]
            routed = option in ("ROUTED", "FIXED", "COVER")
            index += 2
            if routed:
                index = read_statement(words, index, lengths, count, vias, path)
            continue
        if routed and word == "NEW":
            index = read_statement(words, index + 1, lengths, count, vias, path)
            continue
        index += 1
    if not lengths and not count:
        return name, None
    return name, (dict(lengths), dict(count), use)


def read_statement(words, index, lengths, count, vias, path):
    # Layer, points and vias of one statement, up to the next NEW, + or ;
    layer = words[index]
    index += 1
    previous = None
    while index < len(words) and words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "(":
            point = []
            index += 1
            while words[index] != ")":
                point.append(words[index])
                index += 1
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        elif word == "RECT":
            # A patch is a landing shape, not wire.
            while words[index] != ")":
                index += 1
        elif word in ROUTE_KEYWORDS:
            index += ROUTE_KEYWORDS[word]
        elif word in vias:
            count[vias[word]] += 1
        else:
            fail(f"{path}: {word} in a route is neither a via nor a keyword")
        index += 1
    return index


def read_spef(path):
    # Total capacitance (fF) and summed resistance (ohm) of each net
    cap_scale = res_scale = None
    names = {}
    nets = {}
    name = None
    in_res = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(f"{path}: no *C_UNIT or *R_UNIT before the first *D_NET")
                name = names.get(words[1], words[1]).replace("\\", "")
                nets[name] = [float(words[2]) * cap_scale, 0.0]
                in_res = False
            elif key == "*RES":
                in_res = True
            elif key.startswith("*") and not key[1:].isdigit():
                in_res = False
            elif in_res and len(words) == 4:
                nets[name][1] += float(words[3]) * res_scale
            elif name is None and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


def weighted_fit(matrix, values, lengths):
    # Least squares in which every micron of wire counts the same: each net
    # is weighted by the inverse of its length
    weight = np.sqrt(1.0 / lengths)
    solution, *_ = np.linalg.lstsq(matrix * weight[:, None], values * weight, rcond=None)
    return solution


def format_value(value, digits):
    return f"{value:.{digits}f}" if value is not None else "-"


def format_error(value):
    # Print a fit's rounding residue as +0.0, whichever side of zero it falls
    return f"{round(100 * value, 1) + 0.0:+.1f} %" if value is not None else "-"


def write_table(path, header, rows):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    Path(path).write_text("\n".join(out) + "\n")


def write_layer_rc(path, source, run, layer_fit, via_fit, wire_fit):
    # Fitted layers, vias and wire values; the rest keep the source's lines
    lines = {}
    for line in Path(source).read_text().splitlines():
        match = re.match(r"^\s*set_layer_rc\s+-(layer|via)\s+(\w+)", line)
        if match:
            lines[match.group(2)] = line.strip()
    for layer, (resistance, capacitance) in layer_fit.items():
        lines[layer] = f"set_layer_rc -layer {layer} -resistance {resistance / 1e3:.5E} -capacitance {capacitance:.5E}"
    for via, (resistance, _) in via_fit.items():
        lines[via] = f"set_layer_rc -via {via} -resistance {resistance / 1e3:.5E}"
    order = sorted(lines, key=lambda name: (name[0] != "M", len(name), name))
    out = [
        "# Layer RC of the layout estimates",
        "# Generated by scripts/rc_correlation.py --write-rc; do not edit.",
        f"# Fitted to the routed extraction of {run}.",
        "# Resistance in kohm/um (vias kohm) and capacitance in fF/um. Layers and vias outside the fit",
        "# keep the values of the file that the layout was compared with.",
        "",
    ]
    out += [lines[name] for name in order]
    out += [f"set_wire_rc -{kind} -resistance {wire_fit[kind][0] / 1e3:.5E} -capacitance {wire_fit[kind][1]:.5E}"
            for kind in ("signal", "clock")]
    Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's per-layer RC with extraction.")
    parser.add_argument("--rc", required=True, help="the RC file that the flow sources")
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut layer of each via")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same layout")
    parser.add_argument("--table", help="write the table here as reStructuredText")
    parser.add_argument("--write-rc", help="write the fitted values here as set_layer_rc and set_wire_rc commands")
    parser.add_argument("--run", help="name of the layout for the written file's header")
    args = parser.parse_args()

    for path in (args.rc, args.lef, args.def_file, args.spef):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    flow_layers, flow_vias, flow_wire = read_layer_rc(args.rc)
    cuts, lef_vias = read_lef_vias(args.lef)
    log(f"reading {args.def_file}")
    wires = read_def(args.def_file, cuts, lef_vias)
    log(f"reading {args.spef}")
    extracted = read_spef(args.spef)

    # Collect the nets that both files know, long enough to fit
    names = [name for name, (lengths, _, _) in wires.items()
             if name in extracted and sum(lengths.values()) >= LEAST_LENGTH_UM]
    layers = sorted({layer for name in names for layer in wires[name][0]}, key=lambda l: (len(l), l))
    vias = sorted({via for name in names for via in wires[name][1]}, key=lambda v: (len(v), v))
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        fail(f"no routed wire on {' '.join(missing)}")
    log(f"{len(names)} of {len(wires)} routed nets in the fit, on {' '.join(layers)} with vias {' '.join(vias)}")
    if len(names) < 10 * (len(layers) + len(vias) + 1):
        fail(f"only {len(names)} nets to fit")
    wire_matrix = np.array([[wires[name][0].get(layer, 0.0) for layer in layers] for name in names])
    via_matrix = np.array([[wires[name][1].get(via, 0) for via in vias] for name in names], dtype=float)
    lengths = wire_matrix.sum(axis=1)
    clock = np.array([wires[name][2] == "CLOCK" for name in names])
    caps = np.array([extracted[name][0] for name in names])
    resistances = np.array([extracted[name][1] for name in names])

    # Fit each layer's wire apart from each cut layer's vias
    # Capacitance also takes a constant per net.
    res_solution = weighted_fit(np.hstack([wire_matrix, via_matrix]), resistances, lengths)
    cap_solution = weighted_fit(np.hstack([wire_matrix, via_matrix, np.ones((len(names), 1))]), caps, lengths)
    count = len(layers)
    layer_fit = {layer: (res_solution[i], cap_solution[i]) for i, layer in enumerate(layers)}
    via_fit = {via: (res_solution[count + i], cap_solution[count + i]) for i, via in enumerate(vias)}
    constant = cap_solution[-1]
    res_model = np.hstack([wire_matrix, via_matrix]) @ res_solution
    cap_model = np.hstack([wire_matrix, via_matrix, np.ones((len(names), 1))]) @ cap_solution
    res_spread = np.sqrt(np.sum((resistances - res_model) ** 2 / lengths) / np.sum(resistances ** 2 / lengths))
    cap_spread = np.sqrt(np.sum((caps - cap_model) ** 2 / lengths) / np.sum(caps ** 2 / lengths))
    log(f"fit spread, length-weighted RMS of the net residuals: R {100 * res_spread:.1f} %, "
        f"C {100 * cap_spread:.1f} %; constant {constant:+.4f} fF a net")

    # Wire values of placement and the tree from the signal and clock nets
    # Each class's wire, less its fitted vias and constant, over its length
    wire_fit = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        if not chosen.any():
            fail(f"no routed {kind} nets to fit set_wire_rc -{kind}")
        span = lengths[chosen].sum()
        resistance = (resistances[chosen] - via_matrix[chosen] @ res_solution[count:]).sum() / span
        capacitance = (caps[chosen] - via_matrix[chosen] @ cap_solution[count:-1] - constant).sum() / span
        wire_fit[kind] = (resistance, capacitance)
        log(f"{kind}: {chosen.sum()} nets, {span:,.0f} um")

    # Compare layer by layer, with the fit's residual on the nets that run mostly on the layer
    header = ["layer", "wire (um)", "nets", "R flow", "R extracted", "R error", "R residual",
              "C flow", "C extracted", "C error", "C residual"]
    table = []
    failures = []
    for index, layer in enumerate(layers):
        extr_r, extr_c = layer_fit[layer]
        dominant = wire_matrix[:, index] >= DOMINANT_SHARE * lengths
        residual_r = residual_c = None
        if dominant.sum() >= LEAST_DOMINANT_NETS:
            residual_r = resistances[dominant].sum() / res_model[dominant].sum() - 1
            residual_c = caps[dominant].sum() / cap_model[dominant].sum() - 1
        flow_r = flow_c = error_r = error_c = None
        if layer in flow_layers:
            flow_r = flow_layers[layer][0] * 1e3
            flow_c = flow_layers[layer][1]
            error_r = (flow_r - extr_r) / extr_r if extr_r > 0 else float("inf")
            error_c = (flow_c - extr_c) / extr_c if extr_c > 0 else float("inf")
        checked = layer in LAYERS
        ok = not checked or (abs(error_r) <= TOLERANCE and abs(error_c) <= TOLERANCE)
        if not ok:
            failures.append(layer)
        table.append([layer, f"{wire_matrix[:, index].sum():,.0f}", f"{dominant.sum():,}",
                      format_value(flow_r, 1), f"{extr_r:.1f}", format_error(error_r), format_error(residual_r),
                      format_value(flow_c, 4), f"{extr_c:.4f}", format_error(error_c), format_error(residual_c)])
        verdict = ("PASS" if ok else "FAIL") if checked else "NOTE"
        log(f"{verdict} {layer}: R {format_value(flow_r, 1)} against {extr_r:.1f} ohm/um ({format_error(error_r)}), "
            f"C {format_value(flow_c, 4)} against {extr_c:.4f} fF/um ({format_error(error_c)}); "
            f"residual on {dominant.sum()} nets R {format_error(residual_r)}, C {format_error(residual_c)}")
    for kind in ("signal", "clock"):
        flow_r, flow_c = flow_wire[kind][0] * 1e3, flow_wire[kind][1]
        extr_r, extr_c = wire_fit[kind]
        error_r = (flow_r - extr_r) / extr_r
        error_c = (flow_c - extr_c) / extr_c
        ok = abs(error_r) <= TOLERANCE and abs(error_c) <= TOLERANCE
        if not ok:
            failures.append(f"wire -{kind}")
        chosen = clock if kind == "clock" else ~clock
        table.append([f"wire -{kind}", f"{lengths[chosen].sum():,.0f}", f"{chosen.sum():,}",
                      f"{flow_r:.1f}", f"{extr_r:.1f}", format_error(error_r), "-",
                      f"{flow_c:.4f}", f"{extr_c:.4f}", format_error(error_c), "-"])
        log(f"{'PASS' if ok else 'FAIL'} wire -{kind}: R {flow_r:.1f} against {extr_r:.1f} ohm/um "
            f"({format_error(error_r)}), C {flow_c:.4f} against {extr_c:.4f} fF/um ({format_error(error_c)})")
    for via in vias:
        extr_r, extr_c = via_fit[via]
        flow_r = flow_vias[via] * 1e3 if via in flow_vias else None
        error_r = (flow_r - extr_r) / extr_r if flow_r is not None and extr_r > 0 else None
        count_vias = int(via_matrix[:, vias.index(via)].sum())
        table.append([via, f"{count_vias:,} vias", "-", format_value(flow_r, 1), f"{extr_r:.1f}",
                      format_error(error_r), "-", "-", f"{extr_c:.4f}", "-", "-"])
        log(f"NOTE {via}: R {format_value(flow_r, 1)} against {extr_r:.1f} ohm ({format_error(error_r)}), "
            f"C {extr_c:.4f} fF a via, {count_vias:,} vias")

    if args.table:
        write_table(args.table, header, table)
        log(f"wrote {args.table}")

    if args.write_rc:
        run = args.run or f"{Path(args.def_file).name} and {Path(args.spef).name}"
        write_layer_rc(args.write_rc, args.rc, run, layer_fit, via_fit, wire_fit)
        log(f"wrote {args.write_rc}")

    if failures:
        log(f"FAIL, {', '.join(failures)} off by more than {TOLERANCE:.0%}")
        sys.exit(1)
    log(f"PASS, {' '.join(LAYERS)} and the wire values within {TOLERANCE:.0%}")


if __name__ == "__main__":
    main()
