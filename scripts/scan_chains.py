#!/usr/bin/env python3
"""Trace every scan chain of a flat netlist from its scan_in to its scan_out."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
ASYNC_FLOP = re.compile(r"^DFFASR")
LOCKUP = re.compile(r"^DLL")
SCAN_MUX = re.compile(r"^AO22x")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_PORTS = ("clk", "hclk")


def net_name(text):
    return text.strip() if text else None


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()

    instances = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None:
                loads[net].append((name, pin))

    # An assign joins two nets, and a port's bit is a net of its own name
    aliases = defaultdict(list)
    for target, source in ASSIGN.findall(text):
        aliases[net_name(source)].append(net_name(target))
    return instances, loads, aliases


def clock_drivers(instances, aliases):
    """Net to the net that drives it, through the clock tree's buffers, inverters and gates."""
    drivers = {}
    for name, (master, pins) in instances.items():
        if BUFFER.match(master) or INVERTER.match(master):
            drivers[pins.get("Y")] = pins.get("A")
        elif CLOCK_GATE.match(master):
            drivers[pins.get("GCLK")] = pins.get("CLK")
    for source, targets in aliases.items():
        for target in targets:
            drivers[target] = source
    return drivers


class Tracer:
    def __init__(self, instances, loads, aliases):
        self.instances = instances
        self.loads = loads
        self.aliases = aliases
        self.drivers = clock_drivers(instances, aliases)

    def domain(self, name):
        """Clock port behind the cell's clock pin, or None."""
        net = self.instances[name][1].get("CLK")
        seen = set()
        while net is not None and net not in seen:
            if net in CLOCK_PORTS:
                return net
            seen.add(net)
            net = self.drivers.get(net)
        return None

    def sinks(self, net):
        """Scan path stops behind a net, through buffers, inverters and assigns."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), inverted))
            for alias in self.aliases.get(current, []):
                stack.append((alias, inverted))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", name, inverted))
                elif SCAN_MUX.match(master) and pin == "A2":
                    flop = self.muxed_flop(pins.get("Y"))
                    if flop is not None:
                        found.append(("flop", flop[0], inverted ^ flop[1]))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((pins.get("Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((pins.get("Y"), inverted ^ 1))
        return found

    def muxed_flop(self, net):
        """Flop with an asynchronous reset whose D the mux drives, if any."""
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if ASYNC_FLOP.match(master) and pin == "D":
                    return name, inverted
                if BUFFER.match(master) and pin == "A":
                    stack.append((pins.get("Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((pins.get("Y"), inverted ^ 1))
        return None

    def output(self, name):
        master, pins = self.instances[name]
        if LOCKUP.match(master):
            return pins.get("Q"), 0
        return pins.get("QN"), 1

    def trace(self, index, limit):
        """Flops in order, the inversion from scan_in to scan_out, lockups, and the fault if any."""
        net = f"scan_in[{index}]"
        flops = []
        inversion = 0
        lockups = 0
        previous_domain = None
        latched = False
        while True:
            found = self.sinks(net)
            if len(found) != 1:
                stops = ", ".join(str(item[1]) for item in found) or "nothing"
                return flops, inversion, lockups, f"branches to {stops} after {len(flops)} flops"
            kind, name, inverted = found[0]
            inversion ^= inverted
            if kind == "port":
                if name != index:
                    return flops, inversion, lockups, f"ends at scan_out[{name}]"
                return flops, inversion, lockups, None

            # Fabric flops first, then core flops behind a latch that the fabric clock holds
            domain = self.domain(name)
            if domain is None:
                return flops, inversion, lockups, f"{name} has no clock from a clock port"
            if kind == "lockup":
                lockups += 1
                if previous_domain != "hclk" or latched:
                    return flops, inversion, lockups, f"lockup {name} after {previous_domain} flops"
                latched = True
            else:
                if previous_domain == "clk" and domain == "hclk":
                    return flops, inversion, lockups, f"{name} is an hclk flop after clk flops"
                if previous_domain == "hclk" and domain == "clk" and not latched:
                    return flops, inversion, lockups, f"{name} follows hclk flops with no lockup"
                if latched and domain != "clk":
                    return flops, inversion, lockups, f"lockup before {domain} flop {name}"
                latched = False
                flops.append(name)
            previous_domain = domain
            if len(flops) > limit:
                return flops, inversion, lockups, "loops"
            net, inverted = self.output(name)
            inversion ^= inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("table", help="memory file for the bench")
    arguments = parser.parse_args()

    instances, loads, aliases = read_netlist(arguments.netlist)
    all_flops = sorted(name for name, (master, _) in instances.items() if FLOP.match(master))
    tracer = Tracer(instances, loads, aliases)

    owner = {}
    rows = []
    faults = 0
    for index in range(CHAIN_COUNT):
        flops, inversion, lockups, fault = tracer.trace(index, len(all_flops))
        for name in flops:
            if name in owner:
                print(f"chain {index}: {name} is also on chain {owner[name]}")
                faults += 1
            owner.setdefault(name, index)

        # A broken chain goes to the bench with length 0, so that it fails there too
        length = 0 if fault else len(flops)
        rows.append((length, inversion))
        state = f"FAULT, {fault}" if fault else "traced"
        fabric = sum(tracer.domain(name) == "hclk" for name in flops)
        print(
            f"chain {index:2d}: {len(flops):4d} flops, {fabric:3d} on hclk, {lockups} lockup, "
            f"inversion {inversion}, {state}"
        )
        faults += bool(fault)

    missing = [name for name in all_flops if name not in owner]
    for name in missing[:10]:
        print(f"not on any chain: {name}")
    print(f"{len(all_flops)} flops, {len(owner)} on chains, {len(missing)} on none, {faults} chain faults")

    with open(arguments.table, "w") as stream:
        stream.write("// flops in the netlist\n")
        stream.write(f"{len(all_flops):08x}\n")
        stream.write("// length and inversion of each chain\n")
        for length, inversion in rows:
            stream.write(f"{length:08x} {inversion:08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
