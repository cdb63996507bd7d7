#!/usr/bin/env python3
"""Print the top's IR feed points at its bumps, as [power] sources for sign-off."""

import re
import sys

# Each rail's own lattice, and points 4 um apart on its M9 straps under a pad
PITCH = 50.0
OFFSETS = {"VDD": 0.0, "VSS": 25.0}
PAD = 16.0
STEP = 4.0


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net in OFFSETS:
        body = re.search(r"\n\s*- %s .*?;\n" % net, special, re.S).group(0)
        straps[net] = []
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
            y1 = y0 if y1 == "*" else y1
            x1 = x0 if x1 == "*" else x1
            if x0 != x1:
                sys.exit(f"bump_sources.py: {net} M9 strap at y {y0} is not vertical")
            straps[net].append((float(x0) / dbu, float(y0) / dbu, float(y1) / dbu, float(width) / dbu))
        if not straps[net]:
            sys.exit(f"bump_sources.py: no M9 straps of {net} in {path}")
    return die, straps


def feed_points(die, straps, net):
    width, height = die[2] - die[0], die[3] - die[1]
    bumps = []
    y = OFFSETS[net]
    while y <= height:
        x = OFFSETS[net]
        while x <= width:
            points = []
            for sx, sy0, sy1, _ in straps[net]:
                if abs(sx - x) > PAD / 2:
                    continue
                py = y - PAD / 2 + STEP / 2
                while py < y + PAD / 2:
                    if min(sy0, sy1) <= py <= max(sy0, sy1):
                        points.append((sx, py))
                    py += STEP
            if points:
                bumps.append(((x, y), points))
            x += PITCH
        y += PITCH
    return bumps


def main():
    die, straps = read_def(sys.argv[1])
    for net in OFFSETS:
        bumps = feed_points(die, straps, net)
        print(f"sources.{net} = [")
        for (x, y), points in bumps:
            cells = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
            print(f"    {cells},  # bump at ({x:g}, {y:g})")
        print("]")


if __name__ == "__main__":
    main()
