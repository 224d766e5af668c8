#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_cones import CAUSES, MODULE, SRAM, Structure, constant_text, read_cells, read_constants  # noqa: E402
from scan_def import ScanError, def_name, read_netlist, read_scan_def, read_text  # noqa: E402

GENERATOR = "scripts/scan_test.py"
RESET = "rst_n"
NOT_FUNCTIONAL = ("clk", "scan_en")
CLONE = re.compile(r"^(.*)_clone\d+$")
NEW_REGISTER = re.compile(r"^(.*)\$_[A-Z0-9_]*_$")
SOURCE_BIT = re.compile(r"^(.*?)\[(\d+)\]$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
ENUM_TYPE = re.compile(r"\btypedef\s+enum\b[^{;]*\{[^}]*\}\s*(\w+)\s*;")
SHOWN = 10


def write_file(path, text):
    with open(path + ".new", "w") as out:
        out.write(text)
    os.replace(path + ".new", path)


def write_json(path, data):
    write_file(path, json.dumps(data, indent=1) + "\n")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ScanError(f"{path}: not JSON: {error}")


def split_bit(name):
    found = SOURCE_BIT.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bit_order(name):
    base, bit = split_bit(name)
    return base, -1 if bit is None else bit


# register record of synthesis, with the registers that the new lines of a metal-only change put on spare flops
def read_registers(path, patch):
    registers = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("kept", "removed"):
            raise ScanError(f"{path}:{number}: line not understood: {line.strip()}")
        source, fate, instance, pin, polarity, _detail = fields
        if source in registers:
            raise ScanError(f"{path}:{number}: {source} appears twice")
        if fate == "kept" and (pin != "QN" or polarity not in ("inverted", "true")):
            raise ScanError(f"{path}:{number}: {source} on pin {pin} with polarity {polarity} is not understood")
        registers[source] = {"fate": fate, "instance": instance, "flip": int(polarity == "true"), "new": False}
    if not registers:
        raise ScanError(f"{path}: no registers")
    if patch:
        for number, line in enumerate(read_text(patch).splitlines(), 1):
            words = line.split("#")[0].split()
            if not words or words[0] != "new":
                continue
            found = NEW_REGISTER.match(words[1]) if len(words) > 1 else None
            if not found:
                raise ScanError(f"{patch}:{number}: new register not understood: {line.strip()}")
            source = found.group(1)
            if registers.get(source, {}).get("fate") == "kept":
                raise ScanError(f"{patch}:{number}: synthesis kept {source} already")
            registers[source] = {"fate": "kept", "instance": words[1], "flip": 0, "new": True}
    return registers


# functional inputs with the reset first, and functional outputs, each bus from bit 0; held inputs are not
# functional
def port_lists(netlist, constants):
    groups = {"input": {}, "output": {}}
    for direction in groups:
        for bit in netlist.port_bits(direction):
            groups[direction].setdefault(split_bit(bit)[0], []).append(bit)
    inputs, outputs = [], []
    for name, bits in groups["input"].items():
        if name not in NOT_FUNCTIONAL and name != "scan_in":
            inputs += sorted((bit for bit in bits if bit not in constants), key=bit_order)
    for name, bits in groups["output"].items():
        if name != "scan_out":
            outputs += sorted(bits, key=bit_order)
    if RESET not in inputs:
        raise ScanError(f"{netlist.path}: no input {RESET}")
    inputs.remove(RESET)
    return [RESET] + inputs, outputs


def chain_table(netlist, scan_def):
    chains = []
    flops = []
    for number, chain in enumerate(scan_def["chains"]):
        if (chain["start"], chain["stop"]) != (f"scan_in[{number}]", f"scan_out[{number}]"):
            raise ScanError(f"chain {chain['name']} runs from {chain['start']} to {chain['stop']}, "
                            f"where scan_in[{number}] to scan_out[{number}] is expected")
        if not chain["cells"]:
            raise ScanError(f"chain {chain['name']} is empty")
        chains.append({"name": chain["name"], "scan_in": chain["start"], "scan_out": chain["stop"],
                       "length": len(chain["cells"]), "first": len(flops)})
        for flop, pin_in, pin_out in chain["cells"]:
            if (pin_in, pin_out) != ("SI", "QN"):
                raise ScanError(f"chain {chain['name']}: {flop} enters at {pin_in} and leaves at {pin_out}, "
                                "where SI and QN are expected")
            flops.append(flop)
    if len(set(flops)) != len(flops):
        raise ScanError("a flop is in the scan DEF twice")
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        bits = [bit for bit in netlist.port_bits(direction) if split_bit(bit)[0] == port]
        if len(bits) != len(chains):
            raise ScanError(f"{netlist.path}: {len(bits)} {port} ports for {len(chains)} chains")
    return chains, flops


# Inversions come from the netlist: the QN of each flop, and any inverter between it and the next scan input.
# A link of the scan DEF that the netlist does not have is listed, and the chain is loaded as the scan DEF says.
def chain_parities(structure, chains, flops):
    links = []
    for chain in chains:
        members = flops[chain["first"]:chain["first"] + chain["length"]]
        hops = []
        for index, flop in enumerate(members + [None]):
            expected = members[index - 1] if index else chain["scan_in"]
            where = f"{flop} SI" if flop else chain["scan_out"]
            bits = structure.pin_bits(flop, "SI") if flop else [chain["scan_out"]]
            try:
                if len(bits) != 1:
                    raise ScanError(f"{where} is not connected")
                source, inversions = structure.scan_source(bits[0], where)
                if source != expected:
                    links.append(f"{chain['name']} index {index}: {where} comes from {source}, "
                                 f"the scan DEF gives {expected}")
            except ScanError as error:
                inversions = 0
                links.append(f"{chain['name']} index {index}: {error}")
            hops.append(inversions)

        # from scan_in to the value each flop holds, and from that value to scan_out
        load, parity = [], 0
        for hop in hops[:-1]:
            parity ^= hop & 1
            load.append(parity)
            parity ^= 1
        unload, parity = [], hops[-1] & 1
        for hop in reversed(hops[:-1]):
            parity ^= 1
            unload.append(parity)
            parity ^= hop & 1
        chain["load_parity"] = "".join(map(str, load))
        chain["unload_parity"] = "".join(map(str, reversed(unload)))
        chain["inversions"] = chain["length"] + sum(hops)
    return links


def pair_flops(flops, registers):
    by_instance = {record["instance"]: source for source, record in registers.items() if record["fate"] == "kept"}
    pairs, clones, unpaired = {}, [], []
    for flop in flops:
        found = CLONE.match(flop)
        if flop in by_instance:
            pairs[flop] = by_instance[flop]
        elif found and found.group(1) in by_instance:
            pairs[flop] = by_instance[found.group(1)]
            clones.append(flop)
        else:
            unpaired.append(flop)
    in_chains = set(flops)
    outside = sorted(source for instance, source in by_instance.items() if instance not in in_chains)
    return pairs, clones, unpaired, outside


# a clone's state follows the first flop of its register
def clone_leaders(flops, pairs):
    first, leaders = {}, {}
    for index, flop in enumerate(flops):
        if flop in pairs:
            if pairs[flop] in first:
                leaders[index] = first[pairs[flop]]
            else:
                first[pairs[flop]] = index
    return leaders


def make_patterns(count, seed, inputs, flops, leaders):
    generator = random.Random(seed)
    patterns = []
    for _ in range(count):
        values = [generator.choice("01") for _ in inputs]
        values[inputs.index(RESET)] = "0" if generator.random() < 0.125 else "1"
        state = [generator.choice("01") for _ in flops]
        for index, leader in leaders.items():
            state[index] = state[leader]
        patterns.append({"inputs": "".join(values), "state": "".join(state)})
    return patterns


def given_patterns(path, inputs, flops, leaders, constants):
    given = read_json(path)
    for key in ("inputs", "flops", "patterns"):
        if key not in given:
            raise ScanError(f'{path}: no "{key}"')
    if given.get("constants", {}) != constants:
        raise ScanError(f"{path}: made with the constants {constant_text(given.get('constants', {})) or 'none'}, "
                        f"the level holds {constant_text(constants) or 'none'}")
    for kind, names, ours in (("inputs", given["inputs"], inputs), ("flops", given["flops"], flops)):
        if sorted(names) != sorted(ours):
            missing = sorted(set(ours) - set(names))[:3]
            extra = sorted(set(names) - set(ours))[:3]
            raise ScanError(f"{path}: the {kind} differ from the level's (missing {missing}, unknown {extra})")
    input_at = [given["inputs"].index(name) for name in inputs]
    flop_at = {name: index for index, name in enumerate(given["flops"])}
    flop_at = [flop_at[name] for name in flops]
    patterns = []
    for number, pattern in enumerate(given["patterns"]):
        values, state = pattern.get("inputs", ""), pattern.get("state", "")
        if len(values) != len(inputs) or len(state) != len(flops) or set(values + state) - set("01"):
            raise ScanError(f"{path}: pattern {number} needs {len(inputs)} inputs and {len(flops)} states of 0 or 1")
        state = "".join(state[index] for index in flop_at)
        for index, leader in leaders.items():
            if state[index] != state[leader]:
                raise ScanError(f"{path}: pattern {number} loads the clone {flops[index]} unlike its register")
        patterns.append({"inputs": "".join(values[index] for index in input_at), "state": state})
    if not patterns:
        raise ScanError(f"{path}: no patterns")
    return patterns


# the design under a wrapper whose functional ports are two vectors in the order of the pattern file, and whose
# held inputs are tied
def wrapper(netlist, inputs, outputs, chains, constants):
    position = {bit: f"inputs[{index}]" for index, bit in enumerate(inputs)}
    position.update({bit: f"outputs[{index}]" for index, bit in enumerate(outputs)})
    position.update({bit: f"1'b{value}" for bit, value in constants.items()})
    connections = []
    for port in dict.fromkeys(split_bit(bit)[0] for bit in netlist.port_order):
        bits = [bit for bit in netlist.port_order if split_bit(bit)[0] == port]
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        else:
            connections.append(f"    .{port}({{{', '.join(position[bit] for bit in bits)}}})")
    return (f"// generated by {GENERATOR}\n"
            "module scan_test_dut (\n"
            "  input  logic clk,\n"
            "  input  logic scan_en,\n"
            f"  input  logic [{len(chains) - 1}:0] scan_in,\n"
            f"  output wire  [{len(chains) - 1}:0] scan_out,\n"
            f"  input  logic [{len(inputs) - 1}:0] inputs,\n"
            f"  output wire  [{len(outputs) - 1}:0] outputs\n"
            ");\n\n"
            f"  {netlist.module} core (\n" + ",\n".join(connections) + "\n  );\n")


# RTL registers by vector, each bit with the flop that loads it, or None where it is held at 0
def register_vectors(registers, pairs, flops):
    leader = {}
    for index, flop in enumerate(flops):
        if flop in pairs:
            leader.setdefault(pairs[flop], index)
    vectors = {}
    for source, record in registers.items():
        base, bit = split_bit(source)
        vector = vectors.setdefault(base, {})
        if vector and (bit is None) != (None in vector):
            raise ScanError(f"register {base} is named both as a vector and as one bit")
        vector[bit] = leader.get(source) if record["fate"] == "kept" else None
    return vectors


# names of the variables that the RTL declares with an enum type, which a force must cast
def enum_variables(paths):
    names = set()
    texts = [re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S) for path in paths]
    types = {found for text in texts for found in ENUM_TYPE.findall(text)}
    for text in texts:
        for kind in types:
            for found in re.finditer(r"(?m)^\s*" + re.escape(kind) + r"\s+([\w\s,]+);", text):
                names.update(name.strip() for name in found.group(1).split(","))
    return names


