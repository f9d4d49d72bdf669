#!/usr/bin/env python3
"""Scan shift testbench from a stitched netlist"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
CFG_CHAIN = 7
SEGMENT = 32
SHIFT_PERIOD_NS = 10.0
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(raw):
    return raw[1:] if raw.startswith("\\") else raw


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0
        self.buses = {}

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected!r}, found {item!r} at token {self.at}")
        self.at += 1
        return item

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def reference(self):
        """A net, a bit of a bus, a constant or a concatenation, as a list of bit names."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference())
                if self.take() == "}":
                    return bits
        name = self.take()
        if re.match(r"\d+'", name):
            return [name]
        name = net_name(name)
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_netlist(path, top):
    """Return the ports of the top and its instances as (name, cell, {pin: [bits]})."""
    parser = Parser(tokens(Path(path).read_text()))
    ports = {}
    instances = []
    aliases = []
    while parser.peek() is not None:
        if parser.take() == "module" and net_name(parser.peek()) == top:
            break
    else:
        raise NetlistError(f"no module {top} in {path}")
    parser.take()
    parser.skip_statement()
    while True:
        word = parser.peek()
        if word is None:
            raise NetlistError("netlist ends inside the module")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            width = parser.range() if parser.peek() == "[" else None
            while True:
                name = net_name(parser.take())
                if width is not None:
                    parser.buses[name] = width
                if word != "wire":
                    ports[name] = (word, width)
                if parser.take() == ";":
                    break
            continue
        if word == "assign":
            parser.take()
            left = parser.reference()
            parser.take("=")
            right = parser.reference()
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            aliases.extend(zip(left, right))
            continue
        cell = parser.take()
        name = net_name(parser.take())
        if parser.peek() == "#":
            raise NetlistError(f"parameters on instance {name} are not handled")
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            pins[pin] = parser.reference() if parser.peek() != ")" else []
            parser.take(")")
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        instances.append((name, cell, pins))
    return ports, instances, aliases


def read_directions(paths):
    """Output pins of each module of the model files."""
    outputs = {}
    module = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(",") if name.strip())
    return outputs


class Design:
    def __init__(self, ports, instances, aliases, outputs):
        self.ports = ports
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.root = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.root[left] = right
        for name, (direction, width) in ports.items():
            for bit in self.bits(name, width):
                if direction == "input":
                    self.driver[self.find(bit)] = ("port", bit)
                else:
                    self.loads[self.find(bit)].append(("port", bit))
        missing = set()
        for name, cell, pins in instances:
            self.cells[name] = cell
            self.pins[name] = {}
            if cell not in outputs:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if re.match(r"\d+'", bit):
                        continue
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.find(bit)
                    self.pins[name][key] = net
                    if pin in outputs[cell]:
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        if missing:
            raise NetlistError(f"no model for {len(missing)} cells: {sorted(missing)[:6]}")

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def base(self, instance):
        return self.cells[instance].split("_ASAP7")[0]

    def forward(self, net):
        """Loads reached from a net through buffers and inverters, with the inversions on the way."""
        reached = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inversions, depth = stack.pop()
            if current in seen or depth > 64:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                if instance == "port":
                    reached.append(("port", pin, inversions))
                    continue
                base = self.base(instance)
                if BUFFER.match(base) or INVERTER.match(base):
                    out = self.pins[instance].get("Y")
                    if out is not None:
                        stack.append((out, inversions + bool(INVERTER.match(base)), depth + 1))
                else:
                    reached.append((instance, pin, inversions))
        return reached

    def backward(self, net, through_gates=False):
        """The port or cell that drives a net through buffers and inverters (and clock gates)."""
        inversions = 0
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            instance, pin = source
            if instance == "port":
                return pin, inversions
            base = self.base(instance)
            if BUFFER.match(base) or INVERTER.match(base):
                inversions += bool(INVERTER.match(base))
                net = self.pins[instance].get("A")
            elif through_gates and CLOCK_GATE.match(base):
                net = self.pins[instance].get("CLK")
            else:
                return instance, inversions
            if net is None:
                return None, inversions
        return None, inversions


