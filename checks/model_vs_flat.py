"""Check a Liberty timing model of the block against the flat timing of the
same database and parasitics at the same corner, and against the port
budgets.

The model comes from write_timing_model (flow/views.tcl), the flat timing
from checks/port_timing.tcl, which times every port as the model does: the
functional constraints without the ports' driving cells, without the
on-chip-variation derates and without the rclk source latency.

(a) Model against flat timing. Every port of the database is a pin of the
    model with the same direction, and the model's setup, hold and
    clock-to-output arcs are the flat ones: the same set of arcs (port,
    kind, clock, clock edge, data transition) and values within a
    tolerance. Setup and hold arcs are scalars, the same sums of the same
    delays as the flat ones: within --tolerance, 2 ps by default. A
    clock-to-output arc is a table over the parent's load, read at the
    specification's port load (the limits' load_ff, 10 fF) by linear
    interpolation, as a timer reads it; the flat timing carries the same
    load on each output. The table is the output buffer's delay into the
    parent's load alone, so it leaves out the block's own wire from the
    buffer to the pin (its capacitance loads the buffer in the flat
    timing, not in the model) and reads a few ps early: within
    --c2o-tolerance, 6 ps by default.

(b) Model against the port budgets. The outside delays of
    signoff/realgar_msu.limits.toml and signoff/realgar_msu.toml (the
    [[timing.port]] entries for the functional mode; doc/spec.rst gives
    the same figures) count from the mean clock arrival L at the
    registers, and the parent keeps the setup and hold uncertainty of the
    clock ([[timing.clock]]). With T the period, all in ps from the clock's
    edge at the block's clock pin, the model must give
      input setup:   L + outside_max + setup + uncertainty_setup <= T
      input hold:    hold + uncertainty_hold <= L + outside_min
      output setup:  c2o + outside_max + uncertainty_setup <= T + L
      output hold:   c2o >= L - outside_min + uncertainty_hold
    The model has one clock-to-output arc, the latest; the parent's hold
    check reads it too, so the last line uses it. The flat earliest
    clock-to-output is printed beside it: how far the parent's hold check
    is optimistic.

A port without a budget must be a clock, held constant by the mode's case
analysis, a supply, or an asynchronous reset of a [[crossing]] entry; a
port with a budget and no arc must be an unread input or a constant output
of an [[allow]] entry. The check fails on a missing or unreadable file, a
line of the model or the report that it can't read, a port missing from
either, an arc that one has and the other lacks, and on each difference
or budget overrun, and prints each reason.

Usage: python3 checks/model_vs_flat.py --model LIB --flat REPORT
         --corner slow|fast [--config signoff/realgar_msu.toml]
         [--tolerance 2.0] [--c2o-tolerance 6.0]
"""

import argparse
import fnmatch
import re
import sys
import tomllib

# Nominal voltage of each corner's cell libraries (flow/corners.tcl)
CORNER_VOLTAGE = {"slow": 0.63, "fast": 0.77}
MODE = "func"


class CheckError(Exception):
    """A file that the check can't read as it must"""


# Liberty


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def split_args(text):
    return [word.strip().strip('"') for word in text.split(",")] if text.strip() else []


