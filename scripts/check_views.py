#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the netlist and the port budgets
# ============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef import outside  # noqa: E402

TOLERANCE = 1e-4
LISTED = 60


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_ports(path, top):
    """{port bit: direction} of the top module, buses expanded bit by bit."""
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    return ports


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO")
    body = macro.group(2)
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)", pin)
        use = re.search(r"USE\s+(\S+)", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes(pin),
        }
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {"name": macro.group(1), "size": (width, height), "pins": pins,
            "obstructions": shapes(obstruction.group(1)) if obstruction else []}


def shapes(text):
    """[(layer, kind, numbers)] of the RECT and POLYGON statements."""
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words.pop(0)
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            found.append((layer, words[0], [float(word) for word in words[1:] if word != "MASK"]))
    return found


def edges_of(polygon):
    return list(zip(polygon, polygon[1:] + polygon[:1]))


def on_edge(rectangle, polygon):
    x0, y0, x1, y1 = rectangle
    for (ax, ay), (bx, by) in edges_of(polygon):
        if ax == bx and (abs(x0 - ax) < TOLERANCE or abs(x1 - ax) < TOLERANCE) \
                and min(y1, max(ay, by)) - max(y0, min(ay, by)) > 0:
            return True
        if ay == by and (abs(y0 - ay) < TOLERANCE or abs(y1 - ay) < TOLERANCE) \
                and min(x1, max(ax, bx)) - max(x0, min(ax, bx)) > 0:
            return True
    return False


def tech_layers(path):
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(?:ROUTING|CUT|MASTERSLICE|IMPLANT)", open(path).read(), re.M)


def check_lef(lef, ports, layers, failures, notes):
    width, height = lef["size"]
    polygons = [numbers for _, kind, numbers in lef["obstructions"] if kind == "POLYGON"]
    if polygons:
        polygon = list(zip(polygons[0][0::2], polygons[0][1::2]))
    else:
        failures.append("LEF: no obstruction draws the outline")
        polygon = [(0, 0), (width, 0), (width, height), (0, height)]
    notes.append(f"LEF {lef['name']}: {width} x {height} um, outline of {len(polygon)} corners")

    # Signal pins
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports.keys() - signals.keys()):
        failures.append(f"LEF: netlist port {name} has no pin")
    for name in sorted(signals.keys() - ports.keys()):
        failures.append(f"LEF: pin {name} is no port of the netlist")
    for name in sorted(ports.keys() & signals.keys()):
        pin = signals[name]
        if pin["direction"] != ports[name]:
            failures.append(f"LEF: pin {name} is {pin['direction']}, the netlist port {ports[name]}")
        rectangles = [numbers for _, kind, numbers in pin["shapes"] if kind == "RECT"]
        if not rectangles:
            failures.append(f"LEF: pin {name} has no shape")
        elif not any(on_edge(rectangle, polygon) for rectangle in rectangles):
            failures.append(f"LEF: pin {name} lies on no edge of the outline")
    notes.append(f"LEF: {len(signals)} signal pins for {len(ports)} netlist ports")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            failures.append(f"LEF: no {use} pin {name}")
            continue
        counts = {layer: sum(1 for shape in pin["shapes"] if shape[0] == layer) for layer in ("M8", "M9")}
        for layer, count in counts.items():
            if not count:
                failures.append(f"LEF: supply pin {name} has no shape on {layer}")
        notes.append(f"LEF: {name} with {counts['M8']} M8 and {counts['M9']} M9 straps")

    # Notch on every layer
    keepouts = outside(polygon)
    for layer in layers:
        blocked = [numbers for where, kind, numbers in lef["obstructions"] if where == layer and kind == "RECT"]
        for x0, y0, x1, y1 in keepouts:
            if not any(a <= x0 + TOLERANCE and b <= y0 + TOLERANCE and c >= x1 - TOLERANCE and d >= y1 - TOLERANCE
                       for a, b, c, d in blocked):
                failures.append(f"LEF: notch {x0} {y0} {x1} {y1} is not blocked on {layer}")
    notes.append(f"LEF: {len(keepouts)} notch rectangle(s) checked on {len(layers)} layers")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def every(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.every(kind)


def read_liberty(path):
    raw = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", raw, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                args = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statements(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, []).append(args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1

    root = Group("file", [])
    statements(root)
    library = next(root.every("library"))
    library.references = {}
    for clock, pin, early, late in re.findall(r"^\s+(\S+)\s+(\S+/CLK)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$",
                                               raw.split("*/")[0], re.M):
        library.references[clock] = (float(early), float(late), pin)
    return library


def table_values(group):
    values = group.attributes.get("values", [])
    return [float(word) for row in values for item in row for word in item.split(",") if word.strip()]


def table_at(group, load):
    """A table's value at a load, by linear interpolation in index_1."""
    values = table_values(group)
    index = [float(word) for row in group.attributes.get("index_1", []) for item in row
             for word in item.split(",") if word.strip()]
    if len(values) <= 1 or len(index) != len(values):
        return max(values)
    if load <= index[0]:
        return values[0]
    for (x0, v0), (x1, v1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if load <= x1:
            return v0 + (v1 - v0) * (load - x0) / (x1 - x0)
    return values[-1]


def liberty_ports(library):
    cell = next(library.every("cell"))
    ports = {}
    for pin in cell.every("pin"):
        ports[pin.args[0]] = pin
    return cell, ports


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def rst_table(lines, start):
    """Rows of the first simple table at or after a line, as lists of cells."""
    borders = [number for number in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[number].rstrip())]
    first, second, third = borders[:3]
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[first])]

    def cells(line):
        spans = [(begin, columns[index + 1][0] if index + 1 < len(columns) else None)
                 for index, (begin, _) in enumerate(columns)]
        return [line[begin:end].strip() for begin, end in spans]

    rows = []
    for line in lines[second + 1:third]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] and rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
        else:
            rows.append(row)
    return cells(lines[first + 1]), rows


