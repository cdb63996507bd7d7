#!/usr/bin/env python3
"""Port arcs of the partition's timing view in two revisions, side by side."""

import argparse
import re
import sys

OUTPUT_GROUPS = ("mask", "perr", "scan_out")
INPUT_GROUPS = ("hdr", "tw", "rst_n", "scan_in")
CLOCK = "core_clk"

TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}

# Arc names and how each is reduced over its table. The late clock-to-output
# figure is the largest value of any rising-edge arc and the early one the
# smallest, so the view's early and late groups need not be told apart.
OUTPUT_ARCS = (
    ("clock to out rise, max", "rising_edge", "cell_rise", max),
    ("clock to out rise, min", "rising_edge", "cell_rise", min),
    ("clock to out fall, max", "rising_edge", "cell_fall", max),
    ("clock to out fall, min", "rising_edge", "cell_fall", min),
)
INPUT_ARCS = (
    ("setup rise", "setup_rising", "rise_constraint", max),
    ("setup fall", "setup_rising", "fall_constraint", max),
    ("hold rise", "hold_rising", "rise_constraint", max),
    ("hold fall", "hold_rising", "fall_constraint", max),
)
CLOCK_ARCS = (
    ("clock tree rise, max", "max_clock_tree_path", "cell_rise", max),
    ("clock tree rise, min", "min_clock_tree_path", "cell_rise", min),
)
CLOCK_LOADS = ("capacitance", "rise_capacitance", "fall_capacitance")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|"|\S')


