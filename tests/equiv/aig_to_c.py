#!/usr/bin/env python3
"""Straight-line C of two combinational AIGs"""

import argparse
import sys


def read_aag(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = lines[0].split()
    if header[0] != "aag":
        sys.exit(f"aig_to_c: {path} is not an ASCII AIGER file")
    _, inputs, latches, outputs, ands = (int(word) for word in header[1:6])
    if latches:
        sys.exit(f"aig_to_c: {path} has latches, the cone must be combinational")
    position = 1
    input_literals = [int(lines[position + index]) for index in range(inputs)]
    if input_literals != [2 * (index + 1) for index in range(inputs)]:
        sys.exit(f"aig_to_c: {path} numbers its inputs out of order")
    position += inputs
    output_literals = [int(lines[position + index]) for index in range(outputs)]
    position += outputs
    gates = []
    for index in range(ands):
        left, right_a, right_b = (int(word) for word in lines[position + index].split())
        if left != 2 * (inputs + 1 + index):
            sys.exit(f"aig_to_c: {path} numbers its ANDs out of order")
        gates.append((right_a, right_b))
    position += ands
    input_names = [None] * inputs
    output_names = [None] * outputs
    for line in lines[position:]:
        if line.startswith("c"):
            break
        if line[:1] in ("i", "o") and " " in line:
            slot, name = line[1:].split(" ", 1)
            (input_names if line[0] == "i" else output_names)[int(slot)] = name
    return {"inputs": inputs, "outputs": output_literals, "gates": gates,
            "input_names": input_names, "output_names": output_names}


def literal(prefix, number, inputs):
    node = number >> 1
    if node == 0:
        text = "zero"
    elif node <= inputs:
        text = f"in[{node - 1}]"
    else:
        text = f"{prefix}{node}"
    return f"~{text}" if number & 1 else text


def write_side(out, aig, prefix):
    inputs = aig["inputs"]
    for index, (left, right) in enumerate(aig["gates"]):
        out.write(f"    word {prefix}{inputs + 1 + index} = {literal(prefix, left, inputs)}"
                  f" & {literal(prefix, right, inputs)};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    gold, gate = read_aag(args.gold), read_aag(args.gate)
    if gold["inputs"] != gate["inputs"] or len(gold["outputs"]) != len(gate["outputs"]):
        sys.exit("aig_to_c: the two AIGs differ in inputs or outputs")
    if gold["input_names"] != gate["input_names"] or gold["output_names"] != gate["output_names"]:
        sys.exit("aig_to_c: the two AIGs name or order their ports differently")

    with open(args.out, "w") as out:
        out.write(f"/* written by tests/equiv/aig_to_c.py from {args.gold} and {args.gate} */\n")
        out.write(f"#define CONE_INPUTS {gold['inputs']}\n")
        out.write(f"#define CONE_OUTPUTS {len(gold['outputs'])}\n")
        out.write(f"#define CONE_ANDS {len(gold['gates'])}, {len(gate['gates'])}\n")
        names = ", ".join('"' + (name or "unnamed").replace('"', "") + '"' for name in gold["output_names"])
        out.write(f"static const char *cone_output_names[] = {{{names}}};\n")
        names = ", ".join('"' + (name or "unnamed").replace('"', "") + '"' for name in gold["input_names"])
        out.write(f"static const char *cone_input_names[] = {{{names}}};\n")
        out.write("static inline void compare(const word *in, word *difference)\n{\n")
        out.write("    const word zero = {0};\n")
        write_side(out, gold, "g")
        write_side(out, gate, "n")
        for index, (left, right) in enumerate(zip(gold["outputs"], gate["outputs"])):
            out.write(f"    difference[{index}] = ({literal('g', left, gold['inputs'])})"
                      f" ^ ({literal('n', right, gate['inputs'])});\n")
        out.write("    (void)zero;\n}\n")
    print(f"aig_to_c: {gold['inputs']} inputs, {len(gold['outputs'])} outputs, "
          f"{len(gold['gates'])} and {len(gate['gates'])} ANDs into {args.out}")


if __name__ == "__main__":
    main()