def section(lines, title):
    for number, line in enumerate(lines[:-1]):
        if re.fullmatch(rf"[\d.]+\s+{re.escape(title)}", line.strip()) and re.fullmatch(r"[=\-~^]+", lines[number + 1].strip()):
            return number + 2
    raise ValueError(f"the specification has no section {title}")


def picoseconds(cell):
    return float(cell.replace(",", "").split()[0])


def read_budgets(path, mode):
    lines = open(path).read().splitlines()
    header, rows = rst_table(lines, section(lines, "Timing constraints"))
    periods = {}
    for row in rows:
        if row[0] == mode:
            periods = {clock: picoseconds(cell) for clock, cell in zip(header[1:], row[1:]) if cell.endswith("ps")}
    header, rows = rst_table(lines, section(lines, "Port budgets"))
    column = next(index for index, cell in enumerate(header) if cell.split()[0] == mode)
    budgets = []
    for row in rows:
        cell = row[column]
        bound = re.search(r"bound of ([\d,]+)", cell)
        # A port held at a constant in the mode has no budget and no arc.
        held = re.fullmatch(r"held at [01]", cell) is not None
        budgets.append({
            "ports": row[0],
            "patterns": [pattern.strip() for pattern in row[0].split(",")],
            "clock": row[1],
            "held": held,
            "budget": None if held else picoseconds(cell.split(",")[0]) if bound else picoseconds(cell),
            "bound": picoseconds(bound.group(1)) if bound else None,
        })
    return periods, budgets


def matches(pattern, port):
    base, _, bit = port.partition("[")
    bit = bit.rstrip("]")
    ranged = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", pattern)
    if ranged:
        low, high = sorted((int(ranged.group(2)), int(ranged.group(3))))
        return base == ranged.group(1) and bit.isdigit() and low <= int(bit) <= high
    if "[" in pattern:
        return port == pattern
    return fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(port, pattern)


def budget_of(port, budgets):
    found = [budget for budget in budgets if any(matches(pattern, port) for pattern in budget["patterns"])]
    return found


