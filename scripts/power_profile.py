#!/usr/bin/env python3
"""Power profile of a sign-off run: by group, kind, unit and macro."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
    "macro_power_mw", "pad_power_mw", "workload_ns",
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums of the instance table may differ from sign-off's figures by the
# printed precision only.
TOLERANCE_MW = 0.0005
TOLERANCE_SHARE = 1e-5

# Names that the layout flow gives to the cells it adds at the top level
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^[a-z_]+\d+$")
UNNAMED = re.compile(r"^_\d+_$")
SPARE = re.compile(r"^spare_", re.IGNORECASE)

CLOCK_TREE = "(clock tree to registers)"
MACRO_BRANCH = "(macro clock branches)"
PORT_BUFFERS = "(port buffers)"
HOLD_BUFFERS = "(hold buffers)"
REPAIR_BUFFERS = "(repair buffers)"
SPARES = "(spare cells)"
TOP = "(partition top)"
PORTS = "(output ports)"
UNATTRIBUTED = "(unattributed)"
LAYOUT_ROWS = {CLOCK_TREE, MACRO_BRANCH, PORT_BUFFERS, HOLD_BUFFERS, REPAIR_BUFFERS, SPARES}


class ProfileError(Exception):
    pass


def close(a, b):
    return abs(a - b) <= TOLERANCE_MW + TOLERANCE_SHARE * max(abs(a), abs(b))


# Sign-off's figures
def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise ProfileError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ProfileError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ProfileError(f"{path} holds no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ProfileError(f"{path} has no figure {name}")
        values[name] = float(value)
    power = report.get("checks", {}).get("power", {})
    items = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    items += [f"note: {note}" for note in power.get("notes", [])]
    return report, values, power.get("status", "not run"), items


# Instance table
def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise ProfileError(f"{path} is missing")
    text = path.read_text()
    if not text:
        raise ProfileError(f"{path} is empty")
    if not text.endswith("\n"):
        raise ProfileError(f"{path} ends within a line, so it is truncated")
    lines = text.split("\n")[:-1]
    if lines[0].split("\t") != HEADER:
        raise ProfileError(f"{path}: unparsed header line: {lines[0]!r}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise ProfileError(f"{path} line {number}: unparsed line: {line!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise ProfileError(f"{path} line {number}: unparsed line: {line!r}")
        # Liberty's internal power can be slightly negative on a cell.
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise ProfileError(f"{path} line {number}: a power that is not a number: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise ProfileError(f"{path} line {number}: total is not internal + switching + leakage: {line!r}")
        if fields[0] in instances:
            raise ProfileError(f"{path} line {number}: instance {fields[0]} is listed twice")
        instances[fields[0]] = {
            "cell": fields[1],
            "internal": internal * 1e3,
            "switching": switching * 1e3,
            "leakage": leakage * 1e3,
            "total": total * 1e3,
        }
    if not instances:
        raise ProfileError(f"{path} lists no instance")
    return instances


# Liberty: pin directions, clock pins, registers, clock gates and macros
def liberty_paths(run):
    path = run / "power" / "power.tcl"
    if not path.is_file():
        raise ProfileError(f"{path} is missing, so the Liberty files are unknown")
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", path.read_text())
    if not found:
        raise ProfileError(f"{path} names no Liberty files")
    paths = []
    for name in re.findall(r'"([^"]+)"', found.group(1)):
        library = Path(name) if Path(name).is_absolute() else path.parent / name
        if not library.is_file():
            raise ProfileError(f"Liberty file {library} is missing")
        paths.append(library)
    return paths


CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pins = []
        with open(path, errors="replace") as library:
            for line in library:
                if cell is None:
                    match = CELL.match(line) if "cell" in line else None
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"outputs": set(), "clock_pins": set(), "gate_clock": set(), "gate_out": set(),
                                "sequential": False, "gate": False, "macro": False}
                        cells[match.group(1)] = cell
                        cell_depth = depth
                        pins = []
                    depth += line.count("{") - line.count("}")
                    continue

                stripped = line.strip()
                level = depth - cell_depth
                if level == 1:
                    if re.match(r"(ff|ff_bank|latch|latch_bank)\s*\(", stripped):
                        cell["sequential"] = True
                    elif re.match(r"memory\s*\(", stripped) or re.match(r"is_macro_cell\s*:\s*true", stripped):
                        cell["macro"] = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                match = PIN.match(line)
                if match and level in (1, 2):
                    pins = pins[:level - 1] + [match.group(2)]
                elif pins and level >= 2:
                    name = pins[-1]
                    direction = DIRECTION.match(line)
                    if direction and direction.group(1) == "output":
                        cell["outputs"].add(name)
                    elif re.match(r"clock\s*:\s*true", stripped):
                        cell["clock_pins"].add(name)
                    elif re.match(r"clock_gate_clock_pin\s*:\s*true", stripped):
                        cell["gate_clock"].add(name)
                    elif re.match(r"clock_gate_out_pin\s*:\s*true", stripped):
                        cell["gate_out"].add(name)

                # A pin inside a bus takes the bus's direction, which the
                # netlist connects by the bus's name.
                depth += line.count("{") - line.count("}")
                pins = pins[:max(depth - cell_depth - 1, 0)]
                if depth <= cell_depth:
                    cell = None
    missing = sorted(wanted - cells.keys())
    if missing:
        raise ProfileError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# Netlist connectivity
def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ProfileError(f"unparsed connection {expression!r}")
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or re.match(r"^\d+'[bBhHdD][0-9a-fA-FxXzZ_]+$", part):
            continue
        if part.startswith("\\"):
            part = part[1:]
        names.append(re.sub(r"\s+", "", part))
    return names


def read_netlist(run):
    path = run / "layout" / "final.v"
    if not path.is_file():
        raise ProfileError(f"{path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    module = re.search(r"\bmodule\s+(\S+)\s*\(.*?\);(.*)\bendmodule\b", text, flags=re.DOTALL)
    if not module:
        raise ProfileError(f"{path}: no module found")
    ports = {}
    instances = {}
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement).split(","):
                ports[name.strip().lstrip("\\")] = keyword
            continue
        if keyword in ("wire", "assign", "supply0", "supply1", "tri"):
            if keyword == "assign":
                raise ProfileError(f"{path}: an assign statement is not followed: {statement[:80]!r}")
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, flags=re.DOTALL)
        if not match:
            raise ProfileError(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin.group(1)] = net_names(pin.group(2))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise ProfileError(f"{path}: no instance found")
    return ports, instances


def clock_ports(run):
    names = set()
    for sdc in sorted((run / "power").glob("*.sdc")):
        for match in re.finditer(r"create_clock\b[^\n]*\[get_ports\s+\{?([^\]}]+)\}?\]", sdc.read_text()):
            names.update(match.group(1).split())
    if not names:
        raise ProfileError(f"no create_clock on a port in {run / 'power'}/*.sdc")
    return names


# Per-macro estimates of the sign-off configuration, includes followed
def macro_estimates(config):
    estimates = {}
    seen = set()

    def read(path):
        if path in seen:
            return
        seen.add(path)
        if not path.is_file():
            raise ProfileError(f"configuration {path} is missing")
        data = tomllib.loads(path.read_text())
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            read(Path(include))
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            estimates[cell] = float(value)

    read(Path(config))
    return estimates


def hierarchy(name, depth):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:-1][:depth])


def build_profile(run, depth, config):
    report, figures, status, items = read_figures(run)
    instances = read_instances(run)
    ports, netlist = read_netlist(run)
    for name in netlist:
        if name not in instances:
            raise ProfileError(f"netlist instance {name} has no line in power/instances.tsv, so the file is truncated")
    libraries = read_liberty(liberty_paths(run), {cell for cell, _ in netlist.values()})

    # Drivers and sinks of every net
    driver = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        library = libraries[cell]
        for pin, nets in pins.items():
            for net in nets:
                if pin in library["outputs"]:
                    driver[net] = name
                else:
                    sinks[net].append((name, pin))

    # Clock network, as sign-off's power analysis counts it: every cell
    # whose outputs all carry a clock
    clock_nets = set(clock_ports(run))
    queue = list(clock_nets)
    clock_sinks = defaultdict(set)
    while queue:
        net = queue.pop()
        for name, pin in sinks[net]:
            cell, pins = netlist[name]
            library = libraries[cell]
            if library["gate"]:
                if pin not in library["gate_clock"] and pin not in library["clock_pins"]:
                    continue
            elif library["macro"] or library["sequential"]:
                clock_sinks[net].add(name)
                continue
            for output in library["outputs"]:
                for out_net in pins.get(output, []):
                    if out_net not in clock_nets:
                        clock_nets.add(out_net)
                        queue.append(out_net)

    def outputs(name):
        cell, pins = netlist[name]
        return [net for pin in libraries[cell]["outputs"] for net in pins.get(pin, [])]

    in_clock = {name for name in netlist if outputs(name) and all(net in clock_nets for net in outputs(name))}

    # What each clock cell clocks in the end: macros alone, or registers too
    reach_memo = {}

    def clock_reach(name):
        if name in reach_memo:
            return reach_memo[name]
        reach_memo[name] = set()
        reached = set()
        for net in outputs(name):
            for sink, _ in sinks[net]:
                cell = libraries[netlist[sink][0]]
                if sink in in_clock:
                    reached |= clock_reach(sink)
                elif cell["macro"]:
                    reached.add(sink)
                else:
                    reached.add(None)
        reach_memo[name] = reached
        return reached

    def group(name):
        library = libraries[netlist[name][0]]
        if library["macro"]:
            return "macro"
        if name in in_clock:
            return "clock"
        if library["sequential"]:
            return "register"
        return "combinational"

    # Owner of each standard cell
    def owner(name):
        unit = hierarchy(name, depth)
        if unit is not None:
            return unit
        if name in in_clock:
            return MACRO_BRANCH if None not in clock_reach(name) and clock_reach(name) else CLOCK_TREE
        if SPARE.match(name):
            return SPARES
        if PORT_BUFFER.match(name):
            return PORT_BUFFERS
        if HOLD_BUFFER.match(name):
            return HOLD_BUFFERS
        if UNNAMED.match(name):
            return None
        if libraries[netlist[name][0]]["sequential"]:
            return TOP
        if REPAIR_BUFFER.match(name):
            return REPAIR_BUFFERS
        return TOP

    # An unnamed cell belongs to the units of the cells that its output
    # reaches, through other unnamed cells and layout buffers, in shares.
    share_memo = {}

    def shares(name):
        if name in share_memo:
            return share_memo[name]
        share_memo[name] = {}
        weights = defaultdict(float)
        count = 0
        for net in outputs(name):
            if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                weights[PORTS] += 1.0
                count += 1
            for sink, _ in sinks[net]:
                count += 1
                sink_owner = owner(sink)
                if sink_owner is None or (sink_owner in LAYOUT_ROWS and sink_owner != SPARES):
                    for unit, weight in shares(sink).items():
                        weights[unit] += weight
                else:
                    weights[sink_owner] += 1.0
        total = sum(weights.values())
        result = {unit: weight / total for unit, weight in weights.items()} if total else {}
        share_memo[name] = result
        return result

    sys.setrecursionlimit(max(10000, 4 * len(netlist)))

    units = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(lambda: defaultdict(float))
    macros = []
    for name, power in instances.items():
        if name not in netlist:
            # Fill, taps and decaps are not in the netlist.
            units["(fill, taps and decaps)"]["cells"] += 1
            units["(fill, taps and decaps)"]["combinational"] += power["total"]
            kinds["combinational"]["internal"] += power["internal"]
            kinds["combinational"]["switching"] += power["switching"]
            kinds["combinational"]["leakage"] += power["leakage"]
            continue
        kind = group(name)
        for part in ("internal", "switching", "leakage"):
            kinds[kind][part] += power[part]
        if kind == "macro":
            macros.append(name)
            continue
        unit = owner(name)
        if unit is None:
            split = shares(name) or {UNATTRIBUTED: 1.0}
            for target, weight in split.items():
                units[target][kind] += weight * power["total"]
                units[target]["attributed"] += weight * power["total"]
                units[target]["cells"] += weight
        else:
            units[unit][kind] += power["total"]
            units[unit]["cells"] += 1

    # Sign-off's groups and kinds must add up, and the instances must
    # give them again.
    groups = [
        ("clock network", figures["clock_power_mw"]),
        ("registers", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("macros", figures["macro_power_mw"]),
        ("pads", figures["pad_power_mw"]),
    ]
    group_sum = sum(value for _, value in groups)
    if not close(group_sum, figures["power_mw"]):
        raise ProfileError(f"sign-off's groups add up to {group_sum:.4f} mW, not its power_mw {figures['power_mw']:.4f} mW")
    cell_kinds = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    estimate_total = figures["power_mw"] - cell_kinds
    listed = sum(power["total"] for power in instances.values())
    if not close(listed, cell_kinds):
        raise ProfileError(f"power/instances.tsv adds up to {listed:.4f} mW, sign-off's internal + switching + leakage to "
                           f"{cell_kinds:.4f} mW, so the file is truncated or from another run")
    for part in ("internal", "switching", "leakage"):
        mine = sum(kinds[kind][part] for kind in kinds)
        if not close(mine, figures[f"{part}_power_mw"]):
            raise ProfileError(f"the instances' {part} power is {mine:.4f} mW, sign-off's {figures[f'{part}_power_mw']:.4f} mW")
    checks = [("clock", "clock_power_mw"), ("register", "sequential_power_mw"), ("combinational", "combinational_power_mw")]
    for kind, figure in checks:
        mine = sum(kinds[kind].values())
        if not close(mine, figures[figure]):
            raise ProfileError(f"the instances classed as {kind} add up to {mine:.4f} mW, sign-off's {figure} is "
                               f"{figures[figure]:.4f} mW")
    macro_liberty = sum(kinds["macro"].values())
    if not close(macro_liberty + estimate_total, figures["macro_power_mw"]):
        raise ProfileError(f"macros give {macro_liberty:.4f} mW by Liberty and {estimate_total:.4f} mW of estimates, "
                           f"sign-off's macro_power_mw is {figures['macro_power_mw']:.4f} mW")

    estimates = {}
    if config:
        by_cell = macro_estimates(config)
        estimates = {name: by_cell.get(instances[name]["cell"], 0.0) for name in macros}
        if not close(sum(estimates.values()), estimate_total):
            raise ProfileError(f"the configuration's per-macro estimates give {sum(estimates.values()):.4f} mW, "
                               f"the run added {estimate_total:.4f} mW")

    branches = defaultdict(float)
    for name in in_clock:
        reached = clock_reach(name)
        if hierarchy(name, depth) is None and len(reached) == 1 and None not in reached:
            branches[next(iter(reached))] += instances[name]["total"]

    return {
        "report": report, "figures": figures, "status": status, "items": items, "groups": groups,
        "kinds": kinds, "estimate_total": estimate_total, "units": units, "macros": macros,
        "instances": instances, "estimates": estimates, "branches": branches, "macro_liberty": macro_liberty,
    }


# Text tables
def table(headers, rows, formats):
    cells = [headers] + [[fmt.format(value) if not isinstance(value, str) else value
                          for fmt, value in zip(formats, row)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    for index, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def render(profile, run, config, depth):
    figures = profile["figures"]
    total = figures["power_mw"]
    source = f"configuration {config}" if config else f"design {profile['report'].get('name', '?')}"
    out = [f"Generated by scripts/power_profile.py from sign-off run {run.name} ({source})", ""]
    out.append(f"Sign-off power check: {profile['status']}")
    out.extend(f"  {item}" for item in profile["items"])
    out.append(f"power_mw {total:.3f} mW over workload_ns {figures['workload_ns']:.3f} ns")
    out.append("")

    def share(value):
        return 100.0 * value / total if total else 0.0

    out.append("By group (sign-off's figures)")
    rows = []
    for name, value in profile["groups"]:
        if name == "macros":
            rows.append(["macros, Liberty", profile["macro_liberty"], share(profile["macro_liberty"])])
            rows.append(["macros, per-macro estimates", profile["estimate_total"], share(profile["estimate_total"])])
        else:
            rows.append([name, value, share(value)])
    rows.append(["total", sum(row[1] for row in rows), share(sum(row[1] for row in rows))])
    out.append(table(["group", "mW", "%"], rows, ["{}", "{:.3f}", "{:.1f}"]))
    out.append("")

    out.append("By kind")
    rows = [[part, figures[f"{part}_power_mw"], share(figures[f"{part}_power_mw"])]
            for part in ("internal", "switching", "leakage")]
    rows.append(["per-macro estimates (no kind)", profile["estimate_total"], share(profile["estimate_total"])])
    rows.append(["total", sum(row[1] for row in rows), share(sum(row[1] for row in rows))])
    out.append(table(["kind", "mW", "%"], rows, ["{}", "{:.3f}", "{:.1f}"]))
    out.append("")

    out.append("Groups by kind (from the instances)")
    labels = [("clock", "clock network"), ("register", "registers"), ("combinational", "combinational"),
              ("macro", "macros")]
    rows = []
    for kind, label in labels:
        parts = profile["kinds"][kind]
        estimate = profile["estimate_total"] if kind == "macro" else 0.0
        rows.append([label, parts["internal"], parts["switching"], parts["leakage"], estimate,
                     parts["internal"] + parts["switching"] + parts["leakage"] + estimate])
    out.append(table(["group", "internal", "switching", "leakage", "estimates", "total mW"], rows,
                     ["{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"]))
    out.append("")

    out.append(f"Standard cells by unit (hierarchy depth {depth}; unnamed synthesized cells shared among the "
               "units that their outputs reach)")
    rows = []
    for unit, parts in profile["units"].items():
        value = parts["clock"] + parts["register"] + parts["combinational"]
        rows.append([unit, math.floor(parts["cells"] + 0.5), parts["clock"], parts["register"], parts["combinational"],
                     parts["attributed"], value, share(value)])
    rows.sort(key=lambda row: (-row[6], row[0]))
    cells_total = sum(row[6] for row in rows)
    rows.append(["total", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows), sum(row[5] for row in rows), cells_total, share(cells_total)])
    out.append(table(["unit", "cells", "clock", "registers", "comb", "of which shared", "total mW", "%"], rows,
                     ["{}", "{}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.2f}"]))
    out.append("")

    out.append("Macros")
    rows = []
    instances = profile["instances"]
    for name in profile["macros"]:
        power = instances[name]
        estimate = profile["estimates"].get(name)
        value = power["total"] + (estimate or 0.0)
        rows.append([name, power["cell"], power["internal"], power["switching"], power["leakage"],
                     "-" if estimate is None else estimate, value, share(value), profile["branches"].get(name, 0.0)])
    rows.sort(key=lambda row: (-row[6], row[0]))
    macro_total = sum(row[6] for row in rows)
    if not profile["estimates"]:
        rows.append(["estimates, not split", "", 0.0, 0.0, 0.0, profile["estimate_total"], profile["estimate_total"],
                     share(profile["estimate_total"]), 0.0])
        macro_total += profile["estimate_total"]
    rows.append(["total", "", sum(row[2] for row in rows), sum(row[3] for row in rows), sum(row[4] for row in rows),
                 profile["estimate_total"], macro_total, share(macro_total), sum(row[8] for row in rows)])
    out.append(table(["macro", "cell", "internal", "switching", "leakage", "estimate", "total mW", "%",
                      "own clock buffer"], rows,
                     ["{}", "{}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.3f}", "{:.4f}", "{:.2f}", "{:.4f}"]))
    out.append("")

    whole = cells_total + macro_total
    if not close(whole, total):
        raise ProfileError(f"units and macros add up to {whole:.4f} mW, sign-off's power_mw is {total:.4f} mW")
    out.append(f"Units and macros add up to {whole:.3f} mW; sign-off's power_mw is {total:.3f} mW.")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the --out folder of a sign-off run with power")
    parser.add_argument("--config", help="the run's sign-off configuration, for the per-macro estimates")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy in a unit's name")
    parser.add_argument("--output", type=Path, help="write the profile here instead of to standard output")
    args = parser.parse_args()
    try:
        if not args.run.is_dir():
            raise ProfileError(f"{args.run} is not a folder")
        profile = build_profile(args.run, args.depth, args.config)
        text = render(profile, args.run.resolve(), args.config, args.depth)
    except (ProfileError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power_profile: FAIL: {error}", file=sys.stderr)
        return 1
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