def vector_span(vector):
    if None in vector:
        return 0, 1
    return min(vector), max(vector) - min(vector) + 1


SHAPE_FUNCTION = """
  // a vector must span exactly the bits that the record names, a multi-dimensional one from bit 0
  function automatic void shape(input string name, input int bits, input int dimensions, input int increment,
                                input int low, input int width, input int lowest);
    if (bits != width || (width > 1 && (increment != 1 || (dimensions == 1 && low != lowest)
                                        || (dimensions > 1 && lowest != 0)))) begin
      $display("SHAPE %s: %0d bits from %0d in the RTL, %0d bits from %0d in the register record",
               name, bits, low, width, lowest);
      shape_errors++;
    end
  endfunction
"""


# Each vector is read, the bits that the record names are set, and the whole is forced and released while the
# clock is low, so that the register keeps the value. Bits that the record does not name keep theirs.
def rtl_wrapper(netlist, inputs, outputs, chains, constants, flops, registers, pairs, enums):
    vectors = register_vectors(registers, pairs, flops)
    widest = max(vector_span(vector)[1] for vector in vectors.values())
    shapes, deposit = [], []
    for base, vector in sorted(vectors.items()):
        target = f"core.{base}"
        low, width = vector_span(vector)
        if None in vector:
            shapes.append(f'    shape("{base}", $bits({target}), 1, 1, 0, 1, 0);')
        else:
            shapes.append(f'    shape("{base}", $bits({target}), $dimensions({target}), $increment({target}), '
                          f"$low({target}), {width}, {low});")
        deposit.append(f"    word[{width - 1}:0] = {target};")
        for bit, index in sorted(vector.items(), key=lambda item: item[0] or 0):
            deposit.append(f"    word[{(bit or 0) - low}] = " + ("1'b0;" if index is None else f"value[{index}];"))
        value = f"word[{width - 1}:0]"
        if base.rsplit(".", 1)[-1] in enums:
            value = f"type({target})'({value})"
        deposit += [f"    force {target} = {value};", f"    release {target};"]

    by_vector = {}
    for index, flop in enumerate(flops):
        if flop in pairs:
            base, bit = split_bit(pairs[flop])
            by_vector.setdefault(base, []).append((index, (bit or 0) - vector_span(vectors[base])[0]))
    record = []
    for base, bits in sorted(by_vector.items()):
        record.append(f"    word[{vector_span(vectors[base])[1] - 1}:0] = core.{base};")
        record += [f"    value[{index}] = word[{position}];" for index, position in bits]
    record += [f"    value[{index}] = 1'bx;" for index, flop in enumerate(flops) if flop not in pairs]

    return (wrapper(netlist, inputs, outputs, chains, constants)
            + f"\n  logic [{widest - 1}:0] word;\n  int shape_errors = 0;\n" + SHAPE_FUNCTION
            + "\n  task check_shapes();\n" + "\n".join(shapes) + "\n  endtask\n\n"
            + f"  task deposit(input logic [{len(flops) - 1}:0] value);\n    word = '0;\n" + "\n".join(deposit)
            + "\n  endtask\n\n"
            + f"  task record(output logic [{len(flops) - 1}:0] value);\n    word = '0;\n" + "\n".join(record)
            + "\n  endtask\n\nendmodule\n")


