# Scan chain and clock probe tracer

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__s(e?df\w+)_\d+$")
LATCH_CELL = re.compile(r"^sky130_fd_sc_hd__dl(x|rt)\w*_\d+$")
CLOCK_GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\S")


def fail(message):
    print(f"sim-trace: FAIL {message}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.sinks = {}
        self.driver = {}
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()

        # Cut the module body into statements, keeping escaped names whole
        statements = []
        current = []
        for token in TOKEN.findall(text):
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)

        # Keep the instances and their pin connections
        for tokens in statements:
            if len(tokens) < 3 or tokens[0] in ("module", "input", "output", "wire", "endmodule", "assign", "inout"):
                continue
            master, name = tokens[0], clean(tokens[1])
            if not master.startswith("sky130"):
                continue
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and index + 3 < len(tokens) and tokens[index + 2] == "(":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    pins[pin] = clean(tokens[index + 3])
                    index += 5
                else:
                    index += 1
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def output(self, name):
        for pin, net in self.cells[name][1].items():
            if pin in ("X", "Y"):
                return net
        return None

    # Follow a net through buffers and inverters to the pins that end there
    def fanout(self, net):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.sinks.get(current, []):
                master = self.master(cell)
                if pin == "DIODE":
                    continue
                if pin == "A" and BUFFER_CELL.match(master):
                    pending.append((self.output(cell), inverted))
                elif pin == "A" and INVERTER_CELL.match(master):
                    pending.append((self.output(cell), not inverted))
                else:
                    found.append((cell, pin, inverted))
        return found

    # Follow a clock pin back through buffers, inverters and clock gates to its root
    def clock_root(self, cell):
        master, pins = self.cells[cell]
        net = pins.get("CLK") or pins.get("GATE_N") or pins.get("GATE")
        for _ in range(64):
            if net not in self.driver:
                return net
            source, _pin = self.driver[net]
            kind = self.master(source)
            if BUFFER_CELL.match(kind) or INVERTER_CELL.match(kind):
                net = self.pin(source, "A")
            elif CLOCK_GATE_CELL.match(kind):
                net = self.pin(source, "CLK")
            else:
                return net
        return net


# Name a clock root by the cell that drives it, or as a port
def describe_root(netlist, net):
    if net in netlist.driver:
        return f"{net} from {netlist.driver[net][0]}"
    return net


def trace_chain(netlist, chain):
    elements = []
    net = f"scan_in[{chain}]"
    inverted = False
    visited = set()
    while True:
        ends = [end for end in netlist.fanout(net) if is_scan_end(netlist, end, chain)]
        if len(ends) != 1:
            names = ", ".join(f"{cell}/{pin}" for cell, pin, _ in ends) or "nothing"
            fail(f"chain {chain}: after {len(elements)} elements net {net} reaches {names}")
        cell, pin, flipped = ends[0]
        inverted ^= flipped
        if cell in visited:
            fail(f"chain {chain}: loop at {cell}")
        visited.add(cell)
        if pin == "B":
            return elements, inverted
        kind = "latch" if pin == "D" else "flop"
        elements.append((kind, cell, netlist.clock_root(cell)))
        net = netlist.pin(cell, "Q")
        if net is None:
            fail(f"chain {chain}: {cell} has no Q net")


def is_scan_end(netlist, end, chain):
    cell, pin, _ = end
    master = netlist.master(cell)
    if pin == "SCD" and SCAN_FLOP_CELL.match(master):
        return True
    if pin == "D" and LATCH_CELL.match(master):
        return True
    if pin == "B" and master.startswith("sky130_fd_sc_hd__and2_"):
        return drives_port(netlist, netlist.output(cell), f"scan_out[{chain}]")
    return False


def drives_port(netlist, net, port):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current == port:
            return True
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in netlist.sinks.get(current, []):
            if pin == "A" and BUFFER_CELL.match(netlist.master(cell)):
                pending.append(netlist.output(cell))
    return False


