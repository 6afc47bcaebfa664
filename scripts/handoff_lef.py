#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py : L outline and notch blockage of the abstract
# ============================================================================

import argparse
import re
import sys

BANNER = """\
# ============================================================================
# {name} : abstract of {macro}, from make handoff
# ============================================================================
# Written by scripts/handoff_layout.tcl (write_abstract_lef) and
# scripts/handoff_lef.py from the routed database.
"""


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def points(values):
    pairs = [(float(x), float(y)) for x, y in zip(values[0::2], values[1::2])]
    if pairs[0] == pairs[-1]:
        pairs.pop()
    return pairs


def outside(polygon):
    """Rectangles of the bounding box that lie outside a rectilinear polygon."""
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    edges = [(a, b) for a, b in zip(polygon, polygon[1:] + polygon[:1]) if a[0] == b[0]]
    rectangles = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        inside = list(zip(crossings[0::2], crossings[1::2]))
        left = xs[0]
        for start, end in inside + [(xs[-1], xs[-1])]:
            if start > left:
                rectangles.append((left, bottom, start, top))
            left = end
    # Merge slabs of equal width stacked on each other
    merged = []
    for rectangle in rectangles:
        for index, other in enumerate(merged):
            if other[0] == rectangle[0] and other[2] == rectangle[2] and other[3] == rectangle[1]:
                merged[index] = (other[0], other[1], other[2], rectangle[3])
                break
        else:
            merged.append(rectangle)
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("output")
    parser.add_argument("--outline", nargs="+", required=True, help="die polygon, x y pairs in um")
    parser.add_argument("--layers", nargs="+", required=True, help="every layer of the technology")
    args = parser.parse_args()

    text = open(args.abstract).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
    polygon = points(args.outline)
    if min(x for x, _ in polygon) != 0 or min(y for _, y in polygon) != 0 \
            or max(x for x, _ in polygon) != width or max(y for _, y in polygon) != height:
        sys.exit(f"handoff_lef.py: the outline does not span the abstract's SIZE {width} BY {height}")
    keepouts = outside(polygon)

    # Obstructions
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        sys.exit("handoff_lef.py: the abstract has no OBS section")

    # A rectangle over the whole box becomes the L, so that the outline reads
    # from the abstract; the notch is then blocked on its own.
    box = f"RECT 0 0 {number(width)} {number(height)} ;"
    l_shape = "POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in polygon) + " ;"
    block = []
    for line in match.group(1).splitlines():
        if re.sub(r"\s+", " ", line.strip()) == box:
            line = line.replace(line.strip(), l_shape)
        block.append(line)

    notch = []
    for layer in args.layers:
        notch.append(f"    LAYER {layer} ;")
        notch.extend(f"     RECT {' '.join(number(value) for value in keepout)} ;" for keepout in keepouts)

    obstructions = "  OBS\n    # block\n" + "\n".join(block) + "\n    # notch\n" + "\n".join(notch) + "\n  END\n"
    text = text[:match.start()] + obstructions + text[match.end():]

    name = args.output.rsplit("/", 1)[-1]
    with open(args.output, "w") as output:
        output.write(BANNER.format(name=name, macro=macro) + text)
    print(f"handoff_lef.py: {name}, outline of {len(polygon)} corners, "
          f"{len(keepouts)} keep-out rectangle(s) on {len(args.layers)} layers")


if __name__ == "__main__":
    main()