def package(inputs, outputs, chains, flops, shift_cycles, patterns):
    return (f"// generated by {GENERATOR}\n"
            "package scan_test_pkg;\n"
            f"  localparam int CHAINS = {len(chains)};\n"
            f"  localparam int INPUTS = {len(inputs)};\n"
            f"  localparam int OUTPUTS = {len(outputs)};\n"
            f"  localparam int FLOPS = {len(flops)};\n"
            f"  localparam int SHIFT_CYCLES = {shift_cycles};\n"
            f"  localparam int PATTERNS = {patterns};\n"
            "endpackage\n")


def main_cause(causes):
    return next((cause for cause in CAUSES if cause in causes), None)


# the netlist, its chains and the structure of its cones, with the level's constants held
def read_level(args):
    netlist = read_netlist(args.netlist)
    constants = read_constants(args.constant, netlist)
    chains, flops = chain_table(netlist, read_scan_def(args.scan_def))
    srams = [found.group(1) for path in args.sram_model for found in MODULE.finditer(read_text(path))]
    cells = read_cells(args.cells + args.sram_model, srams)
    for flop in flops:
        instance = netlist.instances.get(flop)
        if instance is None:
            raise ScanError(f"{flop} of the scan DEF is not in {args.netlist}")
        if cells[instance.cell].kind != "flop" or "SI" not in instance.pins:
            raise ScanError(f"{flop} of the scan DEF is a {instance.cell}, not a scan flop")
    structure = Structure(netlist, cells, flops, srams, constants)
    return netlist, constants, chains, flops, cells, srams, structure