def find_cell(netlist, pattern):
    matches = [name for name in netlist.cells if re.fullmatch(pattern, name)]
    if len(matches) != 1:
        fail(f"{len(matches)} cells match {pattern}")
    return matches[0]


def write_probes(netlist, path):
    core_join = find_cell(netlist, r"u_clk\.u_switch\.u_join\.u_cell")
    probes = {
        "probe_core_clock": netlist.pin(core_join, "Y"),
        "probe_clk_sel": netlist.pin(find_cell(netlist, r"u_regs\.clk_sel(\$\S*)?"), "Q"),
        "probe_fast_enable": netlist.pin(find_cell(netlist, r"u_clk\.u_switch\.fast_enable(\$\S*)?"), "Q"),
        "probe_slow_enable": netlist.pin(find_cell(netlist, r"u_clk\.u_switch\.slow_enable(\$\S*)?"), "Q"),
    }
    with open(path, "w") as handle:
        handle.write("// Internal nets of the netlist under test\n")
        for probe, net in probes.items():
            if net is None:
                fail(f"no net for {probe}")
            handle.write(f"assign {probe} = dut.\\{net} ;\n")
            print(f"sim-trace: {probe} is net {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--lengths", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--report", help="text report of every chain")
    parser.add_argument("--probes", help="SystemVerilog include with the clock probes")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    print(f"sim-trace: read {len(netlist.cells)} cells from {arguments.netlist}")

    if arguments.probes:
        write_probes(netlist, arguments.probes)
    if not arguments.lengths:
        return

    # Trace every chain from scan_in to scan_out
    chains = [trace_chain(netlist, chain) for chain in range(arguments.chains)]
    chained = set()
    lines = []
    for chain, (elements, inverted) in enumerate(chains):
        flops = [cell for kind, cell, _ in elements if kind == "flop"]
        latches = [(position, cell, root) for position, (kind, cell, root) in enumerate(elements) if kind == "latch"]
        chained.update(flops)
        roots = []
        for kind, _cell, root in elements:
            if kind == "flop" and (not roots or roots[-1][0] != root):
                roots.append([root, 0])
            if kind == "flop":
                roots[-1][1] += 1
        trees = " then ".join(f"{count} on {describe_root(netlist, root)}" for root, count in roots)
        print(f"sim-trace: chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'} ({trees})")
        lines.append(f"chain {chain} flops {len(flops)} latches {len(latches)} inverted {int(inverted)}")
        lines.append(f"  first {flops[0]}")
        lines.append(f"  last {flops[-1]}")
        for position, cell, root in latches:
            before = sum(1 for kind, _, _ in elements[:position] if kind == "flop")
            print(f"sim-trace: chain {chain}: lockup latch {cell} after flop {before}, "
                  f"gated by {describe_root(netlist, root)}")
            lines.append(f"  latch {cell} after flop {before} gate {root}")

        # Check that every clock-tree change has a lockup latch between the trees
        previous = None
        for kind, cell, root in elements:
            if kind == "latch":
                previous = None
                continue
            if previous is not None and root != previous:
                fail(f"chain {chain}: {cell} on {root} follows a flop on {previous} with no lockup latch")
            previous = root

    # Every scan flop of the netlist must sit in one chain
    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP_CELL.match(master)}
    left_out = sorted(scan_flops - chained)
    print(f"sim-trace: {len(chained)} of {len(scan_flops)} scan flops are in the chains")
    for name in left_out[:20]:
        print(f"sim-trace: not in a chain: {name}")
    if left_out:
        fail(f"{len(left_out)} scan flops are in no chain")

    with open(arguments.lengths, "w") as handle:
        handle.write("// Chain lengths traced from the netlist\n")
        lengths = ", ".join(str(sum(1 for kind, _, _ in elements if kind == "flop")) for elements, _ in chains)
        inversions = ", ".join(str(int(inverted)) for _, inverted in chains)
        handle.write(f"localparam int CHAIN_LENGTH [{arguments.chains}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [{arguments.chains}] = '{{{inversions}}};\n")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
