#!/usr/bin/env python3
"""Clock gating count of a flat netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_cfg")
SEQUENTIAL = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|DFFLQ|DFFASRHQN|SDFH|SDFL|ASYNC_DFFH|DHL|DLL)x\d+_ASAP7_75t_(R|L|SL|SRAM)$")
GATE = re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL|SRAM)$")
LOOKS_SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SYNTHESIZED_GATE = "clockgate$"
SPARE = re.compile(r"^spare_c\d+_")
TIE = re.compile(r"^TIE")
SPLIT = re.compile(r"_split\d+$")
SYNCHRONIZER = re.compile(r"reset_sync|_sync\b|sync_ff|synchron")
HISTOGRAM = [(0, 0), (1, 3), (4, 7), (8, 11), (12, 15), (16, 16), (17, 63), (64, 255), (256, None)]
GATE_MIN_BITS = 4
CONE_DEPTH = 12
CONE_NETS = 4000

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{},;:.=#])|(.)", re.S)
ESCAPED, NUMBER, NAME, PUNCT, OTHER = 1, 2, 3, 4, 5


class CheckError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins", "position")

    def __init__(self, name, cell, pins, position):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.position = position


class Parser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = self._scan()
        self.ahead = next(self.tokens, None)
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        self.module = None

    def _scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastindex
            if kind:
                yield kind, match.group(kind), match.start()

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message, token=None):
        token = token or self.ahead
        where = f"line {self.line(token[2])}" if token else "end of file"
        raise CheckError(f"cannot parse {self.path} {where}: {message}")

    def take(self):
        token = self.ahead
        if token is None:
            self.fail("unexpected end of file")
        self.ahead = next(self.tokens, None)
        return token

    def expect(self, text):
        token = self.take()
        if token[1] != text:
            self.fail(f"expected '{text}', found '{token[1]}'", token)
        return token

    def peek(self, text):
        return self.ahead is not None and self.ahead[1] == text

    def identifier(self):
        token = self.take()
        if token[0] == ESCAPED:
            return token[1][1:]
        if token[0] == NAME:
            return token[1]
        self.fail(f"expected a name, found '{token[1]}'", token)

    def number(self):
        token = self.take()
        if token[0] != NUMBER or not token[1].isdigit():
            self.fail(f"expected an index, found '{token[1]}'", token)
        return int(token[1])

    def bit_range(self):
        self.expect("[")
        high = self.number()
        low = high
        if self.peek(":"):
            self.take()
            low = self.number()
        self.expect("]")
        return high, low

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def parse(self):
        while self.ahead is not None:
            token = self.take()
            word = token[1]
            if word == "module":
                if self.module is not None:
                    self.fail("a second module; the netlist must be flat", token)
                self.module = self.identifier()
                self.header()
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assign()
            elif word == "endmodule":
                continue
            elif token[0] in (NAME, ESCAPED) and self.module is not None:
                self.instance(token)
            else:
                self.fail(f"unexpected '{word}'", token)
        if self.module is None:
            raise CheckError(f"{self.path} holds no module")
        return self

    def header(self):
        if self.peek("#"):
            self.fail("module parameters are not expected in a flat netlist")
        if self.peek("("):
            self.take()
            direction = None
            while not self.peek(")"):
                if self.ahead[1] in ("input", "output", "inout"):
                    direction = self.take()[1]
                    continue
                if self.ahead[1] in ("wire", "logic"):
                    self.take()
                    continue
                if self.peek("["):
                    high, low = self.bit_range()
                    name = self.identifier()
                    self.ranges[name] = (high, low)
                    self.declare(direction, name)
                elif self.peek(","):
                    self.take()
                else:
                    self.declare(direction, self.identifier())
            self.take()
        self.expect(";")

    def declare(self, direction, name):
        if direction not in ("input", "output", "inout"):
            return
        bits = self.bits(name)
        if direction in ("input", "inout"):
            self.inputs.update(bits)
        if direction in ("output", "inout"):
            self.outputs.update(bits)

    def declaration(self, kind):
        if self.peek("wire"):
            self.take()
        bounds = self.bit_range() if self.peek("[") else None
        while True:
            name = self.identifier()
            if bounds:
                self.ranges[name] = bounds
            self.declare(kind, name)
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(f"expected ',' or ';' in a declaration, found '{token[1]}'", token)

    def bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.span(*self.ranges[name])]
        return [name]

    def expression(self):
        token = self.take()
        if token[1] == "{":
            if self.ahead and self.ahead[0] == NUMBER and self.ahead[1].isdigit():
                self.fail("a replication is not expected in a flat netlist")
            bits = []
            while True:
                bits += self.expression()
                closing = self.take()
                if closing[1] == "}":
                    return bits
                if closing[1] != ",":
                    self.fail(f"expected ',' or '}}' in a concatenation, found '{closing[1]}'", closing)
        if token[0] == NUMBER:
            return constant(token[1])
        if token[0] in (NAME, ESCAPED):
            name = token[1][1:] if token[0] == ESCAPED else token[1]
            if self.peek("["):
                high, low = self.bit_range()
                return [f"{name}[{index}]" for index in self.span(high, low)]
            return self.bits(name)
        self.fail(f"expected a net, found '{token[1]}'", token)

    def assign(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        self.assigns.extend(zip(target, source))

    def instance(self, cell_token):
        cell = cell_token[1].lstrip("\\")
        if self.peek("#"):
            self.fail(f"parameters on an instance of {cell} are not expected in a flat netlist")
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} appears twice", cell_token)
        if self.peek("["):
            self.fail(f"instance array {name} is not expected in a flat netlist")
        self.expect("(")
        pins = {}
        while not self.peek(")"):
            token = self.take()
            if token[1] != ".":
                self.fail(f"instance {name} of {cell}: connections must be by pin name, found '{token[1]}'", token)
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.peek(")") else self.expression()
            self.expect(")")
            if self.peek(","):
                self.take()
            elif not self.peek(")"):
                self.fail(f"instance {name} of {cell}: expected ',' or ')' after pin {pin}")
        self.take()
        self.expect(";")
        self.instances[name] = Instance(name, cell, pins, cell_token[2])


def constant(text):
    if "'" not in text:
        return ["'const"]
    width, value = text.split("'", 1)
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b" and width.isdigit():
        digits = digits.rjust(int(width), "0")[-int(width):]
        return [f"'{digit.lower()}" for digit in digits]
    return ["'const"] * (int(width) if width.isdigit() else 1)


class Design:
    def __init__(self, parser, clocks):
        self.line_of = parser.line
        self.inputs = parser.inputs
        self.instances = parser.instances
        self.clocks = clocks
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.errors = []
        self.flops = {}
        self.gates = {}
        self.spares = {}
        self.buffers = 0
        self.clock_buffers = set()

        # index drivers and loads
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                output = pin in OUTPUT_PINS
                for net in nets:
                    if net.startswith("'"):
                        continue
                    if output:
                        self.drivers[net].append((instance.name, pin))
                    else:
                        self.loads[net].append((instance.name, pin))
        for target, source in parser.assigns:
            self.drivers[target].append(("=", source))
            self.loads[source].append(("=", target))
        for net in self.inputs:
            self.drivers[net].append(("port", net))

        # sort cells into flops, gates and clock buffers
        for instance in self.instances.values():
            cell = instance.cell
            if GATE.match(cell):
                self.gates[instance.name] = instance
            elif SEQUENTIAL.match(cell):
                self.flops[instance.name] = instance
            elif LOOKS_SEQUENTIAL.match(cell) or "CLK" in instance.pins:
                self.error(instance, f"unknown sequential cell {cell}")
            elif CLOCK_BUFFER.match(cell):
                self.buffers += 1

        # Set aside tied spare flops
        # A spare flop that a change has put on a clock counts as any other flop.
        for name in [name for name in self.flops if SPARE.match(name)]:
            if self.tied(self.flops[name]):
                self.spares[name] = self.flops.pop(name)
        for instance in list(self.flops.values()) + list(self.gates.values()):
            if len(instance.pins.get("CLK", [])) != 1 or instance.pins["CLK"][0].startswith("'"):
                self.error(instance, f"{instance.cell} has its CLK unconnected")

    def tied(self, instance):
        nets = instance.pins.get("CLK", [])
        if len(nets) != 1:
            return False
        if nets[0].startswith("'"):
            return True
        drivers = self.drivers.get(nets[0], [])
        return len(drivers) == 1 and drivers[0][0] in self.instances and TIE.match(self.instances[drivers[0][0]].cell)

    def error(self, instance, message):
        self.errors.append(f"{instance.name} (line {self.line_of(instance.position)}): {message}")

    def trace(self, net, cache):
        """Follow a clock net back through buffers and inverters to a clock port or a gate."""
        start = net
        inverted = 0
        seen = set()
        while True:
            if net in cache:
                kind, where, parity = cache[net]
                result = (kind, where, parity ^ inverted)
                break
            if net in seen:
                result = ("error", f"clock loop at {net}", inverted)
                break
            seen.add(net)
            if net in self.clocks:
                result = ("port", net, inverted)
                break
            drivers = self.drivers.get(net, [])
            if not drivers:
                result = ("error", f"clock net {net} has no driver", inverted)
                break
            if len(drivers) > 1:
                result = ("error", f"clock net {net} has {len(drivers)} drivers", inverted)
                break
            name, pin = drivers[0]
            if name == "port":
                result = ("error", f"clock reaches the input {net}, which is not a clock port", inverted)
                break
            if name == "=":
                net = pin
                continue
            instance = self.instances[name]
            if name in self.gates and pin == "GCLK":
                result = ("gate", name, inverted)
                break
            if CLOCK_BUFFER.match(instance.cell) and pin == "Y" and len(instance.pins.get("A", [])) == 1:
                inverted ^= 1 if INVERTER.match(instance.cell) else 0
                self.clock_buffers.add(name)
                net = instance.pins["A"][0]
                continue
            result = ("error", f"clock net {net} is driven by {name} ({instance.cell}) pin {pin}, "
                               f"not a buffer, inverter or clock gate", inverted)
            break
        cache[start] = result
        return result

    def count(self, planted=None):
        """Assign each flop its nearest gate and clock port, and each gate its clock."""
        cache = {}

        # take a planted gate out by clocking its loads from its own clock
        def source(net):
            kind, where, parity = self.trace(net, cache)
            if kind == "gate" and where == planted:
                kind, where, other = self.trace(self.gates[planted].pins["CLK"][0], cache)
                parity ^= other
            return kind, where, parity

        gate_source = {}
        for name, gate in self.gates.items():
            if name == planted:
                continue
            kind, where, _ = source(gate.pins["CLK"][0])
            if kind == "error":
                self.error(gate, where)
            gate_source[name] = (kind, where)

        # resolve gates in series to their port
        gate_clock = {}
        upstream = {}
        for name in gate_source:
            chain = [name]
            kind, where = gate_source[name]
            while kind == "gate" and where not in chain:
                chain.append(where)
                kind, where = gate_source.get(where, ("error", None))
            if kind == "gate":
                self.error(self.gates[name], f"gates in a loop: {' '.join(chain)}")
            gate_clock[name] = where if kind == "port" else None
            if len(chain) > 1:
                upstream[name] = chain[1]

        flop_gate = {}
        flop_clock = {}
        inverted = 0
        for name, flop in self.flops.items():
            kind, where, parity = source(flop.pins["CLK"][0])
            if kind == "error":
                self.error(flop, where)
                continue
            inverted += parity
            if kind == "gate":
                flop_gate[name] = where
                flop_clock[name] = gate_clock.get(where)
            else:
                flop_clock[name] = where
        return Count(self, flop_gate, flop_clock, gate_clock, upstream, inverted)

    def fan_out(self, net, limit=50):
        """Name the pins a gate's clock reaches through buffers, other than flops."""
        ends = []
        pending = [net]
        seen = set()
        while pending and len(ends) < limit:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    pending.append(pin)
                    continue
                instance = self.instances[name]
                if CLOCK_BUFFER.match(instance.cell) and pin == "A":
                    pending.extend(instance.pins.get("Y", []))
                elif name not in self.flops:
                    ends.append(f"{name}/{pin} ({instance.cell})")
        return sorted(ends)


