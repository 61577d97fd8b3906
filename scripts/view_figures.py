#!/usr/bin/env python3
"""Figures of the top's Liberty views for the integration notes' timing table.

Usage: view_figures.py SLOW.lib TYPICAL.lib FAST.lib
"""

import math
import re
import sys

SLEW = 20.0
LOAD = 10.0
CORNERS = ["Slow", "Typical", "Fast"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def sub(self, kind):
        return [g for g in self.groups if g.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def parse_args(tokens, pos):
    # Read "( a, b, ... )" from pos, which holds "("
    args, current = [], []
    pos += 1
    while tokens[pos] != ")":
        if tokens[pos] == ",":
            args.append(" ".join(current))
            current = []
        else:
            current.append(unquote(tokens[pos]))
        pos += 1
    if current or args:
        args.append(" ".join(current))
    return args, pos + 1


def parse_body(tokens, pos, group):
    # Fill group from statements up to its closing brace
    while True:
        if pos >= len(tokens):
            raise LibError(f"unclosed group {group.kind}({', '.join(group.args)})")
        name = tokens[pos]
        if name == "}":
            return pos + 1
        nxt = tokens[pos + 1] if pos + 1 < len(tokens) else None
        if nxt == ":":
            if tokens[pos + 3] != ";":
                raise LibError(f"no ';' after attribute {name} in {group.kind}({', '.join(group.args)})")
            group.attrs[name] = unquote(tokens[pos + 2])
            pos += 4
        elif nxt == "(":
            args, pos = parse_args(tokens, pos + 1)
            if pos < len(tokens) and tokens[pos] == "{":
                child = Group(name, args)
                pos = parse_body(tokens, pos + 1, child)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(args)
                if pos < len(tokens) and tokens[pos] == ";":
                    pos += 1
        else:
            raise LibError(f"unexpected token {name!r} in {group.kind}({', '.join(group.args)})")


def read_library(path):
    try:
        with open(path, encoding="utf-8") as handle:
            tokens = tokenize(handle.read())
    except OSError as error:
        raise LibError(f"cannot read {path}: {error.strerror}")
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise LibError(f"{path}: no library group")
    args, pos = parse_args(tokens, 1)
    if tokens[pos] != "{":
        raise LibError(f"{path}: no library group")
    library = Group("library", args)
    try:
        parse_body(tokens, pos + 1, library)
    except IndexError:
        raise LibError(f"{path}: truncated statement")
    except LibError as error:
        raise LibError(f"{path}: {error}")
    return library


def numbers(text, what):
    try:
        found = [float(v) for v in text.replace(",", " ").split()]
    except ValueError:
        found = [math.nan]
    if not all(map(math.isfinite, found)):
        raise LibError(f"non-numeric {what}: {text[:60]!r}")
    return found


def check_units(library, path):
    # Require times in ps and loads in fF
    if library.attrs.get("time_unit") != "1ps":
        raise LibError(f"{path}: time_unit is {library.attrs.get('time_unit')!r}, not 1ps")
    if [a.strip() for a in library.complex.get("capacitive_load_unit", [[]])[0]] != ["1", "fF"]:
        raise LibError(f"{path}: capacitive_load_unit is not (1,fF)")


def templates(library):
    found = {}
    for group in library.sub("lu_table_template"):
        variables = []
        for n in (1, 2, 3):
            if f"variable_{n}" in group.attrs:
                variables.append(group.attrs[f"variable_{n}"])
        indexes = [numbers(group.complex[f"index_{n}"][0][0], "index") if f"index_{n}" in group.complex else None
                   for n in range(1, len(variables) + 1)]
        found[group.args[0]] = (variables, indexes)
    return found


def point(variable):
    if variable.endswith("_transition"):
        return SLEW
    if variable == "total_output_net_capacitance":
        return LOAD
    raise LibError(f"table variable {variable} has no set point")


def interpolate(xs, ys, x):
    # Interpolate linearly, extrapolating from the end segments
    if len(xs) == 1:
        return ys[0]
    i = 0
    while i < len(xs) - 2 and x > xs[i + 1]:
        i += 1
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def axes(table, tables, label):
    # Take a table's variables and indexes, its own indexes first
    name = table.args[0] if table.args else ""
    if name not in tables:
        raise LibError(f"{label}: unknown template")
    variables, indexes = tables[name]
    indexes = [numbers(table.complex[f"index_{n}"][0][0], label) if f"index_{n}" in table.complex else index
               for n, index in enumerate(indexes, 1)]
    if None in indexes or not 1 <= len(variables) <= 2:
        raise LibError(f"{label}: template without indexes or with {len(variables)} variables")
    return variables, indexes


def evaluate(table, tables, where):
    # Look the table up at the set slew and load
    label = f"{where}: {table.kind}({table.args[0] if table.args else ''})"
    rows = [numbers(row, label) for row in table.complex.get("values", [[]])[0]]
    if table.args == ["scalar"]:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise LibError(f"{label}: scalar table with {sum(map(len, rows))} values")
        return rows[0][0]
    variables, indexes = axes(table, tables, label)
    if len(variables) == 1:
        if len(rows) != 1 or len(rows[0]) != len(indexes[0]):
            raise LibError(f"{label}: {sum(map(len, rows))} values for {len(indexes[0])} indexes")
        return interpolate(indexes[0], rows[0], point(variables[0]))
    if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
        raise LibError(f"{label}: values do not match a {len(indexes[0])}x{len(indexes[1])} table")
    across = [interpolate(indexes[1], row, point(variables[1])) for row in rows]
    return interpolate(indexes[0], across, point(variables[0]))


def collect_pins(group, pins, inherited):
    # Gather pin groups, a bus's own arcs passing to its bits
    for child in group.groups:
        if child.kind == "bus":
            own = child.sub("timing")
            collect_pins(child, pins, (child.attrs.get("direction"), own))
            if own and not child.sub("pin"):
                pins[child.args[0]] = (child.attrs.get("direction"), own)
        elif child.kind == "pin":
            direction = child.attrs.get("direction", inherited[0])
            for name in child.args:
                pins[name.strip()] = (direction, child.sub("timing") + inherited[1])


def load(path):
    library = read_library(path)
    check_units(library, path)
    cells = library.sub("cell")
    if len(cells) != 1:
        raise LibError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    collect_pins(cells[0], pins, (None, []))
    return {"path": path, "tables": templates(library), "pins": pins, "untimed": set()}


def arc_values(view, pin, related, kind, tables, late_only=False):
    # Evaluate one arc kind on a pin at the set point
    if pin not in view["pins"]:
        raise LibError(f"{view['path']}: no pin {pin}")
    values = []
    for timing in view["pins"][pin][1]:
        if timing.attrs.get("timing_type") != kind:
            continue
        if related is not None and timing.attrs.get("related_pin", "").split() != [related]:
            continue
        if late_only and "sdf_cond" in timing.attrs:
            continue
        for name in tables:
            found = timing.sub(name)
            if len(found) != 1:
                raise LibError(f"{view['path']}: {pin} {kind} arc has {len(found)} {name} tables")
            values.append(evaluate(found[0], view["tables"], f"{view['path']}: {pin} {kind}"))
    if not values:
        raise LibError(f"{view['path']}: pin {pin} has no {kind} arc"
                       + (f" from {related}" if related else ""))
    return values


def group_pins(view, prefixes, direction):
    # Name the pins of a group by prefix and direction
    names = sorted(n for n, (d, _) in view["pins"].items()
                   if d == direction and any(n.startswith(p) for p in prefixes))
    if not names:
        raise LibError(f"{view['path']}: no {direction} pins {' '.join(p + '*' for p in prefixes)}")
    return names


def worst(view, prefixes, direction, related, kind, tables, late_only=False):
    # Take the largest value of an arc over a group's timed pins
    timed = []
    for pin in group_pins(view, prefixes, direction):
        if view["pins"][pin][1]:
            timed.append(pin)
        else:
            view["untimed"].add(pin)
    if not timed:
        raise LibError(f"{view['path']}: no pin {' '.join(p + '*' for p in prefixes)} has a timing arc")
    return max(max(arc_values(view, pin, related, kind, tables, late_only)) for pin in timed)


DELAY = ("cell_rise", "cell_fall")
CONSTRAINT = ("rise_constraint", "fall_constraint")


def figures(view):
    # Compute one corner's figures
    f = {"untimed": view["untimed"]}
    for clock in ("clk", "hclk"):
        f[clock + "_long"] = max(arc_values(view, clock, None, "max_clock_tree_path", DELAY))
        f[clock + "_short"] = min(arc_values(view, clock, None, "min_clock_tree_path", DELAY))
        f[clock + "_period"] = max(arc_values(view, clock, clock, "minimum_period", CONSTRAINT))
    f["action"] = worst(view, ["action_"], "output", "clk", "rising_edge", DELAY, late_only=True)
    f["ahb_out"] = worst(view, ["ahb_"], "output", "hclk", "rising_edge", DELAY, late_only=True)
    for name, prefix, clock in (("match", "match_", "clk"), ("ahb_in", "ahb_", "hclk")):
        f[name + "_setup"] = worst(view, [prefix], "input", clock, "setup_rising", CONSTRAINT)
        f[name + "_hold"] = worst(view, [prefix], "input", clock, "hold_rising", CONSTRAINT)
    f["scan_clk"] = worst(view, ["scan_en"], "input", "clk", "setup_rising", CONSTRAINT)
    f["scan_hclk"] = worst(view, ["scan_en"], "input", "hclk", "setup_rising", CONSTRAINT)
    f["test_hclk"] = worst(view, ["test_mode"], "input", "hclk", "setup_rising", CONSTRAINT)
    return f


def ps(value):
    return str(int(value + 0.5) if value >= 0 else -int(-value + 0.5))


ROWS = [("``clk`` insertion, longest/shortest", "clk_long", "clk_short"),
        ("``hclk`` insertion", "hclk_long", "hclk_short"),
        ("``clk`` to ``action_*``", "action", None),
        ("``hclk`` to ``ahb_*`` outputs", "ahb_out", None),
        ("``match_*`` setup / hold", "match_setup", "match_hold"),
        ("``ahb_*`` inputs setup / hold", "ahb_in_setup", "ahb_in_hold"),
        ("Minimum period, ``clk`` / ``hclk``", "clk_period", "hclk_period")]


def table(corners):
    # Lay the figures out as the notes' RST table
    rule = " ".join(["=" * 35] + ["=" * 11] * 3)
    lines = [rule, f"{'Arc':<35} " + " ".join(f"{c:<11}" for c in CORNERS).rstrip(), rule]
    for label, first, second in ROWS:
        cells = [ps(f[first]) + (" / " + ps(f[second]) if second else "") for f in corners]
        lines.append(f"{label:<35} " + " ".join(f"{c:<11}" for c in cells).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: view_figures.py SLOW.lib TYPICAL.lib FAST.lib")
    try:
        corners = [figures(load(path)) for path in sys.argv[1:]]
    except LibError as error:
        sys.exit(f"view_figures.py: {error}")
    print("\n".join(table(corners)))
    print()
    for label, key in (("scan_en setup against clk", "scan_clk"),
                       ("scan_en setup against hclk", "scan_hclk"),
                       ("test_mode setup against hclk", "test_hclk")):
        print(f"{label + ' (slow / typical / fast):':<54} " + " / ".join(ps(f[key]) for f in corners))
    untimed = sorted(set().union(*(f["untimed"] for f in corners)))
    if untimed:
        print(f"{'Pins without arcs, left out:':<54} " + " ".join(untimed))


if __name__ == "__main__":
    main()