def read_liberty(path):
    """The Liberty file as a tree of groups. Every line must be a group's
    head, a group's end, a simple or a complex attribute, or blank."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"can't read the model {path}: {error.strerror}")
    # Comments, kept line for line so that line numbers hold
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    lines = text.split("\n")
    group_head = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
    simple = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
    complex_attribute = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
    root = Group("file", [], 0)
    stack = [root]
    number = 0
    pending = ""
    pending_number = 0
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith("\\"):
            if not pending:
                pending_number = number
            pending += line.rstrip()[:-1]
            continue
        if pending:
            line = pending + line
            pending = ""
        else:
            pending_number = number
        if not line.strip():
            continue
        match = group_head.match(line)
        if match:
            group = Group(match.group(1), split_args(match.group(2)), pending_number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{pending_number}: a group's end without its head")
            stack.pop()
            continue
        match = simple.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = complex_attribute.match(line)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(match.group(2))
            continue
        raise CheckError(f"{path}:{pending_number}: unparsed line: {line.strip()}")
    if pending:
        raise CheckError(f"{path}: the file ends in a continued line")
    if len(stack) != 1:
        raise CheckError(f"{path}: the file ends inside the group {stack[-1].kind} of line {stack[-1].line}")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise CheckError(f"{path}: not one library group")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise CheckError(f"{where}: not a list of numbers: {text}")


def table_value(table, load, where):
    """A scalar table's value, or a one-axis table over the load read at
    `load` by linear interpolation (and extrapolation past its ends)."""
    values = numbers(table.complex.get("values", [""])[0], where)
    if table.name() == "scalar":
        if len(values) != 1:
            raise CheckError(f"{where}: a scalar table with {len(values)} values")
        return values[0]
    indexes = table.complex.get("index_1")
    if not indexes or "index_2" in table.complex:
        raise CheckError(f"{where}: a table that is neither scalar nor over one axis")
    axis = numbers(indexes[0], where)
    if len(axis) != len(values) or len(axis) < 2:
        raise CheckError(f"{where}: {len(axis)} indexes for {len(values)} values")
    for low in range(len(axis) - 1):
        if load <= axis[low + 1] or low == len(axis) - 2:
            break
    x0, x1 = axis[low], axis[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_arcs(library, load, path):
    """Pins with their directions, the arcs (port, kind, clock, edge,
    transition) -> ps, and the clock insertion delays, from the model"""
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')}, wanted 1ps")
    if library.complex.get("capacitive_load_unit") != ["1,fF"]:
        raise CheckError(f"{path}: capacitive load unit {library.complex.get('capacitive_load_unit')}, wanted 1,fF")
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, wanted one")
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
        else:
            raise CheckError(f"{path}:{group.line}: unknown group {group.kind} in the cell")
    directions = {}
    arcs = {}
    insertion = {}
    for pin in pins:
        name = pin.name()
        if name in directions:
            raise CheckError(f"{path}:{pin.line}: pin {name} twice")
        directions[name] = pin.attributes.get("direction")
        for timing in pin.groups:
            if timing.kind != "timing":
                raise CheckError(f"{path}:{timing.line}: unknown group {timing.kind} in pin {name}")
            kind = timing.attributes.get("timing_type")
            where = f"{path}:{timing.line}"
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind or "")
            if match:
                for table in timing.groups:
                    rf = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if rf is None:
                        raise CheckError(f"{where}: unknown table {table.kind} in a {kind} arc of {name}")
                    key = (name, match.group(1), timing.attributes.get("related_pin"), match.group(2), rf)
                    arcs[key] = table_value(table, load, where)
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind or "")
            if match:
                for table in timing.groups:
                    rf = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if rf is None:
                        if table.kind in ("rise_transition", "fall_transition"):
                            continue
                        raise CheckError(f"{where}: unknown table {table.kind} in a {kind} arc of {name}")
                    key = (name, "c2o_max", timing.attributes.get("related_pin"), match.group(1), rf)
                    arcs[key] = table_value(table, load, where)
                continue
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.groups:
                    rf = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if rf is None:
                        raise CheckError(f"{where}: unknown table {table.kind} in a {kind} arc of {name}")
                    insertion[(name, kind, rf)] = table_value(table, load, where)
                continue
            raise CheckError(f"{where}: arc type {kind} of pin {name}, which the check does not know")
    voltage = library.attributes.get("nom_voltage")
    return cell.name(), directions, arcs, insertion, voltage


# Flat report


def read_flat(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise CheckError(f"can't read the flat timing {path}: {error.strerror}")
    report = {"ports": {}, "arcs": {"model": {}, "derated": {}}, "mean": {"model": {}, "derated": {}}}
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            continue
        if ended:
            raise CheckError(f"{where}: a line after the report's end: {line}")
        try:
            if words[:3] == ["port", "timing", "of"] and len(words) == 4:
                report["database"] = words[3]
            elif words[0] in ("parasitics", "corner", "constraints") and len(words) == 2:
                report[words[0]] = words[1]
            elif words[0] == "mean_arrival" and len(words) == 4 and words[1] in report["mean"]:
                report["mean"][words[1]][words[2]] = float(words[3])
            elif words[0] == "port" and len(words) == 4:
                report["ports"][words[1]] = (words[2], words[3])
            elif words[0] == "arc" and len(words) == 8 and words[1] in report["arcs"]:
                pass_name, name, kind, clock, edge, rf, value = words[1:]
                if kind not in ("setup", "hold", "c2o_max", "c2o_min") or rf not in ("rise", "fall") \
                        or edge not in ("rising", "falling"):
                    raise CheckError(f"{where}: unknown arc: {line}")
                report["arcs"][pass_name][(name, kind, clock, edge, rf)] = float(value)
            elif words[0] in ("through_paths", "unclocked_ends") and len(words) == 2:
                report[words[0]] = int(words[1])
            elif words[:3] == ["end", "of", "report:"] and len(words) == 7:
                ports, arcs = int(words[3]), int(words[5])
                if ports != len(report["ports"]):
                    raise CheckError(f"{where}: the end counts {ports} ports, the report has {len(report['ports'])}")
                count = sum(len(value) for value in report["arcs"].values())
                if arcs != count:
                    raise CheckError(f"{where}: the end counts {arcs} arcs, the report has {count}")
                ended = True
            else:
                raise CheckError(f"{where}: unparsed line: {line}")
        except ValueError:
            raise CheckError(f"{where}: unparsed line: {line}")
    if not ended:
        raise CheckError(f"{path}: the report has no end line, so it is incomplete")
    for key in ("database", "parasitics", "corner", "through_paths", "unclocked_ends"):
        if key not in report:
            raise CheckError(f"{path}: no {key} line")
    return report


# Budgets


def read_config(path):
    """The configuration and the files it includes, in order"""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"can't read {path}: {error}")
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    parts = []
    for include in includes:
        parts.extend(read_config(include))
    parts.append(config)
    return parts


def in_mode(entry):
    return "modes" not in entry or MODE in entry["modes"]


def budgets(parts):
    """Periods and uncertainties of the clocks, port budgets, and the
    ports that need none"""
    clocks = {}
    ports = []
    allowed = set()
    resets = set()
    for part in parts:
        for entry in part.get("timing", {}).get("clock", []):
            if in_mode(entry) and entry["name"] not in clocks:
                clocks[entry["name"]] = (1000 * entry["period_ns"],
                                         [1000 * value for value in entry["uncertainty_ns"]])
        for entry in part.get("timing", {}).get("port", []):
            if in_mode(entry):
                ports.append(entry)
        for entry in part.get("allow", []):
            if entry.get("what") in ("unread_input", "constant_output"):
                allowed.update(entry["names"])
        for entry in part.get("crossing", []):
            if entry.get("scheme") == "reset" and in_mode(entry):
                resets.update(entry["from"])
    loads = [entry["load_ff"] for entry in ports if "load_ff" in entry]
    if not loads:
        raise CheckError("the configuration gives no port load (load_ff)")
    return clocks, ports, allowed, resets, max(loads)


def port_budget(name, direction, clock, ports, clocks):
    """[outside_min, outside_max] in ps of a port's direction: the tightest
    of the entries that match it, or None"""
    key = "input" if direction == "input" else "output"
    bounds = []
    for entry in ports:
        if not fnmatch.fnmatchcase(name, entry["name"]):
            continue
        if f"{key}_ns" in entry:
            bounds.append([1000 * value for value in entry[f"{key}_ns"]])
        elif f"{key}_pct" in entry:
            period = clocks[clock][0]
            bounds.append([period * value / 100 for value in entry[f"{key}_pct"]])
    if not bounds:
        return None
    return [min(bound[0] for bound in bounds), max(bound[1] for bound in bounds)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_VOLTAGE))
    parser.add_argument("--config", default="signoff/realgar_msu.toml")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--c2o-tolerance", type=float, default=6.0)
    options = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"  fail: {text}")

    try:
        clocks, budget_entries, allowed, resets, load = budgets(read_config(options.config))
        library = read_liberty(options.model)
        cell, directions, arcs, insertion, voltage = model_arcs(library, load, options.model)
        flat = read_flat(options.flat)
    except CheckError as error:
        print(f"  fail: {error}")
        print(f"CHECK models FAIL: {options.model} at {options.corner}")
        return 1

    print(f"model {options.model}: cell {cell}, {len(directions)} pins, {len(arcs)} arcs, nominal {voltage} V")
    print(f"flat {options.flat}: {flat['database']}, {flat['parasitics']}, {flat['corner']} corner, "
          f"{len(flat['ports'])} ports, {len(flat['arcs']['model'])} arcs per pass")
    if flat["corner"] != options.corner:
        fail(f"the flat timing is of the {flat['corner']} corner, not {options.corner}")
    try:
        if abs(float(voltage) - CORNER_VOLTAGE[options.corner]) > 1e-6:
            fail(f"the model's nominal voltage is {voltage} V, the {options.corner} corner's "
                 f"{CORNER_VOLTAGE[options.corner]} V")
    except (TypeError, ValueError):
        fail(f"the model's nominal voltage {voltage} is no number")
    if flat["unclocked_ends"]:
        print(f"  {flat['unclocked_ends']} path ends from inputs without a register clock edge "
              f"(set_max_delay paths ending at a pin with no clock), which make no arc in the model either")
    if flat["through_paths"]:
        fail(f"{flat['through_paths']} paths from an input to an output, which the check does not compare")

    # (a) Ports
    for name, (direction, role) in sorted(flat["ports"].items()):
        if name not in directions:
            fail(f"port {name} is missing from the model")
            continue
        wanted = "input" if direction in ("power", "ground") else direction
        if directions[name] != wanted:
            fail(f"pin {name} is {directions[name]} in the model, {direction} in the database")
    for name in sorted(set(directions) - set(flat["ports"])):
        fail(f"pin {name} of the model is no port of the database")

    # (a) Arcs
    flat_arcs = flat["arcs"]["model"]
    compared = {"setup": [], "hold": [], "c2o_max": []}
    for key in sorted(set(arcs) | {key for key in flat_arcs if key[1] != "c2o_min"}):
        name, kind = key[0], key[1]
        if key not in arcs:
            fail(f"{name}: the flat timing has a {kind} arc {' '.join(key[2:])} of "
                 f"{flat_arcs[key]:.1f} ps, the model none")
            continue
        if key not in flat_arcs:
            fail(f"{name}: the model has a {kind} arc {' '.join(key[2:])} of {arcs[key]:.1f} ps, "
                 f"the flat timing none")
            continue
        difference = arcs[key] - flat_arcs[key]
        compared[kind].append((abs(difference), difference, key))
        tolerance = options.c2o_tolerance if kind == "c2o_max" else options.tolerance
        if abs(difference) > tolerance:
            fail(f"{name}: {kind} {' '.join(key[2:])} is {arcs[key]:.1f} ps in the model, "
                 f"{flat_arcs[key]:.1f} ps flat ({difference:+.1f} ps, tolerance {tolerance} ps)")
    for kind, rows in compared.items():
        if rows:
            largest = max(rows)
            mean = sum(row[1] for row in rows) / len(rows)
            print(f"  {kind}: {len(rows)} arcs compared, largest difference {largest[1]:+.2f} ps "
                  f"({largest[2][0]} {' '.join(largest[2][2:])}), mean {mean:+.2f} ps")
        else:
            fail(f"no {kind} arc to compare")
    for (name, kind, rf), value in sorted(insertion.items()):
        print(f"  clock insertion in the model: {name} {kind} {rf} {value:.1f} ps")

    # (b) Budgets
    margins = {}
    early = []
    judged = set()
    for key, value in sorted(arcs.items()):
        name, kind, clock, edge, rf = key
        direction, role = flat["ports"].get(name, ("", ""))
        if clock not in clocks:
            fail(f"{name}: arc to clock {clock}, which the configuration does not time in {MODE}")
            continue
        if edge != "rising":
            fail(f"{name}: a {kind} arc on the falling edge of {clock}, which the budgets do not cover")
            continue
        if name in resets:
            continue
        bounds = port_budget(name, direction, clock, budget_entries, clocks)
        if bounds is None:
            fail(f"{name}: a {kind} arc to {clock} and no budget")
            continue
        if clock not in flat["mean"]["model"]:
            fail(f"{name}: no mean arrival of {clock} in the flat timing")
            continue
        judged.add(name)
        period, (hold_uncertainty, setup_uncertainty) = clocks[clock]
        mean = flat["mean"]["model"][clock]
        outside_min, outside_max = bounds
        if kind == "setup":
            checks = [("input setup", period - setup_uncertainty - mean - outside_max - value)]
        elif kind == "hold":
            checks = [("input hold", mean + outside_min - value - hold_uncertainty)]
        else:
            checks = [("output setup", period + mean - setup_uncertainty - outside_max - value),
                      ("output hold", value - mean + outside_min - hold_uncertainty)]
            flat_early = flat_arcs.get((name, "c2o_min", clock, edge, rf))
            if flat_early is not None:
                early.append((value - flat_early, flat_early - mean + outside_min - hold_uncertainty, name, rf))
        for check, margin in checks:
            margins.setdefault(check, []).append((margin, name, rf, clock))
            if margin < 0:
                fail(f"{name}: {check} {rf} misses its budget by {-margin:.1f} ps "
                     f"(outside {outside_min:.0f} to {outside_max:.0f} ps from the mean {clock} arrival {mean:.1f} ps)")
    for check in ("input setup", "input hold", "output setup", "output hold"):
        rows = margins.get(check)
        if rows:
            worst = min(rows)
            print(f"  budget {check}: {len(rows)} arcs, least margin {worst[0]:.1f} ps ({worst[1]} {worst[2]}, {worst[3]})")
        else:
            fail(f"no {check} arc to judge against the budgets")
    if early:
        widest = max(early)
        least = min(early, key=lambda row: row[1])
        print(f"  the model has no early clock-to-output arc: the latest exceeds the flat earliest by up to "
              f"{widest[0]:.1f} ps ({widest[2]} {widest[3]}); the output hold margin with the flat earliest "
              f"is {least[1]:.1f} ps at least ({least[2]} {least[3]})")

    # Ports that no budget judged, each for its reason
    reasons = {}
    for name, (direction, role) in sorted(flat["ports"].items()):
        if name in judged:
            continue
        has_arc = any(key[0] == name for key in arcs)
        if role == "clock":
            reason = "clock"
        elif role.startswith("case_"):
            reason = f"held at {role[5:]} by case analysis in {MODE}"
        elif direction in ("power", "ground"):
            reason = "supply"
        elif name in resets:
            reason = "asynchronous reset ([[crossing]]), bounded by set_max_delay"
        elif (name in allowed or re.sub(r"\[\d+\]$", "", name) in allowed) and not has_arc:
            reason = "unread input or constant output ([[allow]])"
        else:
            fail(f"{name}: {direction} port with no arc to judge against a budget")
            continue
        reasons.setdefault(reason, []).append(name)
    for reason, names in sorted(reasons.items()):
        shown = ", ".join(names[:6]) + (", ..." if len(names) > 6 else "")
        print(f"  not judged against a budget, {reason}: {len(names)} ({shown})")

    # What the models leave out, from the flat timing's two passes
    derated_arcs = flat["arcs"]["derated"]
    for kind in ("setup", "hold", "c2o_max", "c2o_min"):
        shifts = [(derated_arcs[key] - value, key) for key, value in flat_arcs.items()
                  if key[1] == kind and key in derated_arcs]
        if shifts:
            low, high = min(shifts), max(shifts)
            print(f"  {kind}: derates and the rclk source latency move the flat arcs by {low[0]:+.1f} "
                  f"({low[1][0]}) to {high[0]:+.1f} ps ({high[1][0]})")

    if failures:
        print(f"CHECK models FAIL: {len(failures)} problems in {options.model} at {options.corner}")
        return 1
    print(f"CHECK models PASS: {options.model} at {options.corner}, tolerance {options.tolerance} ps "
          f"(setup, hold) and {options.c2o_tolerance} ps (clock to output)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
