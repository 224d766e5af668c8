import re

from scan_def import ScanError, read_text

MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.S | re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                  r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\b", re.M)
PRIMITIVE_CALL = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_latch|altos_dff)\b\s*"
                            r"(?:#\s*\([^()]*\)\s*)?\(([^()]*)\)\s*;", re.M)
LITERAL = re.compile(r"^1'b([01])$")
GATES = {
    "buf": lambda values: values[0],
    "not": lambda values: not values[0],
    "and": all,
    "or": any,
    "nand": lambda values: not all(values),
    "nor": lambda values: not any(values),
    "xor": lambda values: sum(values) % 2 == 1,
    "xnor": lambda values: sum(values) % 2 == 0,
}

# the value a flop takes at the capture edge, and the state it holds, as pseudo pins of its model
CAPTURE = "capture"
STATE = "state"

# causes of a bit that a pattern cannot set
SRAM = "SRAM read data"
UNLOADED = "state outside the chains"
UNDRIVEN = "undriven net"
CAUSES = (SRAM, UNLOADED, UNDRIVEN)


# ports that the scan protocol drives itself
PROTOCOL_PORTS = ("clk", "rst_n", "scan_en", "scan_in")


# inputs that a level holds at one value through the scan test, shift and capture, given as PORT=VALUE
def read_constants(words, netlist):
    constants = {}
    for word in words or ():
        port, equals, value = word.partition("=")
        if not equals or value not in ("0", "1"):
            raise ScanError(f"constant {word}: give PORT=0 or PORT=1")
        if netlist.directions.get(port) != "input":
            if any(bit.startswith(port + "[") for bit in netlist.port_bits("input")):
                raise ScanError(f"constant {word}: {port} is a bus of {netlist.path}, give each bit")
            raise ScanError(f"constant {word}: {netlist.path} has no input port {port}")
        if re.sub(r"\[\d+\]$", "", port) in PROTOCOL_PORTS:
            raise ScanError(f"constant {word}: {port} is driven by the scan protocol and cannot be held")
        if port in constants:
            raise ScanError(f"constant {word}: {port} is given twice")
        constants[port] = int(value)
    return constants


def constant_text(constants):
    return " ".join(f"{port}={value}" for port, value in constants.items())


class Cell:
    __slots__ = ("name", "kind", "inputs", "outputs", "primitives")

    def __init__(self, name, kind, inputs, outputs, primitives=()):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs
        self.primitives = primitives

    # nets of the model from its input pins, the flop's output from its state
    def evaluate(self, values):
        nets = dict(values)
        pending = list(self.primitives)
        while pending:
            waiting = []
            for call in pending:
                kind, output, inputs = call
                found = [int(LITERAL.match(net).group(1)) if LITERAL.match(net) else nets.get(net)
                         for net in (inputs[1:] if kind == "dff" else inputs)]
                if None in found:
                    waiting.append(call)
                elif kind == "dff":
                    nets[CAPTURE] = found[0]
                    nets[output] = nets.get(STATE, 0)
                else:
                    nets[output] = int(bool(GATES[kind](found)))
            if len(waiting) == len(pending):
                raise ScanError(f"model of {self.name}: {waiting[0][1]} depends on a net that nothing drives")
            pending = waiting
        return nets

    # value of one output (or the capture) and the inputs that can change it, for the inputs given as held
    def behaviour(self, output, held):
        free = [pin for pin in self.inputs if pin not in held] + ([STATE] if output == CAPTURE else [])
        if len(free) > 16:
            raise ScanError(f"model of {self.name}: {len(free)} free inputs are too many to enumerate")
        clock = None
        if output == CAPTURE:
            clock = next((inputs[0] for kind, _output, inputs in self.primitives if kind == "dff"), None)
            if clock not in self.inputs:
                raise ScanError(f"model of {self.name}: no flop clocked from an input pin")
        results = []
        for number in range(1 << len(free)):
            values = dict(held)
            values.update((pin, (number >> index) & 1) for index, pin in enumerate(free))
            values.setdefault(STATE, 0)
            nets = self.evaluate(values)
            if nets.get(CAPTURE if output == CAPTURE else output) is None:
                raise ScanError(f"model of {self.name}: no function found for {output}")
            results.append(nets[output] if output != CAPTURE else nets[CAPTURE] if values[clock] else values[STATE])
        sensitive = {pin for index, pin in enumerate(free)
                     if any(results[number] != results[number ^ (1 << index)] for number in range(len(results)))}
        value = results[0] if len(set(results)) == 1 else None
        return value, sensitive - {STATE}


