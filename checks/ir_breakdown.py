#!/usr/bin/env python3
"""Where the static drop of a rail comes from, from the node voltages and
segment currents that an IR run writes: sign-off's ir/NET.voltage.csv and
ir/NET.current.csv (signoff run ... --only power,ir --out DIR), or the
estimator's files (flow/ir_estimate.tcl, IR_EM=1).

For each rail it reports the worst node of each layer (the drop split by
layer), the worst pins, the largest currents in segments and vias, the
largest pin currents (when the current file has pin rows), and for each
SRAM pin (instance name matching --macro) the segments that meet its node
and the M4 to M5 vias inside the SRAM's outline around it, which show
whether a macro's current enters the grid at one node or spread over its
supply bars.

Both files are comma-separated with a header. Columns are found by name
(case, spaces and underscores ignored, a unit in brackets dropped):
  voltage file: layer, x (or "x location"), y, voltage; optional instance
                and terminal (or pin)
  current file: per segment node0 layer, node0 x, node0 y, node1 layer,
                node1 x, node1 y, current; or per pin instance, terminal,
                current (with layer, x, y if present)
A missing file, an unknown header, a row of the wrong length or a field
that is not a number stops the script with exit status 1; it never
reports on part of a file.

Usage: checks/ir_breakdown.py --dir build/signoff/ir_final/ir [--net VDD VSS]
       checks/ir_breakdown.py --voltage V.csv --current C.csv --net VDD
"""

import argparse
import csv
import math
import os
import re
import sys


class Malformed(Exception):
    pass


def normalise(name):
    name = re.sub(r"\(.*?\)|\[.*?\]", "", name)
    return re.sub(r"[\s_]+", "", name.strip().lower())


VOLTAGE_ROLES = {
    "instance": {"instance", "inst"},
    "terminal": {"terminal", "pin", "term"},
    "layer": {"layer"},
    "x": {"x", "xlocation", "xum"},
    "y": {"y", "ylocation", "yum"},
    "voltage": {"voltage", "v", "volt", "volts"},
}

SEGMENT_ROLES = {
    "layer0": {"node0layer", "layer0", "fromlayer"},
    "x0": {"node0x", "node0xlocation", "x0", "fromx"},
    "y0": {"node0y", "node0ylocation", "y0", "fromy"},
    "layer1": {"node1layer", "layer1", "tolayer"},
    "x1": {"node1x", "node1xlocation", "x1", "tox"},
    "y1": {"node1y", "node1ylocation", "y1", "toy"},
    "instance": {"instance", "inst"},
    "terminal": {"terminal", "pin", "term"},
    "layer": {"layer"},
    "x": {"x", "xlocation", "xum"},
    "y": {"y", "ylocation", "yum"},
    "current": {"current", "i", "amps", "currenta"},
}


def map_header(header, roles, path):
    columns = {}
    for index, name in enumerate(header):
        key = normalise(name)
        matched = [role for role, names in roles.items() if key in names]
        if not matched:
            raise Malformed(f"{path}: unknown column '{name}' in the header")
        role = matched[0]
        if role in columns:
            raise Malformed(f"{path}: two columns for {role} in the header")
        columns[role] = index
    return columns


def number(text, path, line, what):
    try:
        value = float(text)
    except ValueError:
        raise Malformed(f"{path} line {line}: {what} '{text}' is not a number")
    if math.isnan(value) or math.isinf(value):
        raise Malformed(f"{path} line {line}: {what} '{text}' is not a finite number")
    return value