class Count:
    def __init__(self, design, flop_gate, flop_clock, gate_clock, upstream, inverted):
        self.design = design
        self.flop_gate = flop_gate
        self.flop_clock = flop_clock
        self.gate_clock = gate_clock
        self.upstream = upstream
        self.inverted = inverted
        self.behind = Counter(flop_gate.values())
        self.ungated = sorted(name for name in flop_clock if name not in flop_gate)
        self.spares = len(design.spares)

    def total(self):
        return len(self.flop_clock) + self.spares

    def share(self):
        """Share of the flops behind a gate, the spare flops counted as ungated."""
        return len(self.flop_gate) / max(1, self.total())

    def share_without(self):
        return len(self.flop_gate) / max(1, len(self.flop_clock))

    def summary(self, clocks):
        lines = [f"{'clock':<10}{'flops':>8}{'gated':>8}{'share':>8}{'gates':>7}"]
        for clock in clocks:
            flops = [name for name, source in self.flop_clock.items() if source == clock]
            gated = sum(1 for name in flops if name in self.flop_gate)
            gates = sum(1 for source in self.gate_clock.values() if source == clock)
            share = gated / len(flops) if flops else 0.0
            lines.append(f"{clock:<10}{len(flops):>8}{gated:>8}{share:>8.1%}{gates:>7}")
        gated = len(self.flop_gate)
        gates = len(self.gate_clock)
        lines.append(f"{'spares':<10}{self.spares:>8}{0:>8}{0:>8.1%}{0:>7}")
        lines.append(f"{'all':<10}{self.total():>8}{gated:>8}{self.share():>8.1%}{gates:>7}")
        lines.append(f"{'no spares':<10}{len(self.flop_clock):>8}{gated:>8}{self.share_without():>8.1%}{gates:>7}")
        return lines

    def units(self):
        flops = Counter(unit(name) for name in self.flop_clock)
        gated = Counter(unit(name) for name in self.flop_gate)
        gates = Counter(unit(name) for name in self.gate_clock)
        lines = [f"{'unit':<20}{'flops':>8}{'gated':>8}{'share':>8}{'gates':>7}"]
        for name in sorted(flops, key=lambda key: -flops[key]):
            lines.append(f"{name:<20}{flops[name]:>8}{gated[name]:>8}{gated[name] / flops[name]:>8.1%}{gates[name]:>7}")
        return lines

    def histogram(self):
        lines = [f"{'flops behind a gate':<22}{'gates':>7}{'flops':>8}"]
        for low, high in HISTOGRAM:
            counts = [self.behind[name] for name in self.gate_clock
                      if self.behind[name] >= low and (high is None or self.behind[name] <= high)]
            label = f"{low}" if low == high else f"{low}-{high}" if high else f"{low} and more"
            lines.append(f"{label:<22}{len(counts):>7}{sum(counts):>8}")
        return lines

    def gate_rows(self):
        rows = []
        for name in sorted(self.gate_clock, key=lambda key: (unit(key), -self.behind[key], key)):
            gate = self.design.gates[name]
            origin = "synthesis" if SYNTHESIZED_GATE in name else "RTL"
            drives = "" if self.behind[name] else ", ".join(self.design.fan_out(gate.pins["GCLK"][0])) or "nothing"
            rows.append((name, gate.cell, origin, unit(name), self.gate_clock[name] or "-",
                         self.upstream.get(name, "-"), self.behind[name], drives))
        return rows


