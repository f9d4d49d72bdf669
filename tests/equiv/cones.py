#!/usr/bin/env python3
"""Next-state cones of chosen registers"""

import argparse
import fnmatch
import gzip
import json
import re
import sys
import threading
import time


class Failure(Exception):
    pass


def log(message):
    print(f"cones: {message}", flush=True)


# Boolean expressions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def chain(operators, kind, lower):
        node = lower()
        while peek() in operators:
            take()
            node = (kind, node, lower())
        return node

    def xor_term():
        return chain(("^",), "xor", primary)

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def expression():
        return chain(("+", "|"), "or", and_term)

    node = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def substitute(node, mapping):
    kind = node[0]
    if kind == "const":
        return node
    if kind == "pin":
        return mapping[node[1]]
    return (kind,) + tuple(substitute(child, mapping) for child in node[1:])


def leaves(node, found):
    """Collect the nets of an expression in the order they first appear"""
    if node[0] == "net":
        found.setdefault(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            leaves(child, found)
    return found


# Liberty cells

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = read_cell(name, body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def read_cell(name, body):
    cell = {"inputs": [], "outputs": {}, "state": None}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if match.group(1) == "bus":
            cell["bus"] = True
        if direction and direction.group(1) == "output":
            cell["outputs"][match.group(2)] = parse_function(function.group(1)) if function else None
        elif direction and direction.group(1) == "input":
            cell["inputs"].append(match.group(2))
    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if ff:
        ff_body = group_body(body, ff.end() - 1)
        next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
        cell["state"] = (ff.group(1), ff.group(2), parse_function(next_state))
        cell["asynchronous"] = bool(re.search(r"\b(clear|preset)\s*:", ff_body))
    if re.search(r"\b(latch|statetable)\s*\(", body):
        cell["latch"] = True
    return cell


# Gate netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=#])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def read_netlist(path, top):
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    position = 0
    ranges = {}
    ports = {}
    instances = []
    assigns = []

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(symbol):
        kind, value = take()
        if value != symbol:
            raise ValueError(f"expected {symbol!r}, got {value!r}")

    def bits(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def constant_bits(text):
        width, value = text.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"const:{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]

    def connection():
        kind, value = take()
        if kind == "const":
            return constant_bits(value)
        if value == "{":
            result = []
            while True:
                result += connection()
                kind, value = take()
                if value == "}":
                    return result
        if kind != "name":
            raise ValueError(f"unexpected {value!r} in a connection")
        if tokens[position][1] != "[":
            return bits(value)
        take()
        high = take()[1]
        if take()[1] == "]":
            return [f"{value}[{high}]"]
        low = take()[1]
        expect("]")
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]

    # Find the top module
    while position < len(tokens):
        kind, value = take()
        if kind == "name" and value == "module" and tokens[position][1] == top:
            break
    else:
        raise ValueError(f"no module {top} in {path}")
    while take()[1] != ";":
        pass

    while True:
        kind, value = take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position][1] == "[":
                take()
                high = take()[1]
                expect(":")
                low = take()[1]
                expect("]")
                width = (high, low)
            names = []
            while True:
                names.append(take()[1])
                kind, symbol = take()
                if symbol == ";":
                    break
            for name in names:
                if width:
                    ranges[name] = width
                if value != "wire":
                    ports[name] = value
            continue
        if value == "assign":
            left = connection()
            expect("=")
            right = connection()
            expect(";")
            if len(left) != len(right):
                raise ValueError("assign of unlike widths")
            assigns += list(zip(left, right))
            continue
        cell_type = value
        if tokens[position][1] == "#":
            raise ValueError(f"parameters on {cell_type} are not read")
        instance = take()[1]
        expect("(")
        pins = {}
        while True:
            kind, symbol = take()
            if symbol == ")":
                break
            if symbol == ",":
                continue
            if symbol != ".":
                raise ValueError(f"{instance}: only named connections are read")
            pin = take()[1]
            expect("(")
            if tokens[position][1] == ")":
                take()
                pins[pin] = []
                continue
            pins[pin] = connection()
            expect(")")
        expect(";")
        instances.append((cell_type, instance, pins))

    port_bits = {name: bits(name) for name in ports}
    return {"ports": ports, "port_bits": port_bits, "instances": instances, "assigns": assigns}


# Designs as drivers of bits

class Design:
    def __init__(self):
        self.drivers = {}      # net -> expression over ("net", name)
        self.registers = {}    # register name -> next-state expression
        self.inputs = set()    # nets that are free: ports, register values, unknown outputs
        self.owners = {}       # net -> instance that drives it
        self.flops = {}        # register name -> instance
        self.memo = {}         # net -> constant it folds to, or None

    def drive(self, net, node):
        if net in self.drivers:
            raise ValueError(f"net {net} has several drivers")
        self.drivers[net] = node


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


def gate_design(netlist, cells, holds):
    design = Design()
    for name, direction in netlist["ports"].items():
        if direction != "input":
            continue
        for bit in netlist["port_bits"][name]:
            if name in holds:
                design.drive(bit, ("const", holds[name]))
            else:
                design.drive(bit, ("net", f"port:{bit}"))
                design.inputs.add(f"port:{bit}")
    for left, right in netlist["assigns"]:
        design.drive(left, ("const", int(right[-1])) if right.startswith("const:") else ("net", right))
    for cell_type, instance, pins in netlist["instances"]:
        cell = cells.get(cell_type)
        if cell is None:
            raise ValueError(f"{instance}: cell {cell_type} is in no library")
        if cell.get("bus") or cell.get("latch"):
            # Macros end a cone
            for pin, connected in pins.items():
                if pin not in cell["outputs"]:
                    continue
                for index, net in enumerate(connected):
                    free = f"box:{instance}/{pin}[{index}]"
                    design.drive(net, ("net", free))
                    design.inputs.add(free)
            continue
        mapping = {}
        for pin in cell["inputs"]:
            connected = pins.get(pin, [])
            if len(connected) != 1:
                mapping[pin] = ("net", f"open:{instance}/{pin}")
                design.inputs.add(f"open:{instance}/{pin}")
                continue
            net = connected[0]
            mapping[pin] = ("const", int(net[-1])) if net.startswith("const:") else ("net", net)
        if cell["state"]:
            state, state_complement, next_state = cell["state"]
            if cell.get("asynchronous"):
                raise ValueError(f"{instance}: flip-flops with clear or preset are not read")
            probe = {pin: 0 for pin in cell["inputs"]}
            probe["D"] = 0
            low = evaluate(next_state, probe)
            probe["D"] = 1
            high = evaluate(next_state, probe)
            if low == high:
                raise ValueError(f"{instance}: next state does not follow D")
            name = register_name(instance)
            design.flops[name] = instance
            value = ("net", f"reg:{name}")
            design.inputs.add(f"reg:{name}")
            stored = value if high == 1 else ("not", value)
            inputs = dict(mapping)
            inputs[state] = stored
            inputs[state_complement] = ("not", stored)
            next_value = ("cell", next_state, mapping)
            design.registers[name] = next_value if high == 1 else ("not", next_value)
            for pin, function in cell["outputs"].items():
                for net in pins.get(pin, []):
                    design.drive(net, ("cell", function, inputs))
                    design.owners[net] = instance
            continue
        for pin, function in cell["outputs"].items():
            if function is None:
                continue
            for net in pins.get(pin, []):
                design.drive(net, ("cell", function, mapping))
                design.owners[net] = instance
    return design


def gold_design(path, top, scope):
    module = json.load(open(path))["modules"][top]
    design = Design()

    def bit(value):
        if isinstance(value, str):
            if value in ("0", "1"):
                return ("const", int(value))
            raise ValueError(f"the RTL holds an x or z bit in {top}")
        return ("net", value)

    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        for index, value in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            design.drive(value, ("net", f"port:{scope}{label}"))
            design.inputs.add(f"port:{scope}{label}")
    two_input = {"$_AND_": "and", "$_OR_": "or", "$_XOR_": "xor"}
    inverted = {"$_NAND_": "and", "$_NOR_": "or", "$_XNOR_": "xor"}
    for instance, cell in module["cells"].items():
        kind = cell["type"]
        pins = {pin: bit(values[0]) for pin, values in cell["connections"].items()}
        if kind in two_input:
            node = (two_input[kind], pins["A"], pins["B"])
        elif kind in inverted:
            node = ("not", (inverted[kind], pins["A"], pins["B"]))
        elif kind == "$_ANDNOT_":
            node = ("and", pins["A"], ("not", pins["B"]))
        elif kind == "$_ORNOT_":
            node = ("or", pins["A"], ("not", pins["B"]))
        elif kind == "$_NOT_":
            node = ("not", pins["A"])
        elif kind == "$_BUF_":
            node = pins["A"]
        elif kind == "$_MUX_":
            node = ("or", ("and", ("not", pins["S"]), pins["A"]), ("and", pins["S"], pins["B"]))
        elif kind == "$_DFF_P_":
            name = scope + register_name(instance)
            design.registers[name] = pins["D"]
            design.drive(cell["connections"]["Q"][0], ("net", f"reg:{name}"))
            design.inputs.add(f"reg:{name}")
            continue
        else:
            raise ValueError(f"{instance}: cell type {kind} is not read")
        design.drive(cell["connections"]["Y"][0], node)
    return design


# Cones and their Verilog

def escape(name):
    return "\\" + name.replace(" ", "_") + " "


def fold(node, design, memo):
    """Fold the constants that held ports bring into a cone"""
    kind = node[0]
    if kind == "const":
        return node
    if kind == "net":
        net = node[1]
        if net in design.inputs or net not in design.drivers:
            return node
        if net not in memo:
            memo[net] = None
            folded = fold(design.drivers[net], design, memo)
            memo[net] = folded[1] if folded[0] == "const" else None
        return ("const", memo[net]) if memo[net] is not None else node
    if kind == "cell":
        return fold_cell(node[1], node[2], design, memo)
    if kind == "not":
        child = fold(node[1], design, memo)
        if child[0] == "not":
            return child[1]
        return ("const", 1 - child[1]) if child[0] == "const" else ("not", child)
    left, right = fold(node[1], design, memo), fold(node[2], design, memo)
    for one, other in ((left, right), (right, left)):
        if one[0] != "const":
            continue
        if kind == "and":
            return other if one[1] else ("const", 0)
        if kind == "or":
            return ("const", 1) if one[1] else other
        if other[0] == "const":
            return ("const", one[1] ^ other[1])
        return ("not", other) if one[1] else other
    return (kind, left, right)


def fold_cell(function, mapping, design, memo):
    """Fold a cell's function, and drop the pins that it no longer depends on"""
    used = sorted(leaves_of_function(function, set()))
    pins = {pin: fold(mapping[pin], design, memo) for pin in used}
    fixed = {pin: node[1] for pin, node in pins.items() if node[0] == "const"}
    live = [pin for pin in used if pin not in fixed]
    table = []
    for pattern in range(1 << len(live)):
        values = dict(fixed)
        values.update({pin: (pattern >> index) & 1 for index, pin in enumerate(live)})
        table.append(evaluate(function, values))
    needed = [pin for index, pin in enumerate(live)
              if any(table[pattern] != table[pattern ^ (1 << index)] for pattern in range(len(table)))]
    if not needed:
        return ("const", table[0])
    if len(needed) == 1:
        index = live.index(needed[0])
        return pins[needed[0]] if table[1 << index] == 1 else fold(("not", pins[needed[0]]), design, memo)
    constants = {pin: ("const", value) for pin, value in fixed.items()}
    constants.update({pin: pins[pin] if pin in needed else ("const", 0) for pin in live})
    return fold(substitute(function, constants), design, memo)


def leaves_of_function(node, found):
    if node[0] == "pin":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            leaves_of_function(child, found)
    return found


def cone(design, targets):
    order = []
    seen = set()
    support = set()
    memo = design.memo
    for name in targets:
        design.registers[name] = fold(design.registers[name], design, memo)

    # Walk the cone in post-order without recursion, because adder chains run deep
    pending = []
    for name in targets:
        pending.append(("node", design.registers[name]))
    while pending:
        kind, item = pending.pop()
        if kind == "emit":
            if item not in seen:
                seen.add(item)
                order.append(item)
            continue
        node = item
        for net in leaves(node, {}):
            if net in seen:
                continue
            if net in design.inputs:
                support.add(net)
                seen.add(net)
                continue
            if net not in design.drivers:
                raise ValueError(f"net {net} has no driver")
            design.drivers[net] = fold(design.drivers[net], design, memo)
            pending.append(("emit", net))
            pending.append(("node", design.drivers[net]))
    return order, support


def verilog_expression(node, names):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "net":
        return names[node[1]]
    if kind == "not":
        return f"~{verilog_expression(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], names)} {operator} {verilog_expression(node[2], names)})"


def write_module(path, module, design, targets, support, order):
    names = {}
    for net in sorted(support):
        names[net] = escape(net)
    for index, net in enumerate(order):
        names[net] = f"w{index}"
    ports = [names[net] for net in sorted(support)] + [escape(f"next:{name}") for name in targets]
    with open(path, "w") as out:
        out.write(f"// written by tests/equiv/cones.py\nmodule {module} (\n  ")
        out.write(",\n  ".join(ports))
        out.write("\n);\n")
        for net in sorted(support):
            out.write(f"  input {names[net]};\n")
        for name in targets:
            out.write(f"  output {escape('next:' + name)};\n")
        for net in order:
            out.write(f"  wire {names[net]};\n")
        for net in order:
            out.write(f"  assign {names[net]} = {verilog_expression(design.drivers[net], names)};\n")
        for name in targets:
            out.write(f"  assign {escape('next:' + name)} = {verilog_expression(design.registers[name], names)};\n")
        out.write("endmodule\n")


def write_cells(path, netlist, design, targets, support, order):
    """Write the netlist's cone with its own cells, register outputs taken from the ports"""
    flop_instances = {design.flops[name] for name in design.flops}
    included = {design.owners[net] for net in order if net in design.owners} - flop_instances
    instances = [entry for entry in netlist["instances"] if entry[1] in included]
    names = {net: escape(net) for net in support}
    driven = set()
    for _, _, pins in instances:
        for connected in pins.values():
            for net in connected:
                names.setdefault(net, escape(net))
    assigns = []
    for net in order:
        owner = design.owners.get(net)
        if owner in flop_instances:
            names.setdefault(net, escape(net))
            assigns.append((net, verilog_expression(design.drivers[net], names)))
            driven.add(net)
    for cell_type, instance, pins in instances:
        for pin, connected in pins.items():
            if net_is_output(design, connected, instance):
                driven.update(connected)
    for net in sorted(n for n in names if n not in driven and n not in support):
        if net.startswith("const:"):
            continue
        constant = design.memo.get(net)
        assigns.append((net, f"1'b{constant if constant is not None else 0}"))
    ports = [names[net] for net in sorted(support)] + [escape(f"next:{name}") for name in targets]
    with open(path, "w") as out:
        out.write("// written by tests/equiv/cones.py\nmodule gate (\n  ")
        out.write(",\n  ".join(ports))
        out.write("\n);\n")
        for net in sorted(support):
            out.write(f"  input {names[net]};\n")
        for name in targets:
            out.write(f"  output {escape('next:' + name)};\n")
        for net in sorted(names):
            if net not in support and not net.startswith("const:"):
                out.write(f"  wire {names[net]};\n")
        for net, text in assigns:
            out.write(f"  assign {names[net]} = {text};\n")
        for name in targets:
            out.write(f"  assign {escape('next:' + name)} = {verilog_expression(design.registers[name], names)};\n")
        for cell_type, instance, pins in instances:
            connections = []
            for pin, connected in pins.items():
                bits = [f"1'b{net[-1]}" if net.startswith("const:") else names[net] for net in connected]
                connections.append(f".{pin}({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})")
            out.write(f"  {cell_type} {escape(instance)} ({', '.join(connections)});\n")
        out.write("endmodule\n")
    return len(instances)


def net_is_output(design, connected, instance):
    return any(design.owners.get(net) == instance for net in connected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl-json", required=True, help="the RTL unit from Yosys, in fine gates")
    parser.add_argument("--unit", required=True, help="module of the RTL unit")
    parser.add_argument("--scope", required=True, help="instance path of the unit, with a closing dot")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the unit's registers")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in the netlist")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--gate-cells", help="the netlist's cone with its own cells")
    parser.add_argument("--points", help="list of the compared registers")
    args = parser.parse_args()

    start = time.time()
    gold = gold_design(args.rtl_json, args.unit, args.scope)
    targets = sorted(name for name in gold.registers
                     if any(fnmatch.fnmatchcase(name[len(args.scope):], pattern) for pattern in args.registers))
    if not targets:
        raise Failure("no register of the RTL unit matches " + " ".join(args.registers))
    log(f"{len(targets)} registers of {args.unit} match {' '.join(args.registers)}")

    netlist = read_netlist(args.netlist, "ldl")
    wanted = {cell_type for cell_type, _, _ in netlist["instances"]}
    cells = read_liberty(args.liberty, wanted)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    gate = gate_design(netlist, cells, holds)
    log(f"netlist {args.netlist}: {len(netlist['instances'])} instances, {len(gate.registers)} registers, "
        f"{time.time() - start:.0f} s")

    missing = [name for name in targets if name not in gate.registers]
    if missing:
        raise Failure(f"{len(missing)} registers are not in the netlist, first {missing[0]}")

    gold_order, gold_support = cone(gold, targets)
    gate_order, gate_support = cone(gate, targets)
    support = gold_support | gate_support
    only_gate = sorted(gate_support - gold_support)
    outside = [net for net in gate_support if net not in gold.inputs]
    if outside:
        raise Failure(f"the netlist's cones reach {len(outside)} points outside the RTL unit, "
                      f"first {sorted(outside)[0]}")
    log(f"gold cone {len(gold_order)} nets, gate cone {len(gate_order)} nets, "
        f"{len(support)} inputs ({len(only_gate)} read by the netlist alone)")

    write_module(args.gold, "gold", gold, targets, support, gold_order)
    write_module(args.gate, "gate", gate, targets, support, gate_order)
    if args.gate_cells:
        count = write_cells(args.gate_cells, netlist, gate, targets, support, gate_order)
        log(f"wrote {count} cells of the netlist's cone to {args.gate_cells}")
    if args.points:
        with open(args.points, "w") as out:
            for name in targets:
                out.write(f"{name}\n")
    log(f"wrote {args.gold} and {args.gate}")


def run():
    global exit_code
    try:
        main()
        exit_code = 0
    except (Failure, ValueError, OSError) as error:
        log(f"FAIL, {error}")
        exit_code = 1


exit_code = 2

if __name__ == "__main__":
    # Folding walks deep adder chains, so it runs with a large stack
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(exit_code)
