#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF."""

import argparse
import re
import sys

LIMIT = 28.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [match.group(1) for match in instance.finditer(text)]


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        return None
    masters = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters.append(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    if args.design.endswith(".def"):
        masters = def_masters(text)
        if masters is None:
            print(f"FAIL slvt_share: no COMPONENTS section in {args.design}")
            return 1
    else:
        masters = netlist_masters(text)

    cells = [master for master in masters if CELL.search(master) and not PHYSICAL.match(master)]
    if not cells:
        print(f"FAIL slvt_share: no standard cells found in {args.design}")
        return 1
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)

    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {slvt} of {len(cells)} cells are SLVT, "
          f"{share:.1f}% (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