def tokenize(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text:
        raise LibertyError(f"{path} line {text[:text.index('/*')].count(chr(10)) + 1}: unterminated comment")
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            token = match.group(0)
            if token == '"':
                raise LibertyError(f"{path} line {number}: unterminated string")
            tokens.append((token, number))
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="strict") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LibertyError(f"{path}: cannot read: {error}")
        self.tokens = tokenize(path, text)
        self.position = 0

    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.tokens[self.position][1]
        else:
            line = self.tokens[-1][1] if self.tokens else 1
        raise LibertyError(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][0]
        return None

    def take(self, inside):
        if self.position >= len(self.tokens):
            self.fail(f"file ends inside {inside}; it may be truncated")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, wanted, inside):
        token = self.take(inside)
        if token != wanted:
            self.position -= 1
            self.fail(f"expected '{wanted}' in {inside}, found '{token}'")

    def word(self, inside):
        token = self.take(inside)
        if token in "{}();:,":
            self.position -= 1
            self.fail(f"expected a name in {inside}, found '{token}'")
        return token

    def arguments(self, inside):
        self.expect("(", inside)
        values = []
        if self.peek() == ")":
            self.take(inside)
            return values
        while True:
            values.append(unquote(self.word(inside)))
            token = self.take(inside)
            if token == ")":
                return values
            if token != ",":
                self.position -= 1
                self.fail(f"expected ',' or ')' in {inside}, found '{token}'")

    def library(self):
        if not self.tokens:
            raise LibertyError(f"{self.path}: empty file")
        line = self.tokens[0][1]
        kind = self.word("the file")
        if kind != "library":
            self.position -= 1
            self.fail(f"expected 'library', found '{kind}'")
        group = Group(kind, self.arguments("library"), line)
        self.expect("{", "library")
        self.body(group)
        if self.peek() is not None:
            self.fail("text after the end of the library")
        return group

    def body(self, group):
        inside = f"{group.kind}({', '.join(group.arguments)})"
        while True:
            if self.peek() == "}":
                self.take(inside)
                return
            line = self.tokens[self.position][1] if self.position < len(self.tokens) else 0
            name = self.word(inside)
            token = self.peek()
            if token == ":":
                self.take(inside)
                value = []
                while self.peek() != ";":
                    if self.peek() in ("{", "}", "(", ")", ":", None):
                        self.fail(f"attribute {name} in {inside} has no ';'")
                    value.append(unquote(self.take(inside)))
                self.take(inside)
                group.attributes[name] = " ".join(value)
            elif token == "(":
                arguments = self.arguments(f"{name} in {inside}")
                if self.peek() == "{":
                    self.take(inside)
                    child = Group(name, arguments, line)
                    group.groups.append(child)
                    self.body(child)
                else:
                    self.expect(";", f"{name} in {inside}")
                    group.complex.setdefault(name, []).append(arguments)
            else:
                self.fail(f"expected ':' or '(' after {name} in {inside}, found '{token}'")


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def scale(text, units, what, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"{path}: cannot read {what} '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def table_values(group, path):
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise LibertyError(f"{path} line {group.line}: {group.kind} has no values")
    numbers = []
    for row in rows[0]:
        for item in row.split(","):
            try:
                numbers.append(float(item))
            except ValueError:
                raise LibertyError(f"{path} line {group.line}: '{item.strip()}' in {group.kind} is no number")
    return numbers


class View:
    def __init__(self, path, cell_name, first_index=False):
        self.path = path
        self.first_index = first_index
        library = Parser(path).library()
        self.time = scale(library.attributes.get("time_unit"), TIME_UNITS, "time_unit", path)
        loads = library.complex.get("capacitive_load_unit")
        if not loads or len(loads[0]) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        self.load = scale("".join(loads[0]), LOAD_UNITS, "capacitive_load_unit", path)

        cells = library.children("cell")
        if cell_name:
            cells = [cell for cell in cells if cell.name() == cell_name]
        if len(cells) != 1:
            found = ", ".join(cell.name() for cell in library.children("cell")) or "none"
            raise LibertyError(f"{path}: {len(cells)} cells to read (found {found}); name one with --cell")
        self.cell = cells[0].name()

        # every table is read once, so that a damaged one fails even where
        # no figure is taken from it
        waiting = [cells[0]]
        while waiting:
            group = waiting.pop()
            if "values" in group.complex:
                table_values(group, path)
            waiting.extend(group.groups)

        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.name()] = pin
        for bus in cells[0].children("bus"):
            bits = bus.children("pin")
            if not bits and bus.children("timing"):
                self.pins[bus.name()] = bus
            for pin in bits:
                self.pins[pin.name()] = pin

    def ports(self, prefixes, direction):
        chosen = {}
        for name, pin in self.pins.items():
            if pin.attributes.get("direction") != direction:
                continue
            if any(name == prefix or name.startswith(prefix) for prefix in prefixes):
                chosen[name] = pin
        for prefix in prefixes:
            if not any(name.startswith(prefix) for name in chosen):
                raise LibertyError(f"{self.path}: no {direction} port matches {prefix}*")
        return chosen

    def arc(self, pin, timing_type, table, reduce):
        values = []
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            related = timing.attributes.get("related_pin")
            if related is not None and related != CLOCK:
                continue
            for group in timing.children(table):
                numbers = table_values(group, self.path)
                values.extend(numbers[:1] if self.first_index else numbers)
        if not values:
            return None
        return reduce(values) * self.time

    def figures(self, prefixes, direction, arcs):
        found = {}
        for name, pin in self.ports(prefixes, direction).items():
            for label, timing_type, table, reduce in arcs:
                found[(name, label)] = self.arc(pin, timing_type, table, reduce)
        return found

    def clock(self):
        pin = self.pins.get(CLOCK)
        if pin is None:
            raise LibertyError(f"{self.path}: no pin {CLOCK}")
        found = {}
        for attribute in CLOCK_LOADS:
            text = pin.attributes.get(attribute)
            try:
                found[(CLOCK, attribute + " (fF)")] = float(text) * self.load if text else None
            except ValueError:
                raise LibertyError(f"{self.path}: {CLOCK} {attribute} '{text}' is no number")
        for label, timing_type, table, reduce in CLOCK_ARCS:
            found[(CLOCK, label)] = self.arc(pin, timing_type, table, reduce)
        return found


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_order(name):
    match = re.search(r"\[(\d+)\]$", name)
    return (port_group(name), int(match.group(1)) if match else -1)


def number(value, width=9):
    return f"{value:{width}.2f}" if value is not None else f"{'-':>{width}}"


