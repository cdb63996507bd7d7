#!/usr/bin/env python3
"""Short excerpt of a sign-off run's worst func setup path at SS and hold path at FF,
and of its worst register-to-register and crossing setup paths at SS."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
SUMMARY = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|library hold time)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
END_ROW = re.compile(r"^(\S+) \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SCAN_PIN = re.compile(r"(^|/)(scan_in\[|scan_out\[|scan_en$|test_mode$)|/SI$")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def paths(text, source):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = next((SLACK.match(line) for line in block.splitlines() if SLACK.match(line)), None)
        if not slack:
            fail(f"{source}: a path without a slack line")
        found.append((float(slack.group(1)), block))
    if not found:
        fail(f"{source}: no path")
    return found


def summarize(block, kind, boundary=None):
    lines = block.splitlines()
    start = lines[0].split(": ", 1)[1]
    end = next(line for line in lines if line.startswith("Endpoint: ")).split(": ", 1)[1]
    start_cell = start.split(" (")[0] + "/"
    end_cell = end.split(" (")[0] + "/"
    group = next((line for line in lines if line.startswith("Path Group: ")), "Path Group: ?").split(": ", 1)[1]
    launch_done = False
    launch_clock = capture_clock = None
    stages = []
    arrival = None
    in_capture = False
    for line in lines:
        if "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0])
            in_capture = True
            continue
        match = ROW.match(line)
        if not match:
            continue
        delay, time, pin, cell = float(match.group(4)), float(match.group(5)), match.group(7), match.group(8)
        # Macros and the partition's view have clock pins of other names.
        if in_capture and pin.startswith(end_cell):
            capture_clock = time
            continue
        if not launch_done and pin.startswith(start_cell):
            launch_clock = time
            launch_done = True
            continue
        if pin.endswith("/CLK") or pin.endswith("/CLK)"):
            if in_capture:
                capture_clock = time
            else:
                launch_clock = time
                launch_done = True
            continue
        if launch_done and not in_capture and cell:
            stages.append((delay, pin, cell))
    extras = {}
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            extras[match.group(3)] = float(match.group(1))
    slack = float(next(SLACK.match(line) for line in lines if SLACK.match(line)).group(1))
    out = [f"{kind}: {start} -> {end} (group {group})",
           f"  slack {slack * 1000:+.1f} ps"]
    from_port = "(input port" in start
    if launch_clock is not None:
        if from_port:
            out.append(f"  clock arrival that the input budget counts from {launch_clock * 1000:.1f} ps")
        else:
            out.append(f"  launch clock at the start register {launch_clock * 1000:.1f} ps")
    if arrival is not None and launch_clock is not None:
        budget = ", input budget included" if from_port else ""
        out.append(f"  data path {(arrival - launch_clock) * 1000:.1f} ps through {len(stages)} cells{budget}")
    if capture_clock is not None:
        out.append(f"  capture clock at the end register {capture_clock * 1000:.1f} ps")
    for name, value in extras.items():
        out.append(f"  {name} {value * 1000:+.1f} ps")
    if boundary:
        crossed = next((pin for _, pin, _ in stages if re.match(boundary, pin)), None)
        if crossed is None:
            fail(f"{kind}: no pin matching {boundary} on the path from {start}")
        out.append(f"  partition pin {crossed}")
    biggest = sorted(stages, key=lambda stage: -stage[0])[:5]
    if biggest:
        out.append("  largest stages: " + ", ".join(f"{cell} {delay * 1000:.1f} ps" for delay, _, cell in biggest))
    return out


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def session(run, mode):
    report = run / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    try:
        record = json.loads(report.read_text())
        level = record["top"]
        recorded = record["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"{report}: cannot read the run's level and inputs ({error})")
    if level not in ("mgt_lookup", "mgt_top"):
        fail(f"{report}: no level called '{level}'")

    # Inputs as the run recorded them
    # The level's SDC, release 1.0's or a grade's (constraints/LEVEL_GRADE.sdc)
    sdcs = [name for name in recorded if re.fullmatch(rf"constraints/{level}(_\w+)?\.sdc", name)]
    if len(sdcs) != 1:
        fail(f"{report}: {len(sdcs)} SDC files of {level} among the inputs, not one")
    sdc = sdcs[0]
    checked = [sdc]
    env = dict(os.environ, WORST_LEVEL=level, WORST_MODE=mode, WORST_RUN=str(run.resolve()), WORST_SDC=str(ROOT / sdc))
    updated_kit = any(name.startswith("build/kit/") for name in recorded)
    lib_dir = ROOT / "build/kit/asap7/lib/NLDM" if updated_kit else FLOW_HOME / "platforms/asap7/lib/NLDM"
    env["WORST_LIB_DIR"] = str(lib_dir)
    if level == "mgt_top":
        views = [name for name in recorded if re.fullmatch(r"build/mgt_lookup(_\w+)?/\w*views/mgt_lookup_slow\.lib", name)]
        if len(views) != 1:
            fail(f"{report}: {len(views)} slow views of mgt_lookup among the inputs, not one")
        checked.extend(views)
        env["WORST_VIEW"] = str(ROOT / views[0])
    for name in checked:
        path = ROOT / name
        if name not in recorded:
            fail(f"{report}: {name} is not among the run's inputs")
        if not path.is_file():
            fail(f"missing {path}")
        if sha256(path) != recorded[name]:
            fail(f"{name} has changed since run {run.name}")
    for name in ("layout/final.odb", "parasitics/SS.spef"):
        if not (run / name).is_file():
            fail(f"missing {run / name}")
    if not lib_dir.is_dir():
        fail(f"missing {lib_dir}")

    # Timing session
    log = ROOT / "build/worst_paths" / f"{run.name}_{mode}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-threads", "4", "-no_splash", "-no_init", "-exit", str(ROOT / "scripts/worst_paths.tcl")]
    with log.open("w") as out:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "\nKind: end" not in text:
        fail(f"the timing session of run {run.name} failed (exit {result.returncode}), see {log}")
    parts = re.split(r"(?m)^Kind: (\w+)$", text)
    sections = dict(zip(parts[1::2], parts[2::2]))
    for kind in ("any", "register", "crossing"):
        if kind not in sections:
            fail(f"{log}: no section '{kind}'")
        if "No paths found" in sections[kind]:
            fail(f"{log}: no path of kind '{kind}'")
    return level, sections, log


def end_pin(block):
    pin = None
    for line in block.splitlines():
        if "data arrival time" in line:
            return pin
        match = ROW.match(line)
        if match:
            pin = match.group(7)
    return pin


def flat(log, mode):
    if not log.is_file():
        fail(f"missing {log}")
    text = log.read_text()
    if not re.search(rf"(?m)^Flat timing {mode} slow: setup ", text):
        fail(f"{log}: not a finished flat timing log of {mode} at SS")
    name = os.path.relpath(os.path.abspath(log), ROOT)
    if name.startswith(".."):
        name = log
    out = [f"Flat timing across the hierarchy, the partitions read as netlists, {mode} at SS, from {name}:"]

    # Worst setup path of each group
    worst = {}
    for slack, block in paths(text, log):
        if "Path Type: max" not in block:
            continue
        lines = block.splitlines()
        start = lines[0].split(": ", 1)[1]
        end = next(line for line in lines if line.startswith("Endpoint: ")).split(": ", 1)[1]
        group = next((line for line in lines if line.startswith("Path Group: ")), "Path Group: ?").split(": ", 1)[1]
        pin = end_pin(block)
        if pin is None:
            fail(f"{log}: no end pin on the path from {start}")
        register = "(input port" not in start and "(output port" not in end and not SCAN_PIN.search(pin)
        worst[group] = (slack, start, end, register)
    if not worst:
        fail(f"{log}: no setup path")
    registers = [(slack, start, end, group) for group, (slack, start, end, register) in worst.items() if register]
    others = min((slack for slack, _, _, register in worst.values() if not register), default=float("inf"))
    if registers and min(registers)[0] <= others:
        slack, start, end, group = min(registers)
        out.append(f"  worst register-to-register setup {slack:+.1f} ps: {start} -> {end} (group {group})")
    else:
        lowest = min(slack for slack, _, _, _ in worst.values())
        out.append(f"  worst register-to-register setup: not in the log, which holds only the worst setup path of "
                   f"each group, so it is only known to be at least {lowest:+.1f} ps")

    # Ends of the worst paths through the partitions' pins
    ends = {}
    group = None
    for line in text.splitlines():
        header = re.match(r"^(max_delay/setup|min_delay/hold) group (\S+)$", line)
        if header:
            group = header.group(2) if header.group(1) == "max_delay/setup" else None
            continue
        if line.startswith("Startpoint: "):
            break
        match = END_ROW.match(line)
        if match and group:
            ends.setdefault(group, []).append((float(match.group(4)), match.group(1)))
    if not ends:
        fail(f"{log}: no list of setup ends through the partitions' pins")
    known = [(slack, end) for rows in ends.values() for slack, end in rows if not SCAN_PIN.search(end)]
    bound = min((max(rows)[0] for rows in ends.values() if all(SCAN_PIN.search(end) for _, end in rows)),
                default=float("inf"))
    if known and min(known)[0] <= bound:
        slack, end = min(known)
        out.append(f"  worst crossing setup {slack:+.1f} ps at {end} (the log names no start point)")
    else:
        lowest = min([bound] + [slack for slack, _ in known])
        out.append(f"  worst crossing setup: not in the log, which lists only the worst ends through the partitions' "
                   f"pins, all of them scan, so it is only known to be at least {lowest:+.1f} ps")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--flat", type=Path, help="flat timing log of the same release at SS, for the top")
    args = parser.parse_args()
    out = [f"Generated by scripts/worst_paths.py from sign-off run {args.run.name}, mode {args.mode}."]
    reports = {}
    for kind, corner, name in (("Worst setup at SS", "SS", "setup.rpt"), ("Worst hold at FF", "FF", "hold.rpt")):
        report = args.run / "timing" / args.mode / corner / name
        if not report.is_file():
            fail(f"missing {report}")
        reports[name] = paths(report.read_text(), report)
        slack, block = min(reports[name], key=lambda item: item[0])
        out.extend(summarize(block, kind))

    # The sign-off reports hold five paths per group, too few to find the
    # kinds below, so a timing session of our own finds them. It must give
    # the same paths as the report first.
    level, sections, log = session(args.run, args.mode)
    signoff = sorted(round(slack * 1e4) for slack, _ in reports["setup.rpt"])
    ours = sorted(round(slack * 1e4) for slack, _ in paths(sections["any"], f"{log} (any)"))
    if signoff != ours:
        fail(f"{log}: the session's worst setup paths differ from {args.run / 'timing' / args.mode / 'SS/setup.rpt'}")

    if level == "mgt_lookup":
        out.append("Register-to-register paths run from a register or macro to a register, macro or clock gate "
                   "enable, never to a scan data input. Crossings start or end at a port other than the scan and "
                   "test ports.")
        boundary = None
    else:
        out.append("Register-to-register paths run between the top's own registers, macros and clock gate enables, "
                   "never to a scan data input. Crossings pass a partition pin other than the scan and test pins, "
                   "as the partition's Liberty view times it.")
        boundary = r"u_lookup\d+/"
    out.append("Both come from a timing session on the run's layout and SS parasitics, "
               "which gives the same worst setup paths as the run's report.")
    for kind, section, through in (("Worst register-to-register setup at SS", "register", None),
                                   ("Worst crossing setup at SS", "crossing", boundary)):
        slack, block = min(paths(sections[section], f"{log} ({section})"), key=lambda item: item[0])
        out.extend(summarize(block, kind, through))
    if args.flat:
        out.extend(flat(args.flat, args.mode))
    print("\n".join(out))


if __name__ == "__main__":
    main()