def cone_causes(structure, flops, outputs):
    return ([main_cause(structure.flop_causes(flop)) for flop in flops],
            [main_cause(structure.causes(bit)) for bit in outputs])


def prepare(args):
    netlist, constants, chains, flops, cells, srams, structure = read_level(args)
    links = chain_parities(structure, chains, flops)
    inputs, outputs = port_lists(netlist, constants)

    registers = read_registers(args.registers, args.patch)
    pairs, clones, unpaired, outside = pair_flops(flops, registers)
    leaders = clone_leaders(flops, pairs)
    flips = "".join(str(registers[pairs[flop]]["flip"]) if flop in pairs else "0" for flop in flops)

    if args.given:
        patterns = given_patterns(args.given, inputs, flops, leaders, constants)
    else:
        patterns = make_patterns(args.patterns, args.seed, inputs, flops, leaders)
    shift_cycles = max(chain["length"] for chain in chains)
    flop_causes, output_causes = cone_causes(structure, flops, outputs)
    sram_bits = flop_causes.count(SRAM) + output_causes.count(SRAM)
    if args.sram_bits is not None and sram_bits != args.sram_bits:
        raise ScanError(f"bits left out by SRAM read data: {sram_bits} a pattern, {args.sram_bits} expected"
                        + (f" with {constant_text(constants)} held" if constants else ""))

    plan = {
        "design": netlist.module, "level": args.level, "netlist": args.netlist, "scan_def": args.scan_def,
        "rtl": args.rtl, "registers": args.registers, "patch": args.patch, "seed": args.seed,
        "given": args.given, "inputs": inputs, "outputs": outputs, "flops": flops, "chains": chains,
        "shift_cycles": shift_cycles, "pairs": pairs, "flips": flips, "clones": clones, "unpaired": unpaired,
        "outside": outside, "links": links,
        "removed": sorted((name for name, record in registers.items() if record["fate"] == "removed"), key=bit_order),
        "new": sorted(name for name, record in registers.items() if record["new"]),
        "flop_causes": flop_causes, "output_causes": output_causes,
        "gates": {flop: structure.clock_gates(flop) for flop in flops},
        "patterns": patterns,
    }
    if constants:
        plan["constants"] = constants
        plan["flop_causes_unheld"], plan["output_causes_unheld"] = \
            cone_causes(Structure(netlist, cells, flops, srams), flops, outputs)
    os.makedirs(args.out, exist_ok=True)
    write_json(os.path.join(args.out, "plan.json"), plan)
    write_file(os.path.join(args.out, "scan_test_pkg.sv"),
               package(inputs, outputs, chains, flops, shift_cycles, len(patterns)))
    write_file(os.path.join(args.out, "scan_test_dut_netlist.sv"),
               wrapper(netlist, inputs, outputs, chains, constants) + "\nendmodule\n")
    enums = enum_variables(args.rtl)
    write_file(os.path.join(args.out, "scan_test_dut_rtl.sv"),
               rtl_wrapper(netlist, inputs, outputs, chains, constants, flops, registers, pairs, enums))

    # register values with bit 0 last, as the testbench reads them with %b
    stimulus = []
    for pattern in patterns:
        values = "".join(str(int(state) ^ int(flip)) for state, flip in zip(pattern["state"], flips))
        stimulus.append(f"{pattern['inputs'][::-1]} {values[::-1]}")
    write_file(os.path.join(args.out, "rtl_stimulus.txt"), "\n".join(stimulus) + "\n")
    print(f"scan_test: {len(flops)} flops in {len(chains)} chains, {len(inputs)} inputs, {len(outputs)} outputs, "
          f"{len(patterns)} patterns ({args.given or 'random'}) for {args.level}"
          + (f", {constant_text(constants)} held" if constants else ""))


