#!/usr/bin/env python3
# Scan chain tracer for the chip netlist

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "cxp_rx_phy.sv"),
]
CHAINS = 2
SHIFT_PERIOD_NS = 50.0
INPUT_DELAY_NS = 10.0
STROBE_NS = 40.0

PASS_THROUGH = {
    "buf": ("A", "X", 0),
    "dlygate": ("A", "X", 0),
    "inv": ("A", "Y", 1),
}


def fail(message):
    print(f"scan: trace failed, {message}")
    sys.exit(1)


def cell_kind(master):
    for kind in ("sdf", "dll", "buf", "dlygate", "inv", "mux2", "lgcp", "slgcp", "IOPadIn", "IOPadOut"):
        if master.startswith("sg13g2_" + kind):
            return kind
    return "other"


# Read the output pins of every cell and macro model
def read_outputs():
    outputs = {}
    for path in MODELS:
        if not os.path.isfile(path):
            fail(f"no model at {path}")
        module = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
            match = re.match(r"\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(",") if name.strip())
    return outputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


# Parse instances as (master, name, {pin: net}) with the text span of each pin
class Netlist:
    STATEMENT = re.compile(r"(?ms)^\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);")
    PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")

    def __init__(self, path, outputs):
        self.text = open(path).read()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.spans = {}
        self.statements = {}
        for match in self.STATEMENT.finditer(self.text):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            name = clean(match.group(2))
            pins = {}
            for pin in self.PIN.finditer(match.group(3)):
                connection = pin.group(2).strip()
                if not connection:
                    continue
                nets = [clean(net) for net in connection.strip("{}").split(",")] if connection.startswith("{") \
                    else [clean(connection)]
                pins[pin.group(1)] = nets[0] if len(nets) == 1 else nets
                self.spans[(name, pin.group(1))] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
                for net in nets:
                    if pin.group(1) in outputs.get(master, ()):
                        self.drivers.setdefault(net, []).append((name, pin.group(1)))
                    else:
                        self.loads.setdefault(net, []).append((name, pin.group(1)))
            self.instances[name] = (master, pins)
            self.statements[name] = (match.start(), match.end())
        if not self.instances:
            fail(f"no instances in {path}")

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def pad(self, port, pin):
        for name, pad_pin in self.loads.get(port, []) + self.drivers.get(port, []):
            if pad_pin == "pad" and self.master(name).startswith("sg13g2_IOPad"):
                net = self.net(name, pin)
                if net is None:
                    fail(f"pad {name} of {port} has no {pin} net")
                return name, net
        fail(f"no pad on port {port}")


# Follow a net through buffers and inverters, returning loads with their inversion
def fan_out(netlist, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            kind = cell_kind(netlist.master(name))
            if kind in PASS_THROUGH and pin == PASS_THROUGH[kind][0]:
                output = netlist.net(name, PASS_THROUGH[kind][1])
                if output:
                    stack.append((output, inverted ^ PASS_THROUGH[kind][2]))
            else:
                found.append((name, pin, inverted))
    return found


# Walk a net back through buffers and inverters to the cell that drives it
def root(netlist, net):
    inverted = 0
    for _ in range(64):
        driver = netlist.driver(net) if net else None
        if driver is None:
            return None, inverted
        cell, _ = driver
        kind = cell_kind(netlist.master(cell))
        if kind not in PASS_THROUGH:
            return cell, inverted
        inverted ^= PASS_THROUGH[kind][2]
        net = netlist.net(cell, PASS_THROUGH[kind][0])
    return None, inverted


# Walk a clock pin back to the cell at the root of its tree, counting inversions
def clock_edge(netlist, name, pin):
    inverted = 0
    net = netlist.net(name, pin)
    for _ in range(64):
        if net is None:
            return "none", inverted
        driver = netlist.driver(net)
        if driver is None:
            return net, inverted
        cell, _ = driver
        kind = cell_kind(netlist.master(cell))
        if kind in PASS_THROUGH:
            inverted ^= PASS_THROUGH[kind][2]
            net = netlist.net(cell, PASS_THROUGH[kind][0])
        elif kind in ("lgcp", "slgcp"):
            net = netlist.net(cell, "CLK")
        else:
            return cell, inverted
    fail(f"clock of {name} deeper than 64 cells")


# Find the mux that drives out_data[chain] through buffers
def output_mux(netlist, chain):
    _, net = netlist.pad(f"out_data[{chain}]", "c2p")
    for _ in range(64):
        driver = netlist.driver(net)
        if driver is None:
            fail(f"out_data[{chain}] has no single driver")
        cell, _ = driver
        kind = cell_kind(netlist.master(cell))
        if kind == "buf" or kind == "dlygate":
            net = netlist.net(cell, "A")
        elif kind == "mux2":
            return cell
        else:
            fail(f"out_data[{chain}] is driven by {netlist.master(cell)} {cell}, not a mux")
    fail(f"out_data[{chain}] buffer path too deep")


# Follow a chain from its scan_in pad through SCD pins and lockup latches to its output mux
def trace(netlist, chain):
    pad, net = netlist.pad(f"scan_in[{chain}]", "p2c")
    mux = output_mux(netlist, chain)
    elements = []
    visited = set()
    inverted = 0
    while True:
        steps = []
        for name, pin, parity in fan_out(netlist, net):
            kind = cell_kind(netlist.master(name))
            if (kind == "sdf" and pin == "SCD") or (kind == "dll" and pin == "D") or (name == mux and pin == "A1"):
                steps.append((name, pin, parity))
        if len(steps) != 1:
            where = elements[-1][0] if elements else pad
            listing = ", ".join(f"{name}.{pin}" for name, pin, _ in steps) or "nothing"
            fail(f"chain {chain} after {where} reaches {listing}")
        name, pin, parity = steps[0]
        inverted ^= parity
        if name == mux:
            return {"pad": pad, "mux": mux, "elements": elements, "inverted": inverted}
        if name in visited:
            fail(f"chain {chain} loops at {name}")
        visited.add(name)
        if cell_kind(netlist.master(name)) == "sdf":
            _, edge = clock_edge(netlist, name, "CLK")
            elements.append((name, "flop", "fall" if edge else "rise"))
        else:
            _, edge = clock_edge(netlist, name, "GATE_N")
            elements.append((name, "latch", "open-high" if edge else "open-low"))
        net = netlist.net(name, "Q")
        if net is None:
            fail(f"chain {chain} stops at {name}, which has no Q net")


# Shift cycles from the drive of a bit on scan_in to the strobe that sees it on out_data
def latency(elements):
    period = SHIFT_PERIOD_NS
    time = INPUT_DELAY_NS
    for _, kind, edge in elements:
        if kind != "flop":
            continue
        offset = 0.0 if edge == "rise" else period / 2
        cycles = int((time - offset) // period) + 1
        time = cycles * period + offset
    cycles = 0
    while cycles * period + STROBE_NS <= time:
        cycles += 1
    return cycles


# Keep the cells that can reach one chain in shift mode. A scan flop with its
# scan enable high ignores D, and a mux selected by test_mode ignores its
# functional input, so those inputs are left open and their logic is dropped.
def cone_edits(netlist, chain, found, outputs):
    stack = [element[0] for element in found["elements"]]
    stack.append(netlist.pad(f"out_data[{chain}]", "c2p")[0])
    test_mode = netlist.pad("test_mode", "p2c")[0]
    ignored = {}
    for name, (master, _) in netlist.instances.items():
        kind = cell_kind(master)
        if kind == "sdf":
            ignored[name] = {"D"}
        elif kind == "mux2":
            source, inverted = root(netlist, netlist.net(name, "S"))
            if source == test_mode:
                ignored[name] = {"A1" if inverted else "A0"}
    kept = set()
    while stack:
        name = stack.pop()
        if name in kept:
            continue
        kept.add(name)
        master, pins = netlist.instances[name]
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()) or pin in ignored.get(name, ()):
                continue
            for net in nets if isinstance(nets, list) else [nets]:
                for driver, _ in netlist.drivers.get(net, []):
                    stack.append(driver)
    edits = []
    for name, span in netlist.statements.items():
        if name not in kept:
            edits.append((span[0], span[1], ""))
    for name in kept:
        for pin in ignored.get(name, ()):
            if (name, pin) in netlist.spans:
                start, end = netlist.spans[(name, pin)]
                edits.append((start, end, ""))
    print(f"scan: {len(kept)} of {len(netlist.instances)} instances can reach chain {chain} in shift mode")
    return edits


# Write the netlist with its edits, leaving out those inside a dropped cell
def write(netlist, edits, path):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            continue
        pieces.append(netlist.text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(netlist.text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


# Rewire one scan input to skip the flop ahead of it
def break_chain(netlist, chains):
    elements = [element for element in chains[0]["elements"] if element[1] == "flop"]
    victim = elements[len(elements) // 2]
    skipped = elements[len(elements) // 2 - 1]
    source = netlist.net(skipped[0], "SCD")
    start, end = netlist.spans[(victim[0], "SCD")]
    net = source if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", source) else f"\\{source} "
    print(f"scan: fault, {victim[0]}.SCD now taken from {source}, skipping {skipped[0]}")
    return [(start, end, net)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the bench arguments here")
    parser.add_argument("--listing", help="write every chain element here")
    parser.add_argument("--broken", action="store_true", help="skip one flop of chain 0 in the netlist written")
    parser.add_argument("--write", help="write the netlist to simulate for each chain here, {chain} in the name")
    parser.add_argument("--cone", action="store_true", help="keep only the cells that can reach that chain")
    arguments = parser.parse_args()

    outputs = read_outputs()
    netlist = Netlist(arguments.netlist, outputs)
    flops = sum(1 for master, _ in netlist.instances.values() if cell_kind(master) == "sdf")
    print(f"scan: {len(netlist.instances)} instances, {flops} scan flops in {arguments.netlist}")

    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    plusargs = []
    listing = []
    on_chains = 0
    for chain, found in enumerate(chains):
        elements = found["elements"]
        length = sum(1 for element in elements if element[1] == "flop")
        latches = len(elements) - length
        falling = sum(1 for element in elements if element[2] == "fall")
        cycles = latency(elements)
        on_chains += length
        print(f"scan: chain {chain}, {length} flops ({falling} on the falling edge), {latches} lockup latches, "
              f"{'inverting' if found['inverted'] else 'not inverting'}, {cycles} shift cycles from "
              f"{found['pad']} to {found['mux']}")
        plusargs += [f"+length{chain}={cycles}", f"+invert{chain}={found['inverted']}"]
        listing += [f"chain {chain} {index} {name} {kind} {edge}" for index, (name, kind, edge) in enumerate(elements)]
    if on_chains != flops:
        fail(f"{on_chains} flops on the chains, {flops} in the netlist")
    print(f"scan: every one of the {flops} scan flops is on a chain")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    if arguments.listing:
        with open(arguments.listing, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    edits = []
    if arguments.broken:
        edits += break_chain(netlist, chains)
    if arguments.write:
        for chain, found in enumerate(chains):
            cone = cone_edits(netlist, chain, found, outputs) if arguments.cone else []
            write(netlist, edits + cone, arguments.write.format(chain=chain))


if __name__ == "__main__":
    main()