def unit(name):
    return name.split(".", 1)[0] if "." in name else "top"


def read_record(path):
    groups = {}
    gated = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path} line {number}: expected 6 tab-separated fields, found {len(fields)}")
            source, fate, instance, _, _, detail = fields
            if fate != "kept":
                continue
            groups[instance] = re.sub(r"\[\d+\]", "", source)
            gated[instance] = detail.split("behind the clock gate ", 1)[1] if "behind the clock gate " in detail else None
    return groups, gated


def group_of(name, record):
    if name in record:
        return record[name]
    return re.sub(r"\[\d+\]", "", name.split("$", 1)[0]).replace(".", "/")


def read_list(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
                raise CheckError(f"{path} line {number}: expected a pattern and a reason, tab-separated")
            pattern = re.compile("^" + ".*".join(re.escape(part) for part in fields[0].strip().split("*")) + "$")
            rows.append((number, fields[0].strip(), fields[1].strip(), pattern))
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def ungated_groups(count, record):
    groups = defaultdict(list)
    for name in count.ungated:
        groups[group_of(name, record)].append(name)
    return groups


def match_list(groups, rows):
    """Give each ungated group the first row that matches it, and name what is left over."""
    matched = {}
    used = set()
    for group in sorted(groups):
        for number, pattern, reason, regex in rows:
            if regex.match(group):
                matched[group] = (number, pattern, reason)
                used.add(number)
                break
    unlisted = [group for group in sorted(groups) if group not in matched]
    unused = [(number, pattern) for number, pattern, _, _ in rows if number not in used]
    return matched, unlisted, unused


def hold_path(design, flop, resolve):
    """Search the D cone of a flop, a few levels deep, for its own output, and return the other inputs
    of the cell that reads it, or None when the cone holds no such path."""
    start = flop.pins.get("D", [])
    parent = {}
    level = list(start)
    seen = set(level)
    for _ in range(CONE_DEPTH):
        following = []
        for net in level:
            for name, pin in design.drivers.get(net, []):
                if name in ("port", "="):
                    if name == "=" and pin not in seen:
                        seen.add(pin)
                        parent[pin] = None
                        following.append(pin)
                    continue
                instance = design.instances[name]
                if name == flop.name:
                    return side_inputs(design, net, parent, resolve)
                if name in design.flops or name in design.gates or pin not in ("Y", "CON", "SN"):
                    continue
                for input_pin, nets in instance.pins.items():
                    if input_pin in OUTPUT_PINS:
                        continue
                    for source in nets:
                        if source not in seen and not source.startswith("'"):
                            seen.add(source)
                            parent[source] = (instance, net)
                            following.append(source)
        if len(seen) > CONE_NETS or not following:
            break
        level = following
    return None


def side_inputs(design, net, parent, resolve):
    step = parent.get(net)
    while step and CLOCK_BUFFER.match(step[0].cell):
        step = parent.get(step[1])
    if not step:
        return Counter()
    reader, _ = step
    own = set()
    chain = net
    while True:
        own.add(chain)
        up = parent.get(chain)
        if not up or not CLOCK_BUFFER.match(up[0].cell):
            break
        chain = up[1]
    return Counter(resolve(source) for pin, nets in reader.pins.items() if pin not in OUTPUT_PINS
                   for source in nets if source not in own and not source.startswith("'"))


def draft(design, count, record):
    """Give each ungated group a reason from its netlist structure alone."""
    def resolve(net):
        for _ in range(20):
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] in ("port", "="):
                return net
            instance = design.instances[drivers[0][0]]
            if not CLOCK_BUFFER.match(instance.cell):
                return net
            net = instance.pins.get("A", [net])[0]
        return net

    groups = ungated_groups(count, record)
    sides = {}
    for names in groups.values():
        for name in names:
            sides[name] = hold_path(design, design.flops[name], resolve)
    readers = Counter(net for inputs in sides.values() if inputs for net in inputs)

    rows = []
    for group in sorted(groups):
        names = groups[group]
        kinds = Counter()
        sizes = Counter()
        for name in names:
            enable = "$_DFFE" in name or "$_SDFFE" in name or "$_DFFSRE" in name
            if SYNCHRONIZER.search(group):
                kinds["synchronizer stage"] += 1
            elif sides[name] is None:
                kinds["loads every cycle: no path from its Q back to D"] += 1
            elif not enable:
                kinds["no enable: its D reads its own Q every cycle (counter or state)"] += 1
            else:
                # take the enable as a net the hold cell reads twice (as a mux select), else any
                inputs = sides[name]
                candidates = [net for net, times in inputs.items() if times > 1] or list(inputs)
                size = min((readers[net] for net in candidates), default=1)
                sizes[size] += 1
                kinds["enable"] += 1
        kind, _ = kinds.most_common(1)[0]
        if kind == "enable":
            size = sizes.most_common(1)[0][0]
            if size < GATE_MIN_BITS:
                kind = f"enable group of {bits(size)}, under the {GATE_MIN_BITS} bits that get a gate"
            else:
                kind = f"enable group of about {bits(size)}, yet no gate"
        if len(kinds) > 1:
            kind += f" ({kinds.most_common(1)[0][1]} of {len(names)} bits)"
        rows.append((group, f"{kind}; {bits(len(names))}"))
    return rows