def read_boundary(path):
    """Output loads by port and clock uncertainty by clock, from the mode's SDC."""
    loads, uncertainty = {}, {}
    if path:
        text = open(path).read()
        for load, names in re.findall(r"set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[get_ports\s+\{([^}]*)\}\]", text):
            loads.update({name: float(load) for name in names.split()})
        for side, value, clock in re.findall(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(\S+)", text):
            uncertainty[side, clock] = float(value)
    return loads, uncertainty


def check_liberty(path, ports, periods, budgets, boundary, failures, notes):
    library = read_liberty(path)
    name = os.path.basename(path)
    loads, uncertainty = boundary
    cell, pins = liberty_ports(library)
    for port in sorted(ports.keys() - pins.keys()):
        failures.append(f"{name}: netlist port {port} has no pin")
    for port in sorted(pins.keys() - ports.keys()):
        failures.append(f"{name}: pin {port} is no port of the netlist")
    for port in sorted(ports.keys() & pins.keys()):
        if pins[port].attributes.get("direction") != ports[port]:
            failures.append(f"{name}: pin {port} is {pins[port].attributes.get('direction')}, "
                            f"the netlist port {ports[port]}")
    for clock in periods:
        if clock not in library.references:
            failures.append(f"{name}: the header gives no reference arrival of {clock}")
    notes.append(f"{name}: {len(pins)} pins, {len(list(cell.every('pg_pin')))} supply pins, "
                 f"reference arrival " + ", ".join(f"{clock} {early:.1f} to {late:.1f} ps"
                                                   for clock, (early, late, _) in sorted(library.references.items())))

    # Arcs against budgets
    counts, worst, unarced = {}, {}, []
    for port in sorted(pins.keys() & ports.keys()):
        pin = pins[port]
        if pin.attributes.get("clock") == "true":
            continue
        arcs = list(pin.every("timing"))
        found = budget_of(port, budgets)
        if len(found) == 1 and found[0]["held"]:
            if arcs:
                failures.append(f"{name}: {port} is held in this mode, but has {len(arcs)} arcs")
            continue
        if not arcs:
            if found:
                unarced.append(port)
            continue
        if len(found) != 1:
            failures.append(f"{name}: {port} matches {len(found)} rows of the port budgets")
            continue
        budget = found[0]
        for arc in arcs:
            kind = arc.attributes.get("timing_type", "combinational")
            clock = arc.attributes.get("related_pin", "")
            counts[kind] = counts.get(kind, 0) + 1
            if clock not in library.references or clock not in periods:
                failures.append(f"{name}: {port} has a {kind} arc against {clock or 'no clock'}")
                continue
            if budget["bound"] is None and clock != budget["clock"]:
                failures.append(f"{name}: {port} has a {kind} arc against {clock}, its budget is on {budget['clock']}")
                continue
            early, late, _ = library.references[clock]
            limit = (budget["bound"] if budget["bound"] is not None else periods[clock]) - budget["budget"]
            # The arcs count from the clock port, the budgets from the
            # reference register: late for setup and outputs, early for hold.
            setup = uncertainty.get(("setup", clock), 0.0)
            hold = uncertainty.get(("hold", clock), 0.0)
            if kind == "setup_rising":
                value = max(max(table_values(group)) for group in arc.groups)
                margin, label = limit - (value + late + setup), "input setup"
            elif kind == "hold_rising":
                value = max(max(table_values(group)) for group in arc.groups)
                margin, label = early - (value + hold), "input hold"
            elif kind == "rising_edge":
                load = loads.get(port, 0.0)
                value = max(table_at(group, load) for group in arc.groups if group.kind in ("cell_rise", "cell_fall"))
                margin, label = limit - (value - late + setup), "output delay"
            else:
                failures.append(f"{name}: {port} has a {kind} arc, which the budgets do not cover")
                continue
            key = (budget["ports"], clock, label)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, port, value, limit)
            if margin < -TOLERANCE:
                failures.append(f"{name}: {label} of {port} against {clock} is {-margin:.1f} ps over its budget "
                                f"(arc {value:.1f} ps, limit {limit:.0f} ps)")
    notes.append(f"{name}: arcs " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    if unarced:
        notes.append(f"{name}: {len(unarced)} budgeted ports have no arc: {compress(unarced)}")
    notes.append(f"{name}: worst margin by interface (ps, negative is over budget)")
    for (ports_cell, clock, label), (margin, port, value, limit) in sorted(worst.items()):
        notes.append(f"    {ports_cell[:40]:40} {clock:8} {label:13} {margin:8.1f}  {port} (arc {value:.1f}, limit {limit:.0f})")


def compress(names):
    """Bus bits listed as ranges: cfg_wdata[2:31]."""
    groups = {}
    for name in names:
        base, _, bit = name.partition("[")
        groups.setdefault(base, []).append(int(bit.rstrip("]")) if bit else None)
    words = []
    for base, bits in groups.items():
        if None in bits:
            words.append(base)
        else:
            words.append(f"{base}[{min(bits)}:{max(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
    return ", ".join(words)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(args):
    failures, notes = [], []
    lef = read_lef(args.lef)
    ports = netlist_ports(args.netlist, lef["name"])
    layers = tech_layers(args.tech_lef) if args.tech_lef else sorted({layer for layer, _, _ in lef["obstructions"]})
    check_lef(lef, ports, layers, failures, notes)
    periods, budgets = read_budgets(args.spec, args.mode)
    notes.append(f"budgets: {len(budgets)} rows, periods " + ", ".join(f"{clock} {period:.0f} ps" for clock, period in periods.items()))
    boundary = read_boundary(args.sdc)
    for path in args.liberty:
        check_liberty(path, ports, periods, budgets, boundary, failures, notes)
    return failures, notes


def selftest(args):
    """Each fault put into a copy of the views must be caught."""
    clean, _ = check(args)
    folder = tempfile.mkdtemp(prefix="check_views.")
    try:
        lef_text = open(args.lef).read()
        liberty_text = open(args.liberty[0]).read()
        pin = re.search(r"^  PIN (\S+)\n.*?USE SIGNAL.*?^  END \1\n", lef_text, re.M | re.S)
        supply = re.search(r"(^  PIN VDD\n.*?)(^      LAYER M9 ;\n(?:^        RECT[^\n]*\n)+)", lef_text, re.M | re.S)
        setup = re.search(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)', liberty_text)
        output = re.search(r'(timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)', liberty_text)
        slow_table = ",".join("20000.0" for _ in output.group(2).split(","))
        notch = re.compile(r"^    LAYER V4 ;\n     RECT [^\n]*\n", re.M).search(lef_text, lef_text.index("# notch"))
        held = [budget for budget in read_budgets(args.spec, args.mode)[1] if budget["held"]]
        held_pin = re.search(rf'^    pin\("{re.escape(held[0]["patterns"][0])}"\) {{\n.*?capacitance : [\d.]+;\n', liberty_text, re.M | re.S) if held else None
        faults = [
            ("LEF without pin " + pin.group(1), "lef", lef_text[:pin.start()] + lef_text[pin.end():],
             f"netlist port {pin.group(1)} has no pin"),
            ("LEF without the M9 straps of VDD", "lef", lef_text[:supply.start(2)] + lef_text[supply.end(2):],
             "VDD has no shape on M9"),
            ("LEF with the notch open on V4", "lef", lef_text[:notch.start()] + lef_text[notch.end():],
             "is not blocked on V4"),
            # Beyond the longest period, so over any budget
            ("Liberty with a setup arc of 20,000 ps", "liberty",
             liberty_text[:setup.start(2)] + "20000.0" + liberty_text[setup.end(2):], "input setup of"),
            ("Liberty with a clock-to-output of 20,000 ps", "liberty",
             liberty_text[:output.start(2)] + slow_table + liberty_text[output.end(2):], "output delay of"),
        ]
        if held_pin:
            arc = '      timing() {\n        related_pin : "clk";\n        timing_type : setup_rising;\n' \
                  '        rise_constraint(scalar) {\n          values("10.0");\n        }\n      }\n'
            faults.append((f"Liberty with an arc on the held port {held[0]['ports']}", "liberty",
                           liberty_text[:held_pin.end()] + arc + liberty_text[held_pin.end():], "is held in this mode"))
        missed = 0
        for label, kind, text, expected in faults:
            source = args.lef if kind == "lef" else args.liberty[0]
            path = os.path.join(folder, os.path.basename(source))
            open(path, "w").write(text)
            faulty = argparse.Namespace(**vars(args))
            if kind == "lef":
                faulty.lef = path
            else:
                faulty.liberty = [path] + args.liberty[1:]
            failures, _ = check(faulty)
            caught = [failure for failure in failures if failure not in clean and expected in failure]
            print(f"selftest: {label}: {'caught, ' + caught[0] if caught else 'MISSED'}")
            missed += not caught
            os.remove(path)
    finally:
        shutil.rmtree(folder)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spec", required=True, help="the specification, for the periods and port budgets")
    parser.add_argument("--sdc", help="the mode's SDC, for the output loads and the clock uncertainty")
    parser.add_argument("--tech-lef", help="technology LEF, for the layers that must block the notch")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--selftest", action="store_true", help="put faults into copies of the views, expect each caught")
    args = parser.parse_args()

    if args.selftest:
        missed = selftest(args)
        print(f"check_views.py selftest: {'FAIL, ' + str(missed) + ' fault(s) missed' if missed else 'PASS'}")
        return 1 if missed else 0

    failures, notes = check(args)
    for note in notes:
        print(note)
    for failure in failures[:LISTED]:
        print("FAIL " + failure)
    if len(failures) > LISTED:
        print(f"FAIL ... and {len(failures) - LISTED} more")
    print(f"check_views.py: {'FAIL, ' + str(len(failures)) + ' item(s)' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
