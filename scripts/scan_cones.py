import re

from scan_def import ScanError, read_text

MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.S | re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                  r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\b", re.M)

# causes of a bit that a pattern cannot set
SRAM = "SRAM read data"
UNLOADED = "state outside the chains"
UNDRIVEN = "undriven net"
CAUSES = (SRAM, UNLOADED, UNDRIVEN)


class Cell:
    __slots__ = ("name", "kind", "inputs", "outputs")

    def __init__(self, name, kind, inputs, outputs):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs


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
            cells.setdefault(name, Cell(name, kind, inputs, outputs))
    missing = [macro for macro in macros if macro not in cells]
    if missing:
        raise ScanError(f"no model of {', '.join(missing)} in {', '.join(paths)}")
    return cells


class Structure:
    """Drivers of every net bit of a flat netlist, and what each bit depends on within one clock cycle."""

    def __init__(self, netlist, cells, chain_flops, sram_masters):
        self.netlist = netlist
        self.cells = cells
        self.chain_flops = set(chain_flops)
        self.sram_masters = set(sram_masters)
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
                    found = self.input_causes(name, cell.inputs)
        self.memo[bit] = found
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
        cell = self.cells[self.netlist.instances[name].cell]
        return self.input_causes(name, cell.inputs)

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