def expected_value(value, cause, unknown, where):
    if cause:
        return "X"
    if value not in "01":
        unknown.append(f"{where} is {value}")
        return "X"
    return value


# the RTL's values before and after the capture edge, left out where the netlist's structure says so
def expect(args):
    plan = read_json(os.path.join(args.out, "plan.json"))
    flops, chains, flips = plan["flops"], plan["chains"], plan["flips"]
    shift_cycles = plan["shift_cycles"]
    path = os.path.join(args.out, "rtl_results.txt")
    words = read_text(path).split()
    if len(words) != 3 * len(plan["patterns"]):
        raise ScanError(f"{path}: {len(words) // 3} patterns, {len(plan['patterns'])} expected")

    unknown = []
    patterns = []
    for number, pattern in enumerate(plan["patterns"]):
        label, before, after = words[3 * number:3 * number + 3]
        before, after = before[::-1].upper(), after[::-1].upper()
        if label != str(number) or len(before) != len(plan["outputs"]) or len(after) != len(flops):
            raise ScanError(f"{path}: pattern {number} not understood")
        outputs = "".join(expected_value(value, plan["output_causes"][index], unknown,
                                         f"pattern {number} output {plan['outputs'][index]}")
                          for index, value in enumerate(before))
        captured = "".join(expected_value(value, plan["flop_causes"][index], unknown,
                                          f"pattern {number} flop {flops[index]}")
                           for index, value in enumerate(after))
        captured = "".join(value if value == "X" else str(int(value) ^ int(flips[index]))
                           for index, value in enumerate(captured))

        # The shorter chains take fill first. The unload of a chain is strobed from its last flop on.
        load, unload = [], []
        for chain in chains:
            bits, seen = ["0"] * shift_cycles, ["X"] * shift_cycles
            for position in range(chain["length"]):
                index = chain["first"] + position
                state = int(pattern["state"][index])
                bits[shift_cycles - 1 - position] = str(state ^ int(chain["load_parity"][position]))
                value = captured[index]
                seen[chain["length"] - 1 - position] = \
                    value if value == "X" else str(int(value) ^ int(chain["unload_parity"][position]))
            load.append("".join(bits))
            unload.append("".join(seen))
        patterns.append({"inputs": pattern["inputs"], "state": pattern["state"], "outputs": outputs,
                         "captured": captured, "load": load, "unload": unload})

    left_out = {"outputs": {}, "flops": {}}
    for kind, causes in (("outputs", plan["output_causes"]), ("flops", plan["flop_causes"])):
        for cause in filter(None, causes):
            left_out[kind][cause] = left_out[kind].get(cause, 0) + 1
    result = {
        "design": plan["design"], "level": plan["level"], "netlist": plan["netlist"], "seed": plan["seed"],
        "generator": GENERATOR, "inputs": plan["inputs"], "outputs": plan["outputs"], "flops": flops,
        "chains": [{key: chain[key] for key in ("name", "scan_in", "scan_out", "length", "first")}
                   for chain in chains],
        "shift_cycles": shift_cycles, "patterns": patterns, "left_out": left_out,
    }
    if plan.get("constants"):
        result["constants"] = plan["constants"]
    write_json(os.path.join(args.out, "patterns.json.new"), result)
    write_json(os.path.join(args.out, "unknown.json"), unknown)

    # every load with bit 0 last, a capture after each but the last, whose load only unloads
    steps = []
    for pattern in patterns:
        steps.append("load " + " ".join(bits[::-1] for bits in pattern["load"]))
        steps.append("capture " + pattern["inputs"][::-1])
    steps += ["load " + " ".join("0" * shift_cycles for _ in chains), "end"]
    write_file(os.path.join(args.out, "netlist_stimulus.txt"), "\n".join(steps) + "\n")
    print(f"scan_test: expected values of {len(patterns)} patterns written, {len(unknown)} compared bits unknown")


def read_seen(path, chains, count):
    unloads, captures = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) == 2 + len(chains) and words[0] == "unload":
            unloads[int(words[1])] = [word[::-1].upper() for word in words[2:]]
        elif len(words) == 3 and words[0] == "outputs":
            captures[int(words[1])] = words[2][::-1].upper()
        elif words:
            raise ScanError(f"{path}:{number}: line not understood")
    if sorted(unloads) != list(range(count + 1)) or sorted(captures) != list(range(count)):
        raise ScanError(f"{path}: {len(unloads)} unloads and {len(captures)} captures, "
                        f"{count + 1} and {count} expected")
    return unloads, captures


