#!/usr/bin/env python3
"""Compare the LEF abstracts of one macro in two files."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 20

# Statements that are read and skipped. They carry no shape, and the abstract
# writer may word them differently from one run to the next.
SKIPPED_MACRO = {"FOREIGN", "SITE", "EEQ", "SOURCE", "PROPERTY", "FIXEDMASK"}
SKIPPED_PIN = {
    "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
    "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAMODEL",
}
SKIPPED_HEADER = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
    "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK",
}
SECTIONS = {"PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK", "NONDEFAULTRULE",
            "LAYER", "VIA", "VIARULE", "SITE"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="ascii", errors="strict") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{path}: cannot read: {error}")
        self.items = []
        word = re.compile(r'"[^"\n]*"|[^\s"]+|"')
        for number, line in enumerate(text.split("\n"), 1):
            line = re.sub(r"#.*", "", line)
            for match in word.finditer(line):
                token = match.group(0)
                if token == '"':
                    self.fail(number, "unterminated string")
                if token.endswith(";") and token != ";" and not token.startswith('"'):
                    self.items.append((token[:-1], number))
                    self.items.append((";", number))
                else:
                    self.items.append((token, number))
        self.position = 0

    def fail(self, line, message):
        raise LefError(f"{self.path} line {line}: {message}")

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return self.items[-1][1] if self.items else 1

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][0]
        return None

    def next(self, inside):
        if self.position >= len(self.items):
            self.fail(self.line(), f"file ends inside {inside}; it may be truncated")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def expect(self, wanted, inside):
        line = self.line()
        token = self.next(inside)
        if token != wanted:
            self.fail(line, f"expected '{wanted}' in {inside}, found '{token}'")

    def statement(self, inside):
        words = []
        while True:
            token = self.next(inside)
            if token == ";":
                return words
            words.append(token)

    def number(self, text, inside, line):
        try:
            return Decimal(text)
        except InvalidOperation:
            self.fail(line, f"expected a number in {inside}, found '{text}'")


def rect_key(tokens, words, inside, line):
    if words and words[0] == "MASK":
        mask = "MASK " + words[1]
        words = words[2:]
    else:
        mask = ""
    if len(words) != 4:
        tokens.fail(line, f"RECT in {inside} needs four numbers, found {len(words)}")
    x1, y1, x2, y2 = (tokens.number(word, inside, line) for word in words)
    corners = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    return ("RECT", mask) + tuple(value.normalize() for value in corners)


def polygon_key(tokens, words, inside, line):
    if words and words[0] == "MASK":
        mask = "MASK " + words[1]
        words = words[2:]
    else:
        mask = ""
    if len(words) < 6 or len(words) % 2:
        tokens.fail(line, f"POLYGON in {inside} needs three or more points")
    points = tuple(tokens.number(word, inside, line).normalize() for word in words)
    return ("POLYGON", mask) + points


def read_geometry(tokens, inside):
    """Shapes up to the END of a PORT or OBS, as (layer, shape) pairs."""
    shapes = []
    layer = None
    while True:
        line = tokens.line()
        keyword = tokens.next(inside)
        if keyword == "END":
            return shapes
        words = tokens.statement(inside)
        if keyword == "LAYER":
            if not words:
                tokens.fail(line, f"LAYER without a name in {inside}")
            layer = words[0]
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            if layer is None and keyword != "VIA":
                tokens.fail(line, f"{keyword} before any LAYER in {inside}")
            if keyword == "RECT":
                shapes.append((layer, rect_key(tokens, words, inside, line)))
            elif keyword == "POLYGON":
                shapes.append((layer, polygon_key(tokens, words, inside, line)))
            else:
                shapes.append((layer if keyword == "PATH" else "", (keyword,) + tuple(words)))
        elif keyword in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            continue
        else:
            tokens.fail(line, f"unknown statement '{keyword}' in {inside}")


def read_pin(tokens, name, macro):
    inside = f"PIN {name}"
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        line = tokens.line()
        keyword = tokens.next(inside)
        if keyword == "END":
            ending = tokens.next(inside)
            if ending != name:
                tokens.fail(line, f"PIN {name} ends with 'END {ending}'")
            return pin
        if keyword == "PORT":
            pin["ports"].append(sorted(read_geometry(tokens, f"a PORT of {inside}")))
            continue
        words = tokens.statement(inside)
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif keyword == "USE":
            pin["use"] = " ".join(words)
        elif keyword in SKIPPED_PIN or keyword.startswith("ANTENNA"):
            continue
        else:
            tokens.fail(line, f"unknown statement '{keyword}' in {inside} of {macro}")


def read_macro(tokens, name):
    inside = f"MACRO {name}"
    macro = {"name": name, "class": None, "size": None, "origin": None,
             "symmetry": None, "pins": {}, "obs": []}
    while True:
        line = tokens.line()
        keyword = tokens.next(inside)
        if keyword == "END":
            ending = tokens.next(inside)
            if ending != name:
                tokens.fail(line, f"MACRO {name} ends with 'END {ending}'")
            return macro
        if keyword == "PIN":
            pin_name = tokens.next(inside)
            if pin_name in macro["pins"]:
                tokens.fail(line, f"PIN {pin_name} appears twice in {inside}")
            macro["pins"][pin_name] = read_pin(tokens, pin_name, name)
            continue
        if keyword == "OBS":
            macro["obs"].extend(read_geometry(tokens, f"OBS of {inside}"))
            continue
        words = tokens.statement(inside)
        if keyword == "CLASS":
            macro["class"] = " ".join(words)
        elif keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(line, f"SIZE in {inside} is not 'SIZE w BY h'")
            macro["size"] = tuple(tokens.number(words[index], inside, line).normalize() for index in (0, 2))
        elif keyword == "ORIGIN":
            if len(words) != 2:
                tokens.fail(line, f"ORIGIN in {inside} needs two numbers")
            macro["origin"] = tuple(tokens.number(word, inside, line).normalize() for word in words)
        elif keyword == "SYMMETRY":
            macro["symmetry"] = " ".join(sorted(words))
        elif keyword in SKIPPED_MACRO:
            continue
        else:
            tokens.fail(line, f"unknown statement '{keyword}' in {inside}")


def skip_section(tokens, keyword):
    if keyword == "MAXVIASTACK":
        tokens.statement(keyword)
        return
    ending = keyword if keyword in ("PROPERTYDEFINITIONS", "SPACING") else tokens.next(keyword)
    while True:
        token = tokens.next(f"{keyword} {ending}")
        if token == "END" and tokens.peek() == ending:
            tokens.next(keyword)
            return


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    units = None
    while True:
        line = tokens.line()
        keyword = tokens.peek()
        if keyword is None:
            tokens.fail(line, "no END LIBRARY; the file may be truncated")
        tokens.next("the library")
        if keyword == "END":
            ending = tokens.next("the library")
            if ending != "LIBRARY":
                tokens.fail(line, f"'END {ending}' outside any section")
            if tokens.peek() is not None:
                tokens.fail(tokens.line(), "text after END LIBRARY")
            break
        if keyword == "MACRO":
            name = tokens.next("the library")
            if name in macros:
                tokens.fail(line, f"MACRO {name} appears twice")
            macros[name] = read_macro(tokens, name)
        elif keyword == "UNITS":
            while True:
                unit = tokens.next("UNITS")
                if unit == "END":
                    tokens.expect("UNITS", "UNITS")
                    break
                words = tokens.statement("UNITS")
                if unit == "DATABASE":
                    units = " ".join(words)
        elif keyword in SECTIONS:
            skip_section(tokens, keyword)
        elif keyword in SKIPPED_HEADER:
            tokens.statement(keyword)
        else:
            tokens.fail(line, f"unknown statement '{keyword}' in the library")
    if not macros:
        tokens.fail(tokens.line(), "no MACRO in the file")
    return units, macros


def pick_macro(path, macros, wanted):
    if wanted:
        if wanted not in macros:
            raise LefError(f"{path}: no MACRO {wanted} (found {', '.join(sorted(macros))})")
        return macros[wanted]
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros; name one with --macro")
    return next(iter(macros.values()))


def shape_text(shape):
    layer, key = shape
    kind, mask, *numbers = key if key[0] in ("RECT", "POLYGON") else (key[0], "", *key[1:])
    words = [f"LAYER {layer}" if layer else "", kind, mask] + [plain(number) for number in numbers]
    return " ".join(word for word in words if word)


def multiset_difference(first, second):
    remaining = list(second)
    only_first = []
    for item in first:
        if item in remaining:
            remaining.remove(item)
        else:
            only_first.append(item)
    return only_first, remaining


def compare(first, second, first_units, second_units, names):
    differences = []
    if first_units != second_units:
        differences.append(f"DATABASE MICRONS: {first_units} against {second_units}")
    for field, label in (("name", "MACRO"), ("class", "CLASS"), ("size", "SIZE"),
                         ("origin", "ORIGIN"), ("symmetry", "SYMMETRY")):
        one, other = first[field], second[field]
        if one != other:
            differences.append(f"{label}: {format_field(one)} against {format_field(other)}")

    for pin in sorted(set(first["pins"]) - set(second["pins"])):
        differences.append(f"PIN {pin}: only in {names[0]}")
    for pin in sorted(set(second["pins"]) - set(first["pins"])):
        differences.append(f"PIN {pin}: only in {names[1]}")

    shapes = 0
    for pin in sorted(set(first["pins"]) & set(second["pins"])):
        one, other = first["pins"][pin], second["pins"][pin]
        for field in ("direction", "use"):
            if one[field] != other[field]:
                differences.append(f"PIN {pin}: {field.upper()} {one[field]} against {other[field]}")
        shapes += sum(len(port) for port in one["ports"])
        if len(one["ports"]) != len(other["ports"]):
            differences.append(f"PIN {pin}: {len(one['ports'])} PORTs against {len(other['ports'])}")
        one_shapes = sorted(shape for port in one["ports"] for shape in port)
        other_shapes = sorted(shape for port in other["ports"] for shape in port)
        only_one, only_other = multiset_difference(one_shapes, other_shapes)
        for shape in only_one:
            differences.append(f"PIN {pin}: {shape_text(shape)} only in {names[0]}")
        for shape in only_other:
            differences.append(f"PIN {pin}: {shape_text(shape)} only in {names[1]}")
        if not only_one and not only_other:
            if sorted(one["ports"]) != sorted(other["ports"]):
                differences.append(f"PIN {pin}: the same shapes grouped into other PORTs")

    one_obs, other_obs = set(first["obs"]), set(second["obs"])
    for shape in sorted(one_obs - other_obs):
        differences.append(f"OBS: {shape_text(shape)} only in {names[0]}")
    for shape in sorted(other_obs - one_obs):
        differences.append(f"OBS: {shape_text(shape)} only in {names[1]}")
    return differences, shapes, len(one_obs)


def plain(value):
    return format(value, "f") if isinstance(value, Decimal) else str(value)


def format_field(value, joint=" "):
    if value is None:
        return "(none)"
    if isinstance(value, tuple):
        return joint.join(plain(number) for number in value)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the reference abstract")
    parser.add_argument("second", help="the abstract that must match it")
    parser.add_argument("--macro", help="the macro to compare, when a file holds several")
    args = parser.parse_args()

    try:
        first_units, first_macros = read_lef(args.first)
        second_units, second_macros = read_lef(args.second)
        first = pick_macro(args.first, first_macros, args.macro)
        wanted = args.macro or (first["name"] if len(second_macros) > 1 else None)
        second = pick_macro(args.second, second_macros, wanted)
    except LefError as error:
        print(f"lef_compare: {error}")
        print("LEF NOT COMPARED")
        return 2

    names = ("first", "second")
    differences, shapes, obstructions = compare(first, second, first_units, second_units, names)

    print(f"first:  {args.first}")
    print(f"second: {args.second}")
    print(f"macro {first['name']}: CLASS {format_field(first['class'])}, "
          f"SIZE {format_field(first['size'], ' BY ')}, ORIGIN {format_field(first['origin'])}, "
          f"SYMMETRY {format_field(first['symmetry'])}")
    print(f"compared {len(first['pins'])} pins, {shapes} port shapes, "
          f"{obstructions} obstruction shapes")
    if differences:
        for line in differences[:SHOWN]:
            print(f"  {line}")
        if len(differences) > SHOWN:
            print(f"  ... and {len(differences) - SHOWN} more")
        plural = "" if len(differences) == 1 else "s"
        print(f"LEF DIFFER: {len(differences)} difference{plural}")
        return 1
    print("LEF MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
