"""Deliberate test fault: a copy of a Liberty timing model with one arc's
value shifted, by default the setup arc of be_req_valid for a rising
input, 20 ps later. checks/model_vs_flat.py must fail on the copy and name
that arc. The model itself is left alone unless --out names it.

Usage: python3 checks/faults/shift_liberty_arc.py --model LIB --out LIB
         [--pin be_req_valid] [--type setup_rising] [--table rise_constraint]
         [--shift 20]
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="be_req_valid")
    parser.add_argument("--type", default="setup_rising")
    parser.add_argument("--table", default="rise_constraint")
    parser.add_argument("--shift", type=float, default=20.0)
    options = parser.parse_args()

    with open(options.model) as stream:
        lines = stream.read().split("\n")

    # The pin's group, then its timing group of the type, then the table's
    # values line
    state = "pin"
    for number, line in enumerate(lines):
        words = line.strip()
        if state == "pin" and words == f'pin("{options.pin}") {{':
            state = "type"
        elif state == "type" and words.startswith("pin("):
            break
        elif state == "type" and words == f"timing_type : {options.type};":
            state = "table"
        elif state == "table" and words.startswith(f"{options.table}("):
            state = "values"
        elif state == "values":
            match = re.fullmatch(r'(\s*values\(")([-0-9.]+)("\);)', line)
            if not match:
                sys.exit(f"shift_liberty_arc: the {options.table} table of {options.pin} is no scalar: {words}")
            old = float(match.group(2))
            new = old + options.shift
            lines[number] = f"{match.group(1)}{new:.5f}{match.group(3)}"
            break
    else:
        state = "end"
    if state != "values":
        sys.exit(f"shift_liberty_arc: no {options.type} {options.table} of pin {options.pin} in {options.model}")

    with open(options.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"planted fault: {options.pin} {options.type} {options.table} {old:.3f} -> {new:.3f} ps "
          f"in {options.out}")


if __name__ == "__main__":
    main()
