#!/usr/bin/env python3
"""Count instances of the kit update's banned cells in DEF layouts and Verilog netlists."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


class ParseError(Exception):
    pass


def read_banned(path):
    names = {line.strip() for line in path.read_text().splitlines()}
    names = {name for name in names if name and not name.startswith("#")}
    if not names:
        raise ParseError(f"{path}: no banned cells listed")
    return names


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError("no COMPONENTS section")
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"unreadable component: {' '.join(words)[:80]}")
    if len(statements) != int(section.group(1)):
        raise ParseError(f"COMPONENTS says {section.group(1)}, {len(statements)} found")
    return Counter(words[2] for words in statements)


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if not re.search(r"^\s*module\b", text, re.M):
        raise ParseError("no module")
    masters = Counter()
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] in VERILOG_KEYWORDS or words[0].startswith("`"):
            continue
        if len(words) < 2 or "(" not in statement:
            raise ParseError(f"unreadable statement: {' '.join(words)[:80]}")
        masters[words[0]] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", type=Path, default=Path("build/kit/banned.txt"))
    parser.add_argument("layouts", nargs="+", type=Path, help="DEF (.def) or Verilog (.v) files")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        found = 0
        for path in args.layouts:
            text = path.read_text()
            masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
            hits = {master: count for master, count in masters.items() if master in banned}
            print(f"{path}: {sum(masters.values())} instances, {sum(hits.values())} banned")
            for master, count in sorted(hits.items()):
                print(f"  {master:32} {count}")
            found += sum(hits.values())
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"banned_cells: FAIL, {error}", file=sys.stderr)
        return 2

    print(f"banned_cells: {'FAIL' if found else 'PASS'}, {found} banned instances")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
