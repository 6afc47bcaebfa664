#!/usr/bin/env python3
# =============================================================================
# stage_slack_rst.py : engine stage slack log as an RST table
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

# Rows in pipeline order, as scripts/xform_stage_slack.tcl prints them. All
# but the last must be there.
ROWS = ["intake"] + [f"s{stage}" for stage in range(13)] + ["write", "read", "column", "output"]
REQUIRED = ROWS[:-1]

HEADER = re.compile(r"stage\s+endpoints\s+slack \(ps\)\s+worst endpoint")
ROW = re.compile(r"(\w+)\s+(\d+)\s+(-?\d+\.\d)\s+(\S+)")
CONTROL = re.compile(r"(\d+) control registers of the engine, left out")
TIED = re.compile(r"(\d+) stage registers with a tied D pin, left out")
SPREAD = re.compile(r"spread (\d+\.\d) ps, target (\d+\.\d) ps")
PARASITICS = re.compile(r"parasitics: (\S+)")
MISSED = re.compile(r"Error: .*stage slack spread \d+\.\d ps exceeds \d+\.\d ps")


class LogError(Exception):
    pass


def parse(lines):
    parasitics = [m.group(1) for m in map(PARASITICS.fullmatch, lines) if m]
    if len(parasitics) != 1:
        raise LogError(f"{len(parasitics)} parasitics lines, expected one")
    if parasitics[0] != "extracted":
        raise LogError(f"timed on {parasitics[0]} parasitics, not extracted ones")

    headers = [number for number, line in enumerate(lines) if HEADER.fullmatch(line)]
    if len(headers) != 1:
        raise LogError(f"{len(headers)} table headers, expected one")

    # Table rows, then the tied count and the spread, with nothing between
    rows = []
    number = headers[0] + 1
    while number < len(lines) and ROW.fullmatch(lines[number]):
        stage, endpoints, slack, endpoint = ROW.fullmatch(lines[number]).groups()
        rows.append((stage, int(endpoints), float(slack), endpoint))
        number += 1

    control = CONTROL.fullmatch(lines[number]) if number < len(lines) else None
    if not control:
        raise LogError(f"line {number + 1}: not a stage row or the control count: {lines[number:number + 1]}")
    tied = TIED.fullmatch(lines[number + 1]) if number + 1 < len(lines) else None
    if not tied:
        raise LogError(f"line {number + 2}: not the tied count: {lines[number + 1:number + 2]}")
    spread = SPREAD.fullmatch(lines[number + 2]) if number + 2 < len(lines) else None
    if not spread:
        raise LogError(f"line {number + 3}: not the spread line: {lines[number + 2:number + 3]}")

    # Errors other than the missed spread mean the table is not the whole story
    for index, line in enumerate(lines):
        if line.startswith("Error") and not MISSED.fullmatch(line):
            raise LogError(f"line {index + 1}: {line}")

    stages = [row[0] for row in rows]
    if stages != [stage for stage in ROWS if stage in stages] or not set(REQUIRED) <= set(stages):
        raise LogError(f"stages {stages}, expected {', '.join(REQUIRED)} in order, then perhaps output")

    slacks = [row[2] for row in rows]
    spread_ps = float(spread.group(1))
    if abs(max(slacks) - min(slacks) - spread_ps) > 0.15:
        raise LogError(f"spread {spread_ps} ps does not match the rows ({max(slacks) - min(slacks):.1f} ps)")

    return rows, int(control.group(1)), int(tied.group(1)), spread_ps, float(spread.group(2))


def table(rows):
    cells = [("Stage", "Endpoints", "Worst setup slack (ps)", "Worst endpoint")]
    for stage, endpoints, slack, endpoint in rows:
        cells.append((stage, f"{endpoints:,}", f"{slack:+.1f}", f"``{endpoint}``"))
    widths = [max(len(row[column]) for row in cells) for column in range(4)]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0]), row[1].rjust(widths[1]),
                row[2].rjust(widths[2]), row[3].ljust(widths[3])]
        return " ".join(text).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as database:
        for block in iter(lambda: database.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the engine's stage slack table as RST.")
    parser.add_argument("log", help="log of scripts/xform_stage_slack.tcl")
    parser.add_argument("database", help="routed database that the log was made on")
    parser.add_argument("out", help="RST fragment to write")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = [line.rstrip() for line in log]
        rows, control, tied, spread, target = parse(lines)
        sha = digest(args.database)
    except (OSError, LogError) as error:
        sys.exit(f"stage_slack_rst.py: {args.log}: {error}")

    rule = ".. " + "=" * 75
    text = [
        rule,
        f".. {os.path.basename(args.out)} : transform engine stage slack, generated",
        rule,
        "",
        ".. Generated by scripts/stage_slack_rst.py from the log of",
        "   scripts/xform_stage_slack.tcl on the routed database",
        f"   {args.database} (SHA-256 {sha})",
        "   with extracted parasitics. The run is named where this table is included.",
        "",
    ]
    text += table(rows)
    text += [
        "",
        f"The spread of the stages' worst slacks is {spread:.1f} ps against a target",
        f"of {target:.1f} ps. {tied:,} stage registers with a tied D pin have no setup",
        f"check and are left out, as are the engine's {control:,} control registers.",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
