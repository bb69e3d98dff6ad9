#!/usr/bin/env python3
"""One line per grid variant from the runs of `make ir-variant-NAME`: the
worst static drop of VDD and VSS from the estimate's summary
(build/ir/NAME/summary.txt) and where it is, and the routing resources of
M5, M6 and M7 that the global route found with the variant's grid
(build/ir/logs/NAME_route.log), as a change from the first variant named.
A missing file or a line that is not found stops it with exit status 1.

Usage: flow/ir_table.py --work build/ir --db DB present chosen ...
"""

import argparse
import os
import re
import sys

LAYERS = ("M5", "M6", "M7")


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as stream:
        return stream.read()


def drops(work, name):
    text = read(os.path.join(work, name, "summary.txt"))
    result = {}
    for rail in ("VDD", "VSS"):
        match = re.search(rf"^{rail}: worst node ([0-9.]+) mV \(([0-9.]+)%\), worst pin [0-9.]+ mV "
                          rf"\([0-9.]+%\) at (\S+), \S+ \(([0-9.]+), ([0-9.]+)\) um", text, re.M)
        if not match:
            raise Missing(f"{work}/{name}/summary.txt: no worst drop line for {rail}")
        mv, pct, inst, x, y = match.groups()
        inst = inst.replace("\\", "")
        short = re.sub(r"^(g_\w+\[\d+\]).*u_macro$", r"\1 SRAM", inst)
        result[rail] = (float(mv), float(pct), f"{short} ({float(x):.1f}, {float(y):.1f})")
    return result


def resources(work, name):
    text = read(os.path.join(work, "logs", f"{name}_route.log"))
    result = {}
    for layer in LAYERS:
        original = re.search(rf"^{layer}\s+(?:Vertical|Horizontal)\s+(\d+)\s+(\d+)\s+[0-9.]+%", text, re.M)
        usage = re.search(rf"^{layer}\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+\d+ /\s+\d+ /\s+(\d+)", text, re.M)
        if not original or not usage:
            raise Missing(f"{work}/logs/{name}_route.log: no resource or usage line for {layer}")
        result[layer] = (int(original.group(1)), float(usage.group(3)), int(usage.group(4)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/ir")
    parser.add_argument("--db", required=True)
    parser.add_argument("variants", nargs="+")
    arguments = parser.parse_args()
    try:
        rows = [(name, drops(arguments.work, name), resources(arguments.work, name))
                for name in arguments.variants]
    except Missing as error:
        print(f"ir_table: FAIL: {error}", file=sys.stderr)
        return 1
    reference = rows[0]
    print(f"IR estimates (flow/ir_estimate.tcl, not sign-off) of each grid variant of flow/pdn_grid.tcl,")
    print(f"rebuilt on a copy of {arguments.db}. Drop: worst node of the rail, mV and % of 0.7 V.")
    print(f"Tracks: routing resources of M5, M6 and M7 left by the grid in a global route of the same copy,")
    print(f"as a change from {reference[0]}; use: the global route's usage of the layer, %.")
    print()
    header = f"{'variant':<26} {'VDD mV':>7} {'%':>5}  {'where':<26} {'VSS mV':>7} {'%':>5}  {'where':<26}"
    header += "".join(f" {layer + ' tracks':>10} {'use':>5}" for layer in LAYERS)
    print(header)
    for name, drop, resource in rows:
        line = f"{name:<26}"
        for rail in ("VDD", "VSS"):
            mv, pct, where = drop[rail]
            line += f" {mv:7.1f} {pct:5.2f}  {where:<26}"
        for layer in LAYERS:
            original, use, overflow = resource[layer]
            change = 100.0 * (original - reference[2][layer][0]) / reference[2][layer][0]
            line += f" {change:+9.1f}% {use:5.1f}"
            if overflow:
                line += f" overflow {overflow}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