# A latch passes its data, as a clock gate's does while the clock is low. A flop keeps its clock and data.
def model_calls(body):
    calls = []
    for kind, arguments in PRIMITIVE_CALL.findall(body):
        nets = [net.strip() for net in arguments.split(",")]
        if kind == "altos_latch":
            calls.append(("buf", nets[0], nets[3:4]))
        elif kind == "altos_dff":
            calls.append(("dff", nets[0], nets[2:4]))
        else:
            calls.append((kind, nets[0], nets[1:]))
    return tuple(calls)


def read_cells(paths, macros):
    """Pin directions and kind of every module in the simulation models: flop, gate, latch, macro,
    buffer, inverter or logic."""
    cells = {}
    for path in paths:
        text = COMMENT.sub("", read_text(path))
        for found in MODULE.finditer(text):
            name, body = found.group(1), found.group(2)
            inputs, outputs = [], []
            for direction, _msb, _lsb, names in PORT.findall(body):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    (outputs if direction == "output" else inputs).append(pin)
            primitives = PRIMITIVE.findall(body)
            calls = model_calls(body)
            if name in macros:
                kind = "macro"
            elif "altos_dff" in body:
                kind = "flop"
            elif "altos_latch" in body:
                kind = "gate" if outputs == ["GCLK"] else "latch"
            elif len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
                kind = "buffer" if primitives == ["buf"] else "inverter"
            else:
                kind = "logic"
            cells.setdefault(name, Cell(name, kind, inputs, outputs, calls))
    missing = [macro for macro in macros if macro not in cells]
    if missing:
        raise ScanError(f"no model of {', '.join(missing)} in {', '.join(paths)}")
    return cells