def left_out_lines(label, names, causes):
    lines = []
    for cause in CAUSES:
        hit = [name for name, found in zip(names, causes) if found == cause]
        if hit:
            groups = {}
            for name in hit:
                groups[split_bit(name)[0]] = groups.get(split_bit(name)[0], 0) + 1
            listed = ", ".join(f"{group} {count}" for group, count in sorted(groups.items())[:SHOWN])
            more = ", ..." if len(groups) > SHOWN else ""
            lines.append(f"left out, {label}: {len(hit)} a pattern by {cause} ({listed}{more})")
    return lines or [f"left out, {label}: none"]


def register_name(flop):
    return split_bit(re.sub(r"\$_[A-Z0-9_]*_$", "", flop))[0]


# bits that a pattern cannot set, by cause, with the level's constants held and with none held
def cones(args):
    netlist, constants, _chains, flops, cells, srams, structure = read_level(args)
    outputs = [bit for bit in netlist.port_bits("output") if split_bit(bit)[0] != "scan_out"]
    columns = [("", structure)]
    if constants:
        columns.append((", no constant held", Structure(netlist, cells, flops, srams)))
    found = [cone_causes(held, flops, outputs) for _label, held in columns]

    lines = [f"cones of {netlist.module} in {args.netlist}", f"scan DEF: {args.scan_def}",
             f"constants: {constant_text(constants) or 'none'}",
             f"{len(flops)} chain flops and {len(outputs)} functional outputs"]
    header = f"{'cause':<28}" + "".join(f"{'flops' + label:>26}{'outputs' + label:>28}" for label, _held in columns)
    lines.append(header.rstrip())
    for cause in CAUSES:
        lines.append(f"{cause:<28}" + "".join(f"{flop_causes.count(cause):>26}{output_causes.count(cause):>28}"
                                             for flop_causes, output_causes in found))
    names = [register_name(flop) for flop in flops]
    for (label, _held), (flop_causes, output_causes) in zip(columns, found):
        lines += left_out_lines("flops" + label, names, flop_causes)
        lines += left_out_lines("outputs" + label, outputs, output_causes)
    if constants:
        freed = [name for name, held, unheld in zip(names, found[0][0], found[1][0]) if unheld and not held]
        groups = {}
        for name in freed:
            groups[name] = groups.get(name, 0) + 1
        freed_outputs = sum(1 for held, unheld in zip(found[0][1], found[1][1]) if unheld and not held)
        listed = ", ".join(f"{group} {count}" for group, count in sorted(groups.items())[:SHOWN])
        lines.append(f"compared only with the constants held: {len(freed)} flops"
                     + (f" ({listed}{', ...' if len(groups) > SHOWN else ''})" if freed else "")
                     + f" and {freed_outputs} outputs")

    sram_bits = found[0][0].count(SRAM) + found[0][1].count(SRAM)
    passed = True
    if args.sram_bits is not None:
        passed = sram_bits == args.sram_bits
        lines.append(f"bits left out by SRAM read data: {sram_bits} a pattern, {args.sram_bits} expected")
    lines.append(f"CONES {'PASS' if passed else 'FAIL'}")
    if args.out:
        write_file(args.out, "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def compare(args):
    plan = read_json(os.path.join(args.out, "plan.json"))
    result = read_json(os.path.join(args.out, "patterns.json.new"))
    unknown = read_json(os.path.join(args.out, "unknown.json"))
    flops, chains, outputs = plan["flops"], plan["chains"], plan["outputs"]
    patterns = result["patterns"]
    unloads, captures = read_seen(os.path.join(args.out, "netlist_seen.txt"), chains, len(patterns))

    mismatches = []
    compared_flops = compared_outputs = 0
    for number, pattern in enumerate(patterns):
        for index, (want, seen) in enumerate(zip(pattern["outputs"], captures[number])):
            if want != "X":
                compared_outputs += 1
                if want != seen:
                    mismatches.append(f"pattern {number} output {outputs[index]}: expected {want}, seen {seen}")
        for chain, expected, seen in zip(chains, pattern["unload"], unloads[number + 1]):
            for cycle in range(chain["length"]):
                if expected[cycle] != "X":
                    compared_flops += 1
                    if expected[cycle] != seen[cycle]:
                        position = chain["length"] - 1 - cycle
                        flop = flops[chain["first"] + position]
                        mismatches.append(f"pattern {number} flop {flop} ({chain['name']} "
                                          f"index {position}, unload cycle {cycle}): expected {expected[cycle]}, "
                                          f"seen {seen[cycle]}")

    count = len(patterns)
    resets = sum(pattern["inputs"][plan["inputs"].index(RESET)] == "0" for pattern in patterns)
    kept_flops = sum(1 for cause in plan["flop_causes"] if not cause)
    kept_outputs = sum(1 for cause in plan["output_causes"] if not cause)
    lines = [
        f"scan test of {plan['design']}, level {plan['level']}",
        f"netlist: {plan['netlist']}",
        f"scan DEF: {plan['scan_def']}",
        f"RTL: {' '.join(plan['rtl'])}",
        f"register record: {plan['registers']}" + (f" and the new lines of {plan['patch']}" if plan["patch"] else ""),
        f"seed: {plan['seed']}" if not plan["given"] else f"patterns from {plan['given']}",
        f"patterns: {count}, {resets} with {RESET} at 0",
        f"shift cycles: {plan['shift_cycles']} a load, {count + 1} loads and {count} captures, "
        f"{(count + 1) * plan['shift_cycles'] + count} cycles of 10 ns",
        "chains: " + ", ".join(f"{chain['name']} {chain['length']} flops {chain['inversions']} inversions"
                               for chain in chains),
        f"bits compared: {compared_flops + compared_outputs}, of which {compared_flops} captured "
        f"({kept_flops} of {len(flops)} flops a pattern) and {compared_outputs} outputs "
        f"({kept_outputs} of {len(outputs)} a pattern)",
    ]
    names = [plan["pairs"].get(flop, flop) for flop in flops]
    if plan.get("constants"):
        lines.append(f"constants: {constant_text(plan['constants'])}, in shift and capture; the cones are traced "
                     "with them held")
    lines += left_out_lines("flops", names, plan["flop_causes"])
    lines += left_out_lines("outputs", outputs, plan["output_causes"])
    if plan.get("constants"):
        lines += left_out_lines("flops, no constant held", names, plan["flop_causes_unheld"])
        lines += left_out_lines("outputs, no constant held", outputs, plan["output_causes_unheld"])
    lines.append(f"registers removed by synthesis, held at 0 in the RTL: {len(plan['removed'])}")
    lines += [f"  {name}" for name in plan["removed"]]
    if plan["new"]:
        lines.append(f"registers of the change's new lines: {len(plan['new'])} ({', '.join(plan['new'])})")
    lines.append(f"clones: {len(plan['clones'])}" + ("" if plan["clones"] else
                 " (a clone NAME_cloneN would be loaded with the value of the register of NAME; not exercised)"))
    lines += [f"  {clone}" for clone in plan["clones"]]
    problems = (("unpaired flops", plan["unpaired"]), ("kept registers outside the chains", plan["outside"]),
                ("scan DEF links not in the netlist", plan["links"]), ("compared bits without an RTL value", unknown),
                ("mismatches", mismatches))
    for label, found in problems:
        lines.append(f"{label}: {len(found)}")
        lines += [f"  {text}" for text in found[:SHOWN]]
    if args.seconds:
        lines.append(f"simulation: RTL {args.seconds[0]:.1f} s, netlist {args.seconds[1]:.1f} s")
    passed = not any(found for _label, found in problems)
    lines.append(f"SCAN TEST {'PASS' if passed else 'FAIL'}")
    write_file(os.path.join(args.out, "scan_test.rpt"), "\n".join(lines) + "\n")
    if passed:
        os.replace(os.path.join(args.out, "patterns.json.new"), os.path.join(args.out, "patterns.json"))
    print("\n".join(line for line in lines if not line.startswith("  ") or "pattern" in line or "index" in line))
    return 0 if passed else 1


# damaged copies of a scan DEF or a netlist, chosen from a passing run so that the damage shows in compared bits
def tie_pin(text, name, pin, value):
    if SIMPLE_NAME.match(name):
        found = re.search(r"(?m)^\s*\S+\s+" + re.escape(name) + r"\s*\(", text)
        start = found.start() if found else -1
    else:
        start = text.find("\\" + name + " ")
        if start >= 0 and text.find("\\" + name + " ", start + 1) >= 0:
            start = -1
    if start < 0:
        raise ScanError(f"instance {name} is not in the netlist exactly once")
    end = text.index(";", start)
    statement, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise ScanError(f"instance {name}: pin {pin} found {count} times")
    return text[:start] + statement + text[end:]


def swapped_flops(plan, patterns, text):
    chain = plan["chains"][0]
    members = range(chain["first"], chain["first"] + chain["length"])
    picks = []
    for start in (chain["length"] // 3, 2 * chain["length"] // 3):
        for index in members[start:]:
            if plan["flop_causes"][index] or index in picks:
                continue
            if not picks or any(pattern["captured"][index] != pattern["captured"][picks[0]] for pattern in patterns):
                picks.append(index)
                break
    if len(picks) != 2:
        raise ScanError(f"{chain['name']}: no two compared flops that capture differently")
    names = [def_name(plan["flops"][index]) for index in picks]
    for name in names:
        if len(re.findall(r"(?<!\S)" + re.escape(name) + r"(?!\S)", text)) != 1:
            raise ScanError(f"{name} is not named exactly once in the scan DEF")
    swapped = re.sub(r"(?<!\S)(" + "|".join(map(re.escape, names)) + r")(?!\S)",
                     lambda found: names[found.group(1) == names[0]], text)
    positions = [index - chain["first"] for index in picks]
    return swapped, 2, (f"{plan['flops'][picks[0]]} and {plan['flops'][picks[1]]} ({chain['name']} index "
                        f"{positions[0]} and {positions[1]}) swapped in the scan DEF")


# The gate must have been closed in some pattern, which the flops behind it show by keeping their state.
def open_gate(plan, patterns, text):
    behind = {}
    for index, flop in enumerate(plan["flops"]):
        if plan["gates"][flop] and not plan["flop_causes"][index]:
            behind.setdefault(plan["gates"][flop][0], []).append(index)
    closed = {gate: sum(1 for pattern in patterns
                        if all(pattern["captured"][index] == pattern["state"][index] for index in indices))
              for gate, indices in behind.items()}
    candidates = [gate for gate in behind if closed[gate]]
    if not candidates:
        raise ScanError("no clock gate of compared flops was closed in any pattern")
    gate = max(candidates, key=lambda gate: (len(behind[gate]), gate))
    return tie_pin(text, gate, "ENA", "1'b1"), 1, (f"clock gate {gate} of {len(behind[gate])} compared flops, "
                                                   f"closed in {closed[gate]} patterns, with ENA tied to 1'b1")


# The flop must capture, unlike its scan input, in some pattern, so that taking the scan input shows.
def scan_capture(plan, patterns, text):
    for chain in plan["chains"]:
        for position in range(1, chain["length"]):
            index = chain["first"] + position
            if plan["flop_causes"][index]:
                continue
            hop = int(chain["load_parity"][position]) ^ int(chain["load_parity"][position - 1])
            for pattern in patterns:
                shifted = str(int(pattern["state"][index - 1]) ^ hop)
                if pattern["captured"][index] not in (pattern["state"][index], shifted):
                    flop = plan["flops"][index]
                    return tie_pin(text, flop, "SE", "1'b1"), 1, f"flop {flop} with SE tied to 1'b1"
    raise ScanError("no compared flop captures unlike its scan input")


def fault(args):
    plan = read_json(os.path.join(args.run, "plan.json"))
    patterns = read_json(os.path.join(args.run, "patterns.json"))["patterns"]
    text = read_text(args.input)
    edit = {"swapped-flops": swapped_flops, "open-gate": open_gate, "scan-capture": scan_capture}[args.kind]
    changed, expected, chosen = edit(plan, patterns, text)
    old, new = text.splitlines(), changed.splitlines()
    edits = sum(1 for before, after in zip(old, new) if before != after) if len(old) == len(new) else -1
    if edits != expected:
        raise ScanError(f"the edit changed {edits} lines, {expected} expected")
    write_file(args.output, changed)
    print(f"scan_test: {chosen}, {edits} line{'s' if edits > 1 else ''} edited, written to {args.output}")


def main():
    parser = argparse.ArgumentParser(description="scan load, capture and unload of a netlist against its RTL")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="patterns, pairing, structure and the generated testbench files")
    step.add_argument("--netlist", required=True)
    step.add_argument("--scan-def", required=True)
    step.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                      help="input held at the value in shift and capture")
    step.add_argument("--registers", required=True, help="register record of synthesis (registers.tsv)")
    step.add_argument("--patch", help="metal-only change whose new lines add registers")
    step.add_argument("--sram-bits", type=int, help="flops and outputs that SRAM read data may leave out a pattern")
    step.add_argument("--cells", nargs="+", required=True, help="cell models of the netlist")
    step.add_argument("--sram-model", nargs="+", required=True)
    step.add_argument("--rtl", nargs="+", required=True, help="RTL and models of the expected values, for the report")
    step.add_argument("--level", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--patterns", type=int, default=64)
    step.add_argument("--given", help="pattern file with inputs and states, in place of random patterns")
    step.add_argument("-o", "--out", required=True)

    step = steps.add_parser("cones", help="bits left out of the compare, by cause")
    step.add_argument("--netlist", required=True)
    step.add_argument("--scan-def", required=True)
    step.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                      help="input held at the value in shift and capture")
    step.add_argument("--cells", nargs="+", required=True, help="cell models of the netlist")
    step.add_argument("--sram-model", nargs="+", required=True)
    step.add_argument("--sram-bits", type=int, help="flops and outputs that SRAM read data may leave out a pattern")
    step.add_argument("-o", "--out", help="report")

    step = steps.add_parser("expect", help="expected values from the RTL run, and the netlist's stimulus")
    step.add_argument("-o", "--out", required=True)

    step = steps.add_parser("compare", help="the netlist run against the expected values, and the report")
    step.add_argument("--seconds", type=float, nargs=2, help="run times of the RTL and the netlist")
    step.add_argument("-o", "--out", required=True)

    step = steps.add_parser("fault", help="a damaged copy of a scan DEF or a netlist")
    step.add_argument("--kind", choices=("swapped-flops", "open-gate", "scan-capture"), required=True)
    step.add_argument("--run", required=True, help="folder of a passing run")
    step.add_argument("--input", required=True)
    step.add_argument("--output", required=True)

    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        status = {"prepare": prepare, "cones": cones, "expect": expect, "compare": compare,
                  "fault": fault}[args.step](args)
    except ScanError as error:
        sys.exit(f"scan_test: {error}")
    sys.exit(status or 0)


if __name__ == "__main__":
    main()
