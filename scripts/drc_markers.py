#!/usr/bin/env python3
# =============================================================================
# drc_markers.py : detailed-router markers by rule, layer and place
# =============================================================================

"""Sort the markers of a detailed-router DRC report (the -output_drc file)
by rule and layer, by what they touch, and by the 10 um tiles that hold the
most of them. Prints reStructuredText tables for a run record."""

import argparse
import collections
import re
import sys

TILE_UM = 10.0
SUPPLIES = {"VDD", "VSS"}

MARKER = re.compile(r"violation type: (\S+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    markers = []
    rule = None
    sources = ""
    with open(path) as report:
        for line in report:
            line = line.strip()
            found = MARKER.match(line)
            if found:
                rule = found.group(1)
                sources = ""
                continue
            if line.startswith("srcs:"):
                sources = line[5:].split()
                continue
            found = BOX.match(line)
            if found:
                if rule is None:
                    raise ValueError(f"{path}: box without a violation type: {line}")
                x0, y0, x1, y1 = (float(v) for v in found.groups()[:4])
                markers.append((rule, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2, sources))
                rule = None
                continue
            if line:
                raise ValueError(f"{path}: line not understood: {line}")
    if rule is not None:
        raise ValueError(f"{path}: last violation has no box")
    return markers


def kind(sources):
    nets = {s[4:] for s in sources if s.startswith("net:")}
    if nets & SUPPLIES:
        return "supply"
    if any(s.startswith("inst:") or s.startswith("iterm:") for s in sources):
        return "pin or cell"
    if any(s.startswith("obs:") or s.startswith("blockage") for s in sources):
        return "obstruction"
    return "signal"


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--tiles", type=int, default=12)
    args = parser.parse_args()

    markers = read_markers(args.report)
    if not markers:
        print(f"{args.report}: no markers")
        return 0

    layers = sorted({m[1] for m in markers}, key=lambda n: (n[0], int(n[1:]) if n[1:].isdigit() else 0))
    by_rule = collections.Counter((m[0], m[1]) for m in markers)
    rules = sorted({m[0] for m in markers}, key=lambda r: -sum(by_rule[(r, l)] for l in layers))
    rows = [[r] + [by_rule[(r, l)] or "" for l in layers] + [sum(by_rule[(r, l)] for l in layers)]
            for r in rules]
    print(f"{len(markers)} markers in {args.report}\n")
    print(table(["Rule"] + layers + ["Total"], rows))

    by_kind = collections.Counter((m[0], kind(m[4])) for m in markers)
    kinds = ["signal", "supply", "pin or cell", "obstruction"]
    rows = [[r] + [by_kind[(r, k)] for k in kinds] for r in rules]
    print()
    print(table(["Rule"] + kinds, rows))

    tiles = collections.Counter((int(m[2] // TILE_UM), int(m[3] // TILE_UM)) for m in markers)
    rows = []
    for (tx, ty), count in tiles.most_common(args.tiles):
        inside = [m for m in markers if int(m[2] // TILE_UM) == tx and int(m[3] // TILE_UM) == ty]
        top = collections.Counter(f"{m[0]} {m[1]}" for m in inside).most_common(2)
        rows.append([f"{tx * TILE_UM:.0f}-{(tx + 1) * TILE_UM:.0f}", f"{ty * TILE_UM:.0f}-{(ty + 1) * TILE_UM:.0f}",
                     count, ", ".join(f"{name} {n}" for name, n in top)])
    print()
    print(table(["x (um)", "y (um)", "Markers", "Most common"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