class Structure:
    """Drivers of every net bit of a flat netlist, and what each bit depends on within one clock cycle."""

    def __init__(self, netlist, cells, chain_flops, sram_masters, constants=None):
        self.netlist = netlist
        self.cells = cells
        self.chain_flops = set(chain_flops)
        self.sram_masters = set(sram_masters)
        self.constants = dict(constants or {})
        self.values = {}
        self.behaviours = {}
        self.driver = {}
        for bit in netlist.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for line, left, right in netlist.assigns:
            self.claim(left, ("assign", right), f"{netlist.path}:{line}")
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.cell)
            if cell is None:
                raise ScanError(f"{netlist.path}:{instance.line}: no model of {instance.cell} ({name})")
            for pin, bits in instance.pins.items():
                if pin in cell.outputs:
                    for bit in bits:
                        self.claim(bit, ("cell", name, pin), f"{netlist.path}:{instance.line}")
                elif pin not in cell.inputs:
                    raise ScanError(f"{netlist.path}:{instance.line}: {instance.cell} has no pin {pin} ({name})")
        self.memo = {}

    def claim(self, bit, source, where):
        if bit.startswith("'"):
            raise ScanError(f"{where}: a constant is driven")
        if bit in self.driver:
            raise ScanError(f"{where}: {bit} has a second driver")
        self.driver[bit] = source

    def pin_bits(self, instance_name, pin):
        return self.netlist.instances[instance_name].pins.get(pin, [])

    # Causes are found depth first along the drivers. Flops and SRAM outputs end a path, and clock gates are
    # passed through, because their latches follow ENA and SE while the clock is low.
    def causes(self, bit):
        if bit in self.memo:
            found = self.memo[bit]
            if found is None:
                raise ScanError(f"{self.netlist.path}: combinational loop through {bit}")
            return found
        self.memo[bit] = None
        found = frozenset()
        if bit.startswith("'"):
            if bit[1:].lstrip("bBoOdDhH") not in ("0", "1"):
                found = frozenset([UNDRIVEN])
        elif bit not in self.driver:
            found = frozenset([UNDRIVEN])
        else:
            source = self.driver[bit]
            if source[0] == "assign":
                found = self.causes(source[1])
            elif source[0] == "cell":
                name = source[1]
                instance = self.netlist.instances[name]
                cell = self.cells[instance.cell]
                if cell.kind == "macro":
                    found = frozenset([SRAM if cell.name in self.sram_masters else UNLOADED])
                elif cell.kind == "latch" or (cell.kind == "flop" and name not in self.chain_flops):
                    found = frozenset([UNLOADED])
                elif cell.kind != "flop":
                    found = self.input_causes(name, self.sensitive_pins(name, source[2]))
        self.memo[bit] = found
        return found

    # Under the constants, a path ends at a cell input that cannot change the output while the cell's other
    # inputs hold their values. Without constants every input counts.
    def sensitive_pins(self, name, output):
        cell = self.cells[self.netlist.instances[name].cell]
        if not self.constants:
            return cell.inputs
        held = self.held_pins(name, cell)
        if not held:
            return cell.inputs
        _value, sensitive = self.behaviour(cell, output, held)
        return [pin for pin in cell.inputs if pin in sensitive]

    def held_pins(self, name, cell):
        held = {}
        for pin in cell.inputs:
            bits = self.pin_bits(name, pin)
            value = self.value(bits[0]) if len(bits) == 1 else None
            if value is not None:
                held[pin] = value
        return held

    def behaviour(self, cell, output, held):
        key = (cell.name, output, tuple(sorted(held.items())))
        if key not in self.behaviours:
            self.behaviours[key] = cell.behaviour(output, held)
        return self.behaviours[key]

    # value of a bit in every pattern, from the constants alone, or None
    def value(self, bit):
        if not self.constants:
            return None
        if bit in self.values:
            found = self.values[bit]
            if found == "loop":
                raise ScanError(f"{self.netlist.path}: combinational loop through {bit}")
            return found
        self.values[bit] = "loop"
        found = None
        source = self.driver.get(bit)
        if source is None or bit.startswith("'"):
            found = None
        elif source[0] == "port":
            found = self.constants.get(bit)
        elif source[0] == "assign":
            found = self.value(source[1])
        else:
            name = source[1]
            cell = self.cells[self.netlist.instances[name].cell]
            if cell.kind not in ("macro", "latch", "flop"):
                held = self.held_pins(name, cell)
                if held:
                    found = self.behaviour(cell, source[2], held)[0]
        self.values[bit] = found
        return found

    def input_causes(self, name, pins):
        found = frozenset()
        for pin in pins:
            bits = self.pin_bits(name, pin)
            if not bits:
                found |= {UNDRIVEN}
            for bit in bits:
                found |= self.causes(bit)
        return found

    def flop_causes(self, name):
        return self.input_causes(name, self.sensitive_pins(name, CAPTURE))

    # inverters between a scan input or output and the flop or port that drives it through buffers
    def scan_source(self, bit, where):
        inversions = 0
        while True:
            source = self.driver.get(bit)
            if source is None:
                raise ScanError(f"{where}: {bit} has no driver")
            if source[0] == "port":
                return source[1], inversions
            if source[0] == "assign":
                bit = source[1]
                continue
            name, pin = source[1], source[2]
            cell = self.cells[self.netlist.instances[name].cell]
            if cell.kind == "flop":
                return name, inversions
            if cell.kind not in ("buffer", "inverter"):
                raise ScanError(f"{where}: the scan path passes {cell.name} {name}")
            inversions += cell.kind == "inverter"
            (bit,) = self.pin_bits(name, cell.inputs[0])

    # the clock gates on a flop's clock path, nearest first
    def clock_gates(self, name):
        gates = []
        bits = self.pin_bits(name, "CLK")
        while len(bits) == 1:
            source = self.driver.get(bits[0])
            if source is None or source[0] == "port":
                break
            if source[0] == "assign":
                bits = [source[1]]
                continue
            driver = source[1]
            cell = self.cells[self.netlist.instances[driver].cell]
            if cell.kind == "gate":
                gates.append(driver)
                bits = self.pin_bits(driver, "CLK")
            elif cell.kind in ("buffer", "inverter"):
                bits = self.pin_bits(driver, cell.inputs[0])
            else:
                break
        return gates