def bits(number):
    return f"{number} bit" if number == 1 else f"{number} bits"


def plant_choice(design, count, requested):
    if requested and requested != "largest":
        if requested not in design.gates:
            raise CheckError(f"no clock gate {requested} to plant")
        return requested
    synthesized = [name for name in count.gate_clock if SYNTHESIZED_GATE in name and count.behind[name]]
    choices = synthesized or [name for name in count.gate_clock if count.behind[name]]
    if not choices:
        raise CheckError("no clock gate with flops behind it to plant")
    return max(choices, key=lambda name: (count.behind[name], name))


def judge(count, args, record, label):
    """Judge the share and the ungated list, and return the failures."""
    failures = []
    share = count.share()
    if share < args.min_share:
        failures.append(f"{len(count.flop_gate)} of {count.total()} flops behind a gate, "
                        f"{share:.1%} with the spare flops counted as ungated, below {args.min_share:.0%}")
    matched = {}
    unlisted = []
    if not args.no_list:
        rows = read_list(args.list)
        groups = ungated_groups(count, record)
        matched, unlisted, unused = match_list(groups, rows)
        print(f"clock_gating: {label}{len(count.ungated)} ungated flops in {len(groups)} groups, "
              f"{len(rows)} rows in {args.list}, {len(matched)} groups matched")
        for group in unlisted:
            names = groups[group]
            clocks = ", ".join(sorted({count.flop_clock[name] for name in names}))
            failures.append(f"ungated {group} ({len(names)} flops on {clocks}) matches no row")
        for number, pattern in unused:
            failures.append(f"row at line {number} '{pattern}' matches no ungated flop")
    return failures, matched, unlisted