def rows(path):
    if not os.path.isfile(path):
        raise Malformed(f"no file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        try:
            header = next(reader)
        except StopIteration:
            raise Malformed(f"{path} is empty")
        body = []
        for row in reader:
            if not row or all(not field.strip() for field in row):
                continue
            body.append((reader.line_num, row))
    if not body:
        raise Malformed(f"{path} has a header and no rows")
    return header, body


def read_voltages(path):
    header, body = rows(path)
    columns = map_header(header, VOLTAGE_ROLES, path)
    for role in ("layer", "x", "y", "voltage"):
        if role not in columns:
            raise Malformed(f"{path}: no {role} column in the header {header}")
    nodes = []
    for line, row in body:
        if len(row) != len(header):
            raise Malformed(f"{path} line {line}: {len(row)} fields, the header has {len(header)}")
        node = {
            "layer": row[columns["layer"]].strip(),
            "x": number(row[columns["x"]], path, line, "x"),
            "y": number(row[columns["y"]], path, line, "y"),
            "voltage": number(row[columns["voltage"]], path, line, "voltage"),
            "instance": row[columns["instance"]].strip() if "instance" in columns else "",
            "terminal": row[columns["terminal"]].strip() if "terminal" in columns else "",
        }
        if not node["layer"]:
            raise Malformed(f"{path} line {line}: no layer")
        nodes.append(node)
    return nodes


def read_currents(path):
    header, body = rows(path)
    columns = map_header(header, SEGMENT_ROLES, path)
    if "current" not in columns:
        raise Malformed(f"{path}: no current column in the header {header}")
    segment_form = all(role in columns for role in ("layer0", "x0", "y0", "layer1", "x1", "y1"))
    pin_form = "instance" in columns
    if not segment_form and not pin_form:
        raise Malformed(f"{path}: the header {header} has neither both nodes of a segment nor an instance")
    segments = []
    pins = []
    for line, row in body:
        if len(row) != len(header):
            raise Malformed(f"{path} line {line}: {len(row)} fields, the header has {len(header)}")
        current = number(row[columns["current"]], path, line, "current")
        instance = row[columns["instance"]].strip() if pin_form else ""
        if instance:
            pin = {"instance": instance, "current": current,
                   "terminal": row[columns["terminal"]].strip() if "terminal" in columns else ""}
            for role in ("layer", "x", "y"):
                if role in columns:
                    pin[role] = row[columns[role]].strip() if role == "layer" else \
                        number(row[columns[role]], path, line, role)
            pins.append(pin)
            continue
        if not segment_form:
            raise Malformed(f"{path} line {line}: a row with no instance and no segment columns")
        segment = {
            "layer0": row[columns["layer0"]].strip(),
            "x0": number(row[columns["x0"]], path, line, "node0 x"),
            "y0": number(row[columns["y0"]], path, line, "node0 y"),
            "layer1": row[columns["layer1"]].strip(),
            "x1": number(row[columns["x1"]], path, line, "node1 x"),
            "y1": number(row[columns["y1"]], path, line, "node1 y"),
            "current": current,
        }
        if not segment["layer0"] or not segment["layer1"]:
            raise Malformed(f"{path} line {line}: a segment without its layers")
        segments.append(segment)
    return segments, pins


def layer_order(name):
    match = re.match(r"[A-Za-z]+(\d+)$", name)
    return (int(match.group(1)) if match else 99, name)


def report_rail(net, voltage_path, current_path, supply, macro_pattern, macro_sizes, top):
    nodes = read_voltages(voltage_path)
    segments, pins = read_currents(current_path)
    ground = net.upper() in ("VSS", "GND", "VGND")
    for node in nodes:
        node["drop"] = node["voltage"] if ground else supply - node["voltage"]

    out = []
    out.append(f"{net}: {len(nodes)} nodes in {voltage_path}, "
               f"{len(segments)} segments and {len(pins)} pin currents in {current_path}")
    worst = max(nodes, key=lambda node: node["drop"])
    out.append(f"  worst node {1e3 * worst['drop']:.2f} mV ({100 * worst['drop'] / supply:.2f}%) "
               f"on {worst['layer']} at ({worst['x']:.3f}, {worst['y']:.3f}) um"
               + (f", {worst['instance']} {worst['terminal']}" if worst["instance"] else ""))

    out.append("  worst node of each layer:")
    by_layer = {}
    for node in nodes:
        kind = "pin" if node["instance"] else "grid"
        key = (node["layer"], kind)
        if key not in by_layer or node["drop"] > by_layer[key]["drop"]:
            by_layer[key] = node
    counts = {}
    for node in nodes:
        key = (node["layer"], "pin" if node["instance"] else "grid")
        counts[key] = counts.get(key, 0) + 1
    for key in sorted(by_layer, key=lambda key: (layer_order(key[0]), key[1]), reverse=True):
        node = by_layer[key]
        out.append(f"    {key[0]:<4} {key[1]:<4} {counts[key]:>8} nodes  worst {1e3 * node['drop']:7.2f} mV "
                   f"at ({node['x']:.3f}, {node['y']:.3f})"
                   + (f" {node['instance']}" if node["instance"] else ""))

    pin_nodes = sorted((node for node in nodes if node["instance"]), key=lambda node: -node["drop"])
    if pin_nodes:
        out.append(f"  worst {min(top, len(pin_nodes))} pins:")
        for node in pin_nodes[:top]:
            out.append(f"    {1e3 * node['drop']:7.2f} mV  {node['instance']} {node['terminal']} "
                       f"{node['layer']} ({node['x']:.3f}, {node['y']:.3f})")

    metal = sorted((s for s in segments if s["layer0"] == s["layer1"]), key=lambda s: -abs(s["current"]))
    vias = sorted((s for s in segments if s["layer0"] != s["layer1"]), key=lambda s: -abs(s["current"]))
    if segments:
        out.append(f"  largest currents in metal segments and in vias or pin links (top {top} of each):")
        for title, group in (("metal", metal), ("via", vias)):
            for segment in group[:top]:
                out.append(f"    {title:<5} {1e3 * abs(segment['current']):8.3f} mA  "
                           f"{segment['layer0']} ({segment['x0']:.3f}, {segment['y0']:.3f}) - "
                           f"{segment['layer1']} ({segment['x1']:.3f}, {segment['y1']:.3f})")

    if pins:
        out.append(f"  largest pin currents (top {top}):")
        for pin in sorted(pins, key=lambda pin: -abs(pin["current"]))[:top]:
            out.append(f"    {1e3 * abs(pin['current']):8.3f} mA  {pin['instance']} {pin['terminal']}")
    else:
        out.append("  no pin rows in the current file")

    # Macro pins: the segments that meet each macro's pin node, and the
    # vias from M4 (the SRAMs' supply bars) to M5 inside the macro's outline
    # around that node, which carry the macro's current into the grid
    macro_nodes = [node for node in nodes if node["instance"] and re.search(macro_pattern, node["instance"])]
    if macro_nodes:
        out.append(f"  macro pins ({len(macro_nodes)}, /{macro_pattern}/): segments meeting the pin node; "
                   "M4 to M5 vias inside the macro's outline centred on it")
        ends = {}
        for segment in segments:
            for end in (0, 1):
                key = (segment[f"layer{end}"], round(segment[f"x{end}"], 3), round(segment[f"y{end}"], 3))
                ends.setdefault(key, []).append(segment)
        bar_vias = [s for s in segments if {s["layer0"], s["layer1"]} == {"M4", "M5"}]
        for node in sorted(macro_nodes, key=lambda node: -node["drop"]):
            key = (node["layer"], round(node["x"], 3), round(node["y"], 3))
            touching = ends.get(key, [])
            layers = {}
            for segment in touching:
                other = segment["layer1"] if (segment["layer0"], round(segment["x0"], 3),
                                              round(segment["y0"], 3)) == key else segment["layer0"]
                layers[other] = layers.get(other, 0) + 1
            spread = ", ".join(f"{count} to {layer}" for layer, count in sorted(layers.items()))
            line = (f"    {node['instance']} {node['terminal']} {node['layer']} ({node['x']:.3f}, {node['y']:.3f}) "
                    f"drop {1e3 * node['drop']:.2f} mV: {len(touching)} segments at the node ({spread or 'none'})")
            size = next((size for pattern, size in macro_sizes if re.search(pattern, node["instance"])), None)
            if size:
                half_w, half_h = size[0] / 2, size[1] / 2
                inside = [s for s in bar_vias
                          if abs(s["x0"] - node["x"]) <= half_w and abs(s["y0"] - node["y"]) <= half_h]
                total = sum(abs(s["current"]) for s in inside)
                largest = max((abs(s["current"]) for s in inside), default=0.0)
                line += (f"; {len(inside)} M4-M5 vias in its {size[0]:g} x {size[1]:g} um outline carry "
                         f"{1e3 * total:.3f} mA, the largest {1e3 * largest:.3f} mA")
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--dir", help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--voltage", help="voltage file (with one --net)")
    parser.add_argument("--current", help="current file (with one --net)")
    parser.add_argument("--net", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (default 0.7)")
    parser.add_argument("--macro", default=r"u_macro$", help="regular expression for SRAM instances")
    parser.add_argument("--macro-size", action="append", default=[],
                        help="PATTERN=WxH: outline in um of the SRAM instances matching PATTERN "
                             "(default: the pointer and color SRAMs of realgar_msu)")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    try:
        macro_sizes = []
        for item in arguments.macro_size or [r"g_ptr.*u_macro$=5.51x11.2", r"g_col.*u_macro$=8.36x42.0"]:
            match = re.match(r"^(.+)=([0-9.]+)x([0-9.]+)$", item)
            if not match:
                raise Malformed(f"--macro-size {item}: not PATTERN=WxH")
            macro_sizes.append((match.group(1), (float(match.group(2)), float(match.group(3)))))
        if arguments.dir:
            if arguments.voltage or arguments.current:
                raise Malformed("give --dir or --voltage and --current, not both")
            pairs = [(net, os.path.join(arguments.dir, f"{net}.voltage.csv"),
                      os.path.join(arguments.dir, f"{net}.current.csv")) for net in arguments.net]
        else:
            if not (arguments.voltage and arguments.current) or len(arguments.net) != 1:
                raise Malformed("give --dir, or --voltage and --current with one --net")
            pairs = [(arguments.net[0], arguments.voltage, arguments.current)]
        lines = []
        for net, voltage_path, current_path in pairs:
            lines += report_rail(net, voltage_path, current_path, arguments.supply, arguments.macro,
                                 macro_sizes, arguments.top)
    except (Malformed, OSError, csv.Error) as error:
        print(f"ir_breakdown: FAIL: {error}")
        return 1
    for line in lines:
        print(line)
    print("ir_breakdown: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
