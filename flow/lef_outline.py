"""Cut the obstructions of a block abstract to the L outline.

write_abstract_lef covers the whole bounding box on every layer that the
block occupies. The block's outline is an L: the northeast quarter
(x > S/2 and y > S/2) belongs to the parent. Each obstruction rectangle is
cut to the west leg and to the southeast quarter, and an OVERLAP shape
gives the L. A pin shape in the northeast quarter stops the script.

Usage: python3 flow/lef_outline.py RECTANGLE_LEF L_LEF
"""

import sys


def read_units(lines):
    for line in lines:
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            return int(words[2])
    sys.exit("lef_outline: no DATABASE MICRONS in the abstract")


def read_side(lines, dbu):
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width = round(float(words[1]) * dbu)
            height = round(float(words[3]) * dbu)
            if width != height:
                sys.exit(f"lef_outline: the abstract is {words[1]} by {words[3]}, not square")
            if width % 2:
                sys.exit("lef_outline: the middle of the side is off the database grid")
            return width
    sys.exit("lef_outline: no SIZE in the abstract")


def microns(value, dbu):
    digits = len(str(dbu)) - 1
    return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".")


def in_notch(box, half, side):
    x0, y0, x1, y1 = box
    return x1 > half and y1 > half and x0 < side and y0 < side


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rectangle_file, l_file = sys.argv[1:]
    with open(rectangle_file) as stream:
        lines = stream.read().split("\n")
    dbu = read_units(lines)
    side = read_side(lines, dbu)
    half = side // 2
    # West leg, then the southeast quarter
    legs = [(0, 0, half, side), (half, 0, side, half)]

    output = []
    section = ""
    pin = ""
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
            pin = words[1]
        elif words[:1] == ["OBS"]:
            section = "obstruction"
        elif words == ["END"] and section == "obstruction":
            # The L, for tools that place blocks by their outline
            output.append("    LAYER OVERLAP ;")
            corners = [0, 0, side, 0, side, half, half, half, half, side, 0, side]
            output.append("     POLYGON  " + " ".join(microns(value, dbu) for value in corners) + " ;")
            section = ""
        elif words[:1] == ["END"] and section == "pin" and words[1:] == [pin]:
            section = ""

        if words[:1] not in (["RECT"], ["POLYGON"], ["PATH"]) or section == "":
            output.append(line)
            continue
        if words[0] != "RECT" or len(words) != 6:
            sys.exit(f"lef_outline: unexpected shape: {line.strip()}")
        box = tuple(round(float(value) * dbu) for value in words[1:5])
        if section == "pin":
            if in_notch(box, half, side):
                sys.exit(f"lef_outline: pin {pin} has a shape in the notch: {line.strip()}")
            output.append(line)
            continue
        indent = line[: len(line) - len(line.lstrip())]
        for leg in legs:
            x0 = max(box[0], leg[0])
            y0 = max(box[1], leg[1])
            x1 = min(box[2], leg[2])
            y1 = min(box[3], leg[3])
            if x0 < x1 and y0 < y1:
                output.append(f"{indent}RECT  " + " ".join(microns(value, dbu) for value in (x0, y0, x1, y1)) + " ;")

    with open(l_file, "w") as stream:
        stream.write("\n".join(output))


if __name__ == "__main__":
    main()
