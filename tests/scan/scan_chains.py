#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and prepare it for the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

PARTITION = "mgt_lookup"
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L)\b")


class TraceError(Exception):
    pass


def cell_kind(cell):
    return cell.split("_ASAP7_75t_")[0]


def bits(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def parse(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        instances = []
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: bits(nets) for pin, nets in PIN.findall(pins)}
            instances.append((cell, instance, connections))
        if re.search(r"^\s*assign\b", body, re.M):
            raise TraceError(f"{path}: module {name} has assign statements, which the trace does not follow")
        modules[name] = {"ports": ports, "instances": instances, "text": match.group(0)}
    return modules


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}
        self.unchained = {}

    def drivers(self, module):
        result = {}
        for cell, instance, connections in self.modules[module]["instances"]:
            if cell in self.modules:
                ports = self.modules[cell]["ports"]
                for pin, nets in connections.items():
                    if ports.get(pin, ("input",))[0] != "output":
                        continue
                    msb, lsb = ports[pin][1], ports[pin][2]
                    for offset, net in enumerate(nets):
                        index = None if msb is None else msb - offset if msb >= lsb else msb + offset
                        result[net] = (cell, instance, pin, index, connections)
            else:
                for pin, nets in connections.items():
                    if pin in CELL_OUTPUTS and nets:
                        result[nets[0]] = (cell, instance, pin, None, connections)
        return result

    def pin_net(self, cell, connections, pin, index):
        msb, lsb = self.modules[cell]["ports"][pin][1:]
        nets = connections.get(pin, [])
        offset = msb - index if msb >= lsb else index - msb
        if offset >= len(nets):
            raise TraceError(f"{cell} pin {pin}[{index}] is not connected")
        return nets[offset]

    def trace(self, module):
        """Follow each scan_out[k] back to scan_in[k] through buffers, inverters, scan flops and partitions."""
        if module in self.traced:
            return self.traced[module]
        ports = self.modules[module]["ports"]
        if "scan_out" not in ports:
            raise TraceError(f"{module} has no scan_out port")
        drivers = self.drivers(module)
        width = ports["scan_out"][1] - ports["scan_out"][2] + 1
        chains = []
        owner = {}
        for chain in range(width):
            net = f"scan_out[{chain}]"
            flops, invert, path, own, seen = 0, 0, [], [], set()
            while not net.startswith("scan_in["):
                if net in seen:
                    raise TraceError(f"{module} chain {chain} loops at {net}")
                seen.add(net)
                if net not in drivers:
                    raise TraceError(f"{module} chain {chain}: net {net} has no driver")
                cell, instance, pin, index, connections = drivers[net]
                kind = cell_kind(cell)
                if cell in self.modules and pin == "scan_out":
                    inner = self.trace(cell)[index]
                    flops += inner["flops"]
                    invert ^= inner["invert"]
                    path.append((instance, index))
                    net = self.pin_net(cell, connections, "scan_in", index)
                elif FLOP.match(kind) and pin == "QN":
                    if instance in owner:
                        raise TraceError(f"{module}: {instance} is on chains {owner[instance]} and {chain}")
                    owner[instance] = chain
                    own.append(instance)
                    flops += 1
                    invert ^= 1
                    net = connections.get("SI", [""])[0]
                elif BUFFER.match(kind):
                    net = connections.get("A", [""])[0]
                elif INVERTER.match(kind):
                    invert ^= 1
                    net = connections.get("A", [""])[0]
                else:
                    raise TraceError(f"{module} chain {chain}: {instance} ({cell}) pin {pin} is not a scan element")
                if not net:
                    raise TraceError(f"{module} chain {chain}: an input of {instance} is not connected")
            if net != f"scan_in[{chain}]":
                raise TraceError(f"{module}: scan_out[{chain}] comes from {net}")
            chains.append({"flops": flops, "invert": invert, "path": path[::-1], "own": own[::-1]})
        self.unchained[module] = sorted(instance for cell, instance, _ in self.modules[module]["instances"]
                                        if FLOP.match(cell_kind(cell)) and instance not in owner)
        self.traced[module] = chains
        return chains


def cut_scan_input(text, chain_flop):
    """Disconnect the SI pin of one flop in the module text."""
    pattern = re.compile(r"(\s" + re.escape(chain_flop) + r"\s+\(.*?\.SI\()([^)]*)(\))", re.S)
    result, count = pattern.subn(r"\1\3", text, count=1)
    if count != 1:
        raise TraceError(f"flop {chain_flop} not found")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cut", metavar="CHAIN:INDEX",
                        help="in the simulation copy, disconnect SI of the INDEXth flop of the top's chain CHAIN")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for netlist in args.netlists:
            modules.update(parse(netlist))
        if args.top not in modules:
            raise TraceError(f"module {args.top} is not in {' '.join(args.netlists)}")
        if args.top != PARTITION and PARTITION not in modules:
            raise TraceError(f"{PARTITION} is not linked, so its chains can't be traced")
        tracer = Chains(modules)
        chains = tracer.trace(args.top)
    except TraceError as error:
        sys.exit(f"FAIL: {error}")

    # Simulation copy
    # The kit's models are RVT only. The L and SL cells have the same
    # function, so the copy names the R cell.
    texts = {name: module["text"] for name, module in modules.items()}
    if args.cut:
        chain, index = (int(field) for field in args.cut.split(":"))
        if index >= len(chains[chain]["own"]):
            sys.exit(f"FAIL: chain {chain} of {args.top} has no own flop {index}")
        victim = chains[chain]["own"][index]
        try:
            texts[args.top] = cut_scan_input(texts[args.top], victim)
        except TraceError as error:
            sys.exit(f"FAIL: {error}")
        print(f"cut: SI of {victim}, flop {index} of {args.top} chain {chain}")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "netlist.v").write_text("\n".join(THRESHOLD.sub("_ASAP7_75t_R", text) for text in texts.values()) + "\n")

    # Expected chains
    names = []
    for chain, found in enumerate(chains):
        crossed = "".join(f" through {instance} chain {index}" for instance, index in found["path"])
        names.append(f"scan_out[{chain}]{crossed}")
    lengths = ", ".join(str(found["flops"]) for found in chains)
    inverts = ", ".join(str(found["invert"]) for found in chains)
    quoted = ", ".join(f'"{name}"' for name in names)
    (args.out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST = {max(found['flops'] for found in chains)};\n"
        f"localparam int EXPECT_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit EXPECT_INVERT [CHAINS] = '{{{inverts}}};\n"
        f"localparam string CHAIN_NAME [CHAINS] = '{{{quoted}}};\n")
    for name, found in zip(names, chains):
        print(f"netlist: {name:40s} {found['flops']:5d} flops, {'inverting' if found['invert'] else 'non-inverting'}")
    for module, flops in tracer.unchained.items():
        if flops:
            print(f"netlist: {len(flops)} scan flops of {module} are on no chain: {' '.join(flops)}")


if __name__ == "__main__":
    main()