def write_outputs(out, count, record, matched):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "gates.tsv", "w") as handle:
        handle.write("gate\tcell\torigin\tunit\tclock\tbehind gate\tflops\tdrives\n")
        for row in count.gate_rows():
            handle.write("\t".join(str(field) for field in row) + "\n")
    groups = ungated_groups(count, record)
    with open(out / "ungated.tsv", "w") as handle:
        handle.write("group\tclock\tflops\tunit\trow\treason\n")
        for group in sorted(groups):
            names = groups[group]
            clocks = ",".join(sorted({count.flop_clock[name] for name in names}))
            number, pattern, reason = matched.get(group, ("-", "-", "no row"))
            handle.write(f"{group}\t{clocks}\t{len(names)}\t{unit(names[0])}\t{pattern}\t{reason}\n")
        if count.spares:
            handle.write(f"spare flops\t-\t{count.spares}\tspares\t-\tspare cells, clock pin tied\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--record", help="register record of synthesis (synth_registers.tsv)")
    parser.add_argument("--list", default="scripts/clock_gating_ungated.tsv", help="reviewed reasons for ungated flops")
    parser.add_argument("--out", default="build/ldl/own/clock_gating")
    parser.add_argument("--min-share", type=float, default=0.80, help="least share of flops behind a gate")
    parser.add_argument("--clocks", default=",".join(CLOCK_PORTS))
    parser.add_argument("--draft", action="store_true", help="print a draft of the ungated list and stop")
    parser.add_argument("--no-list", action="store_true", help="count only, without the ungated list")
    parser.add_argument("--plant", nargs="?", const="largest", metavar="GATE",
                        help="also take a gate out (the largest synthesized one by default); pass only if that fails")
    args = parser.parse_args()
    clocks = tuple(name.strip() for name in args.clocks.split(",") if name.strip())

    try:
        # read netlist and record
        netlist = Parser(args.netlist).parse()
        print(f"clock_gating: read {len(netlist.instances)} instances of module {netlist.module} from {args.netlist}")
        design = Design(netlist, clocks)
        print(f"clock_gating: {len(design.flops)} flops, {len(design.spares)} spare flops with a tied clock, "
              f"{len(design.gates)} clock gates, {design.buffers} buffers and inverters in all")
        if design.errors:
            for line in design.errors[:20]:
                print(f"clock_gating: {line}")
            raise CheckError(f"{len(design.errors)} sequential cells are unknown or unconnected (first 20 above)")
        missing = [name for name in clocks if name not in design.inputs]
        if missing:
            raise CheckError(f"clock port {', '.join(missing)} is not an input of {netlist.module}")
        record, record_gate = read_record(args.record) if args.record else ({}, {})
        if args.record:
            known = sum(1 for name in design.flops if name in record)
            print(f"clock_gating: {args.record} names {known} of the {len(design.flops)} flops"
                  + (f"; the {len(design.spares)} spare flops are no part of synthesis" if design.spares else ""))

        # trace clocks
        count = design.count()
        if design.errors:
            for line in design.errors[:20]:
                print(f"clock_gating: {line}")
            raise CheckError(f"{len(design.errors)} sequential cells cannot be traced (first 20 above)")
        print(f"clock_gating: traced {len(count.flop_clock)} flop clocks and {len(count.gate_clock)} gate clocks "
              f"to {', '.join(clocks)} through {len(design.clock_buffers)} buffers and inverters; "
              f"{count.inverted} flops see an inverted clock")
        if design.spares:
            print(f"clock_gating: spares: {len(design.spares)} spare flops ({sorted(design.spares)[0]} and on) have "
                  "their clock pin tied; they count as ungated flops in the share and stay out of the ungated list")
        for name, above in sorted(count.upstream.items()):
            print(f"clock_gating: gate {name} sits behind gate {above}; its flops count as gated")
        if args.record:
            # Layout splits a gate whose flops spread, and names each copy after it
            differ = [name for name in count.flop_clock if name in record_gate
                      and (record_gate[name] or "") != SPLIT.sub("", count.flop_gate.get(name) or "")]
            copies = [name for name in count.gate_clock if SPLIT.search(name)]
            print(f"clock_gating: the record agrees on the gate of {len(count.flop_clock) - len(differ)} flops"
                  f" and differs on {len(differ)}" + (f", such as {differ[0]}" if differ else "")
                  + f"; {len(copies)} gates are layout copies of {len({SPLIT.sub('', name) for name in copies})}")

        if args.draft:
            print("# pattern\treason")
            for group, reason in draft(design, count, record):
                print(f"{group}\t{reason}")
            return 0

        # report
        print()
        for line in count.summary(clocks):
            print(line)
        print()
        for line in count.histogram():
            print(line)
        print()
        for line in count.units():
            print(line)
        print()
        for row in count.gate_rows():
            if not row[6]:
                print(f"clock_gating: gate {row[0]} has no flops behind it and drives {row[7]}")

        failures, matched, _ = judge(count, args, record, "")
        write_outputs(Path(args.out), count, record, matched)
        print(f"clock_gating: wrote {Path(args.out) / 'gates.tsv'} and {Path(args.out) / 'ungated.tsv'}")
        for line in failures:
            print(f"clock_gating: FAIL, {line}")

        # plant
        caught = True
        if args.plant:
            gate = plant_choice(design, count, args.plant)
            planted = design.count(planted=gate)
            print(f"clock_gating: planted: {gate} taken out, its {count.behind[gate]} flops clocked from "
                  f"{design.gates[gate].pins['CLK'][0]}; {len(planted.flop_gate)} of {planted.total()} "
                  f"flops behind a gate, {planted.share():.1%}")
            planted_failures, _, unlisted = judge(planted, args, record, "planted: ")
            for line in planted_failures:
                print(f"clock_gating: planted: FAIL, {line}")
            moved = {group_of(name, record) for name, above in count.flop_gate.items() if above == gate}
            caught = bool(moved & set(unlisted))
            print(f"clock_gating: planted gate {gate} {'caught' if caught else 'MISSED'}")
    except (OSError, CheckError) as error:
        print(f"clock_gating: FAIL, cannot check: {error}")
        return 1

    failed = bool(failures) or not caught
    print(f"clock_gating: {'FAIL' if failed else 'PASS'}, {len(count.flop_gate)} of {count.total()} flops "
          f"behind a gate ({count.share():.1%}) with the {count.spares} spare flops counted as ungated; "
          f"{len(count.flop_gate)} of {len(count.flop_clock)} ({count.share_without():.1%}) without them")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