def compare(first, second):
    figures = []
    for view in (first, second):
        found = {}
        found.update(view.clock())
        found.update(view.figures(OUTPUT_GROUPS, "output", OUTPUT_ARCS))
        found.update(view.figures(INPUT_GROUPS, "input", INPUT_ARCS))
        figures.append(found)
    labels = [label for label, *rest in CLOCK_ARCS + OUTPUT_ARCS + INPUT_ARCS]
    labels = [attribute + " (fF)" for attribute in CLOCK_LOADS] + labels
    keys = set(figures[0]) | set(figures[1])
    rows = sorted(keys, key=lambda key: (bit_order(key[0]), labels.index(key[1])))
    return [(port, label, figures[0].get((port, label)), figures[1].get((port, label)))
            for port, label in rows]


def summary(rows):
    groups = {}
    for port, label, one, other in rows:
        groups.setdefault((port_group(port), label), []).append((port, one, other))
    lines = []
    missing = 0
    for (group, label), members in groups.items():
        ones = [one for port, one, other in members if one is not None]
        others = [other for port, one, other in members if other is not None]
        gaps = [(other - one, port) for port, one, other in members if one is not None and other is not None]
        missing += sum(1 for port, one, other in members if one is None or other is None)
        if gaps:
            largest, where = max(gaps, key=lambda gap: (abs(gap[0]), gap[1]))
            largest_text = f"{largest:+9.2f}  {where if round(largest, 2) else ''}"
        else:
            largest_text = f"{'-':>9}"
        line = (f"{group:<12} {len(members):5d}  {label:<24}"
                f"{number(min(ones) if ones else None)}{number(max(ones) if ones else None)}"
                f"{number(min(others) if others else None)}{number(max(others) if others else None)}"
                f"  {largest_text}")
        lines.append(line.rstrip())
    return lines, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="revision B's view (the reference)")
    parser.add_argument("second", help="revision C's view")
    parser.add_argument("--cell", help="the cell to read, when a view holds several")
    parser.add_argument("--out", help="write the summary and every port's arcs to this file")
    parser.add_argument("--first-index", action="store_true",
                        help="take each table's value at its first index, not the worst over it")
    args = parser.parse_args()

    try:
        first = View(args.first, args.cell, args.first_index)
        second = View(args.second, args.cell or first.cell, args.first_index)
        rows = compare(first, second)
    except LibertyError as error:
        print(f"view_arcs: {error}")
        return 2

    lines, missing = summary(rows)
    head = [
        f"Port arcs of {first.cell} against {CLOCK} (ps, capacitance in fF)",
        f"B: {args.first}",
        f"C: {args.second}",
        "Each figure is the table's value at its first index." if args.first_index else
        "Each figure is the worst over its table (the largest value, or the smallest for a min arc).",
        "Min and max are taken over the bits of each group, and the largest difference names its bit.",
        "",
        f"{'group':<12} {'bits':>5}  {'arc':<24}{'B min':>9}{'B max':>9}{'C min':>9}{'C max':>9}"
        f"  {'largest C-B':>11}  bit",
    ]
    gaps = [(other - one, port, label) for port, label, one, other in rows
            if one is not None and other is not None]
    if gaps:
        largest, where, label = max(gaps, key=lambda gap: abs(gap[0]))
        unit = "fF" if "(fF)" in label else "ps"
        tail = [f"largest difference: {largest:+.2f} {unit} ({where}, {label})"]
    else:
        tail = ["largest difference: none, since no arc is in both views"]
    tail.append(f"arcs missing in a view: {missing}")
    print("\n".join(head + lines + [""] + tail))

    if args.out:
        detail = ["", "Every port", "",
                  f"{'port':<16} {'arc':<24}{'B':>9}{'C':>9}{'C-B':>9}"]
        for port, label, one, other in rows:
            gap = other - one if one is not None and other is not None else None
            detail.append(f"{port:<16} {label:<24}{number(one)}{number(other)}{number(gap)}")
        try:
            with open(args.out, "w") as handle:
                handle.write("\n".join(head + lines + [""] + tail + detail) + "\n")
        except OSError as error:
            print(f"view_arcs: cannot write {args.out}: {error}")
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
