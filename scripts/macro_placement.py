#!/usr/bin/env python3
"""Compare die area and macro placement of an ECO layout with the frozen one."""

import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = "_ASAP7_75t_"


class ParseError(Exception):
    pass


def read_def(path):
    text = path.read_text()
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not die or not section:
        raise ParseError(f"{path}: no DIEAREA or COMPONENTS")

    macros = {}
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise ParseError(f"{path}: COMPONENTS says {section.group(1)}, {len(statements)} found")
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{path}: unreadable component: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        if STANDARD_CELL in master:
            continue
        placement = ("UNPLACED", None, None)
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ParseError(f"{path}: unreadable placement of {name}")
                placement = (word, (int(words[index + 2]), int(words[index + 3])), words[index + 5])
        macros[name] = (master, *placement)
    if not macros:
        raise ParseError(f"{path}: no macros")
    return " ".join(die.group(1).split()), macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", type=Path)
    parser.add_argument("eco", type=Path)
    args = parser.parse_args()

    try:
        frozen_die, frozen = read_def(args.frozen)
        eco_die, eco = read_def(args.eco)
    except (OSError, UnicodeDecodeError, ParseError, ValueError, IndexError) as error:
        print(f"macro_placement: FAIL, {error}", file=sys.stderr)
        return 2

    differences = []
    if frozen_die != eco_die:
        differences.append(f"die area {frozen_die} -> {eco_die}")
    for name in sorted(frozen.keys() | eco.keys()):
        if name not in eco:
            differences.append(f"{name}: missing")
        elif name not in frozen:
            differences.append(f"{name}: extra {eco[name][0]}")
        elif frozen[name] != eco[name]:
            differences.append(f"{name}: {frozen[name]} -> {eco[name]}")

    print(f"{args.frozen} against {args.eco}: {len(frozen)} macros, die area {frozen_die}")
    for line in differences:
        print(f"  {line}")
    print(f"macro_placement: {'FAIL' if differences else 'PASS'}, {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