def trace(design, chain):
    """Follow one chain from scan_in to scan_out: its flops and the inversions of its path."""
    net = design.find(f"scan_in[{chain}]")
    flops = []
    on_chain = set()
    inversions = 0
    while True:
        ends = [(target, pin, flips) for target, pin, flips in design.forward(net)
                if (target == "port" and pin.startswith("scan_out["))
                or (target != "port" and pin == "SI" and SCAN_FLOP.match(design.base(target)))]
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if not ends:
            raise NetlistError(f"chain {chain} is broken after {where} ({len(flops)} flops): no SI pin or scan_out follows")
        if len(ends) > 1:
            names = ", ".join(f"{target}/{pin}" for target, pin, _ in ends[:4])
            raise NetlistError(f"chain {chain} forks after {where}: {names}")
        target, pin, flips = ends[0]
        inversions += flips
        if target == "port":
            if pin != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {pin}")
            return flops, inversions
        if target in on_chain:
            raise NetlistError(f"chain {chain} loops back to {target}")
        flops.append(target)
        on_chain.add(target)
        inversions += 1
        net = design.pins[target].get("QN")
        if net is None:
            raise NetlistError(f"scan flop {target} has no QN net")


def write_bench(path, netlist, ports, chains):
    lengths = [len(flops) for flops, _ in chains]
    inverts = [inversions % 2 for _, inversions in chains]
    longest = max(lengths)
    lines = [
        f"// Generated by tests/scan/gen_scan_tb.py from {netlist}; do not edit",
        "// Scan shift flush",
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam realtime PERIOD = {SHIFT_PERIOD_NS:.1f};",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int SEGMENT = {SEGMENT};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(bit) for bit in inverts)}}};",
        f"  localparam int CYCLES = {longest} + 2 * SEGMENT;",
        "  localparam int REPORT_LIMIT = 5;",
        "",
        "  logic clk = 1'b0;",
    ]
    held = {"rst_core_n": "1'b1", "rst_cfg_n": "1'b1", "scan_en": "1'b1"}
    for name, (direction, width) in sorted(ports.items()):
        packed = f" [{width[0]}:{width[1]}]" if width else ""
        if name in ("clk_core", "clk_cfg"):
            lines.append(f"  wire{packed} {name} = clk;")
        elif direction == "input":
            lines.append(f"  logic{packed} {name} = {held.get(name, chr(39) + 'x')};")
        else:
            lines.append(f"  wire{packed} {name};")
    lines += [
        "",
        "  ldl dut (.*);",
        "",
        "  int errors [CHAINS];",
        "  int compared [CHAINS];",
        "",
        "  // Give 0011 repeated, then its complement, then zeros",
        "  function automatic logic pattern(input int cycle);",
        "    if (cycle < 0 || cycle >= 2 * SEGMENT) return 1'b0;",
        "    return ((cycle % 4) >= 2) ^ (cycle >= SEGMENT);",
        "  endfunction",
        "",
        "  // Run both clock ports together at the shift period",
        "  initial forever #(PERIOD / 2) clk = ~clk;",
        "",
        "  initial begin",
        "    int failed;",
        "    failed = 0;",
        "    $display(\"scan_tb: %0d chains, shift period %0.1f ns, %0d cycles\", CHAINS, PERIOD, CYCLES);",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"scan_tb: chain %0d holds %0d flops, %s\", chain, LENGTH[chain], INVERTS[chain] ? \"inverting\" : \"not inverting\");",
        "    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(0);",
        "",
        "    // Shift, comparing each output with the bit given LENGTH cycles before",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        int given;",
        "        given = cycle - LENGTH[chain];",
        "        if (given >= 0 && given < 2 * SEGMENT) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (pattern(given) ^ INVERTS[chain])) begin",
        "            errors[chain]++;",
        "            if (errors[chain] <= REPORT_LIMIT)",
        "              $error(\"SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], pattern(given) ^ INVERTS[chain]);",
        "          end",
        "        end",
        "        scan_in[chain] = pattern(cycle);",
        "      end",
        "      if (cycle % 500 == 0) $display(\"scan_tb: cycle %0d of %0d\", cycle, CYCLES);",
        "    end",
        "",
        "    // Report each chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] != 0 || compared[chain] != 2 * SEGMENT) failed++;",
        "      $display(\"scan_tb: chain %0d length %0d: %0d of %0d bits wrong\", chain, LENGTH[chain], errors[chain], compared[chain]);",
        "    end",
        "    if (failed == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a flush testbench")
    parser.add_argument("--netlist", required=True, help="stitched netlist (Verilog)")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--out", required=True, help="testbench to write")
    parser.add_argument("--chains-out", help="chain order to write, one flop a line")
    args = parser.parse_args()

    # Read the netlist
    try:
        ports, instances, aliases = read_netlist(args.netlist, "ldl")
        design = Design(ports, instances, aliases, read_directions(args.models))
    except (NetlistError, ValueError) as error:
        sys.exit(f"gen_scan_tb: {args.netlist}: {error}")
    scan_flops = {name for name in design.cells if SCAN_FLOP.match(design.base(name))}
    plain_flops = {name for name in design.cells if re.match(r"^(DFF|DHL|DLL)", design.base(name))}
    print(f"gen_scan_tb: {len(design.cells)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} other flops and latches in {args.netlist}")
    for name in ("scan_en", "scan_in", "scan_out", "clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"):
        if name not in ports:
            sys.exit(f"gen_scan_tb: no port {name}")

    # Trace every chain
    chains = []
    problems = []
    on_chains = {}
    for chain in range(CHAINS):
        try:
            flops, inversions = trace(design, chain)
        except NetlistError as error:
            problems.append(str(error))
            chains.append(([], 0))
            continue
        clocks = set()
        enables = 0
        for flop in flops:
            if flop in on_chains:
                problems.append(f"{flop} is on chains {on_chains[flop]} and {chain}")
            on_chains[flop] = chain
            clocks.add(design.backward(design.pins[flop].get("CLK"), through_gates=True)[0])
            source, flips = design.backward(design.pins[flop].get("SE"))
            if source != "scan_en" or flips % 2:
                enables += 1
        want = "clk_cfg" if chain == CFG_CHAIN else "clk_core"
        if clocks != {want}:
            problems.append(f"chain {chain} is clocked by {sorted(str(clock) for clock in clocks)}, not {want} alone")
        note = f", SE of {enables} not driven from scan_en" if enables else ""
        print(f"gen_scan_tb: chain {chain}: {len(flops)} flops on {want}, "
              f"{inversions} inversions ({'inverting' if inversions % 2 else 'not inverting'}){note}")
        chains.append((flops, inversions))

    # Account for every flop
    left_out = sorted(scan_flops - set(on_chains))
    if left_out:
        problems.append(f"{len(left_out)} scan flops on no chain, first {left_out[:3]}")
    synchronizers = sorted(name for name in plain_flops if re.match(r"^u_(core|cfg)_reset_sync\.", name))
    print(f"gen_scan_tb: {len(synchronizers)} synchronizer flops stay out of the chains: {', '.join(synchronizers)}")
    # Spare flops stay out while their clock pin is on a spare tie net
    spares = sorted(name for name in plain_flops
                    if name.startswith("spare_c") and re.match(r"^spare_c\d+_tie_net_\d+$", str(design.pins[name].get("CLK"))))
    print(f"gen_scan_tb: {len(spares)} spare flops with tied clocks stay out of the chains")
    unswapped = sorted(plain_flops - set(synchronizers) - set(spares))
    if unswapped:
        problems.append(f"{len(unswapped)} plain flops outside the synchronizers, first {unswapped[:3]}")
    if problems:
        for problem in problems:
            print(f"gen_scan_tb: FAIL {problem}")
        sys.exit(1)
    if min(len(flops) for flops, _ in chains) == 0:
        sys.exit("gen_scan_tb: FAIL a chain holds no flop")

    # Write the bench and the order
    write_bench(args.out, args.netlist, ports, chains)
    print(f"gen_scan_tb: wrote {args.out}, {sum(len(flops) for flops, _ in chains)} flops in {CHAINS} chains")
    if args.chains_out:
        with open(args.chains_out, "w") as handle:
            for chain, (flops, _) in enumerate(chains):
                for position, flop in enumerate(flops):
                    handle.write(f"{chain} {position} {flop}\n")


if __name__ == "__main__":
    main()
