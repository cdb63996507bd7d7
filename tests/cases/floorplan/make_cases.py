#!/usr/bin/env python3
"""Writes the small mgt_lookup DEFs that scripts/check_floorplan.py is tested on."""

import os
import sys

DBU = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08
HALO = 2.0
CORE_WIDTH = 974 * SITE_WIDTH
CORE_HEIGHT = 390 * ROW_HEIGHT
CHAINS = 4
FLOPS = 800
INVERTERS = 640
TALL = (8.36, 33.6)
SHORT = (8.36, 28.0)


def dbu(value):
    return int(round(value * DBU))


def macros(west_orient="FN"):
    core_x0, core_y0 = MARGIN, MARGIN
    core_x1, core_y1 = MARGIN + CORE_WIDTH, MARGIN + CORE_HEIGHT
    placed = []
    for column, names, x, orient in (
            ("west", ["u_ptr0", "u_rec0", "u_rec1"], core_x0, None),
            ("east", ["u_ptr1", "u_rec2", "u_rec3"], core_x1 - TALL[0], "N")):
        y = core_y0
        for name in names:
            placed.append((name, "fakeregfile_128x64", x, y,
                           orient or (west_orient if name == "u_rec0" else "FN"), TALL))
            y += TALL[1] + 0.48
    left, right = core_x0 + TALL[0], core_x1 - TALL[0]
    channel = (right - left - 3 * SHORT[0]) / 3
    x = left
    for k in range(3):
        x += channel
        placed.append((f"u_dense{k}", "fakeregfile_64x64", x, core_y1 - SHORT[1], "N", SHORT))
        x += SHORT[0]
    return [(name, master, round(x, 3), round(y, 3), orient, size) for name, master, x, y, orient, size in placed]


def rows(placed, halo):
    lines = []
    for index in range(round(CORE_HEIGHT / ROW_HEIGHT)):
        y = MARGIN + index * ROW_HEIGHT
        blocked = sorted((x - halo, x + w + halo) for _, _, x, my, _, (w, h) in placed
                         if y + ROW_HEIGHT > my - halo + 1e-6 and y < my + h + halo - 1e-6)
        start, segment = MARGIN, 0
        for low, high in blocked + [(MARGIN + CORE_WIDTH, MARGIN + CORE_WIDTH)]:
            sites = int((low - start) / SITE_WIDTH + 1e-6)
            if sites > 0:
                orient = "N" if index % 2 == 0 else "FS"
                lines.append(f"ROW ROW_{index}_{segment} asap7sc7p5t {dbu(start)} {dbu(y)} {orient} "
                             f"DO {sites} BY 1 STEP 54 0 ;")
                segment += 1
            start = max(start, MARGIN + SITE_WIDTH * -(-(high - MARGIN) // SITE_WIDTH))
    return lines


def write(folder, name, comment, west_orient="FN", header_side="south", chain_lengths=None,
          halo=HALO, scan_layer="M5", with_nets=True):
    chain_lengths = chain_lengths or [FLOPS // CHAINS] * CHAINS
    die_width, die_height = CORE_WIDTH + 2 * MARGIN, CORE_HEIGHT + 2 * MARGIN
    placed = macros(west_orient)
    lines = [f"# {comment}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN mgt_lookup ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;"]
    lines += rows(placed, halo)

    # Components
    components = [f"    - {unit}.u_macro {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;"
                  for unit, master, x, y, orient, _ in placed]
    band_x0, band_x1 = MARGIN + TALL[0] + HALO + 0.5, MARGIN + CORE_WIDTH - TALL[0] - HALO - 2.5
    spots = ((band_x0 + 2.2 * (i % 12), MARGIN + 1.08 + ROW_HEIGHT * (i // 12))
             for i in range(FLOPS + INVERTERS + 1))
    flops = []
    for chain, length in enumerate(chain_lengths):
        for position in range(length):
            flop = f"u_chain{chain}_{position}"
            flops.append(flop)
            x, y = next(spots)
            components.append(f"    - {flop} SDFHx4_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for index in range(INVERTERS):
        x, y = next(spots)
        components.append(f"    - u_logic{index} CKINVDCx20_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    x, y = next(spots)
    components.append(f"    - input1 BUFx2_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    components.append(f"    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( {dbu(band_x1)} {dbu(MARGIN)} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]

    # Pins
    north = ["core_clk", "rst_n", "mask_valid", "scan_en"] + \
        [f"scan_in[{k}]" for k in range(CHAINS)] + [f"scan_out[{k}]" for k in range(CHAINS)]
    south = ["hdr_valid", "hdr_group[0]"]
    pins = []
    for side, names in (("north", north), (header_side, south)):
        for index, pin in enumerate(names):
            x = die_width / 2 + (index - len(names) / 2) * 0.96
            y = die_height if side == "north" else 0
            direction = "OUTPUT" if pin.startswith(("scan_out", "mask")) else "INPUT"
            layer = scan_layer if pin == "scan_en" else "M5"
            pins.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL\n"
                        f"      + LAYER {layer} ( -24 0 ) ( 24 48 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    pins.append(f"    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                f"      + LAYER M6 ( {-dbu(CORE_WIDTH / 2)} -144 ) ( {dbu(CORE_WIDTH / 2)} 144 ) "
                f"+ FIXED ( {dbu(die_width / 2)} {dbu(die_height / 2)} ) N ;")
    lines += [f"PINS {len(pins)} ;", *pins, "END PINS"]

    # Halos as the placer writes them
    blockages = [f"    - PLACEMENT + SOFT + COMPONENT {unit}.u_macro RECT ( {dbu(x - 9.9)} {dbu(y - 9.9)} ) "
                 f"( {dbu(x + w + 9.9)} {dbu(y + h + 9.9)} ) ;" for unit, _, x, y, _, (w, h) in placed]
    lines += [f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES"]

    # Scan chains, chain 0 through the port buffer
    nets = ["    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) ;"]
    position = 0
    for chain, length in enumerate(chain_lengths):
        source = "( input1 Y )" if chain == 0 else f"( PIN scan_in[{chain}] )"
        for index in range(length):
            flop = flops[position]
            nets.append(f"    - scan{chain}_{index} {source} ( {flop} SI ) ;")
            source = f"( {flop} QN )"
            position += 1
        nets.append(f"    - scan_out[{chain}] {source} ( PIN scan_out[{chain}] ) ;")
    if with_nets:
        lines += [f"NETS {len(nets)} ;", *nets, "END NETS"]
    lines.append("END DESIGN")

    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Cases
# Each bad case differs from the good one in a single point.
folder = sys.argv[1] if len(sys.argv) > 1 else "."
os.makedirs(folder, exist_ok=True)
write(folder, "good.def", "Floorplan case: a small mgt_lookup that meets every target")
write(folder, "bad_orientation.def", "Floorplan case: u_rec0 unmirrored, pins facing the west edge",
      west_orient="N")
write(folder, "bad_pin_side.def", "Floorplan case: the header pins on the north edge",
      header_side="north")
write(folder, "bad_chain_long.def", "Floorplan case: chain 0 holds 701 flops",
      chain_lengths=[701, 33, 33, 33])
write(folder, "bad_keepout.def", "Floorplan case: rows 0.5 um from the macros, inside their halos",
      halo=0.5)
write(folder, "bad_layer.def", "Floorplan case: scan_en on M7, above the partition's layers",
      scan_layer="M7")
write(folder, "bad_no_nets.def", "Floorplan case: the NETS section is missing", with_nets=False)
