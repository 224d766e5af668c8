#!/usr/bin/env python3

import argparse
import os
import re
import sys

# the planted change takes the first of these groups that the layout's own patch leaves alone
GROUPS = ("g30", "g20", "g10", "g03", "g33")
REGISTER = "plant_eco_q_reg"
OUTPUT_NET = "plant_eco_qn"
MEMBERS = re.compile(r"(\s*-\s+\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def fail(message):
    sys.exit(f"plant_eco: {message}")


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Components and nets of a DEF by line, and the net on every cell pin."""

    def __init__(self, path):
        try:
            self.lines = open(path).readlines()
        except OSError as error:
            fail(str(error))
        self.components = {}
        self.nets = {}
        self.pins = {}
        self.members = {}
        self.headers = {}
        section = None
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                    section = words[0]
                    self.headers[section] = index
                continue
            if words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                if not line.rstrip().endswith(";"):
                    fail(f"component on line {index + 1} spans several lines")
                self.components[words[1]] = (index, words[2])
            elif section == "NETS" and words[:1] == ["-"]:
                start = index
            if section == "NETS" and start is not None and line.rstrip().endswith(";"):
                text = "".join(self.lines[start:index + 1])
                name = text.split()[1]
                self.nets[name] = (start, index)
                self.members[name] = CONNECTION.findall(MEMBERS.match(text).group(2))
                for inst, pin in self.members[name]:
                    self.pins[(inst, pin)] = name
                start = None
        if not self.components or not self.nets:
            fail(f"{path} has no COMPONENTS or no NETS")

    def master(self, name):
        return self.components[name][1]

    def net(self, inst, pin):
        net = self.pins.get((inst, pin))
        if net is None:
            fail(f"{plain(inst)} {pin} is on no net")
        return net


class Edits:
    """Pins taken off and put on nets, components renamed or taken out, and new nets."""

    def __init__(self):
        self.removed = {}
        self.added = {}
        self.renamed = {}
        self.dropped = set()
        self.new_nets = {}

    def move(self, inst, pin, old, new):
        self.removed.setdefault(old, []).append((inst, pin))
        if new in self.new_nets:
            self.new_nets[new].append((inst, pin))
        else:
            self.added.setdefault(new, []).append((inst, pin))

    def copy(self):
        other = Edits()
        other.removed = {net: list(pins) for net, pins in self.removed.items()}
        other.added = {net: list(pins) for net, pins in self.added.items()}
        other.renamed = dict(self.renamed)
        other.dropped = set(self.dropped)
        other.new_nets = {net: list(pins) for net, pins in self.new_nets.items()}
        return other


def edit_net(text, name, removed, added):
    for inst, pin in removed:
        text, count = re.subn(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)[ \t]*", "", text)
        if count != 1:
            fail(f"{plain(inst)} {pin} is on {plain(name)} {count} times, expected once")
    members = MEMBERS.match(text)
    text = text[:members.end()] + "".join(f" ( {inst} {pin} )" for inst, pin in added) + text[members.end():]
    return "".join(line for line in text.splitlines(keepends=True) if line.strip())


def write(layout, edits, path):
    replaced = {}
    skipped = set()
    for net in set(edits.removed) | set(edits.added):
        if net not in layout.nets:
            fail(f"no net {plain(net)}")
        start, end = layout.nets[net]
        text = "".join(layout.lines[start:end + 1])
        replaced[start] = edit_net(text, net, edits.removed.get(net, []), edits.added.get(net, []))
        skipped.update(range(start + 1, end + 1))
    for old, new in edits.renamed.items():
        index = layout.components[old][0]
        replaced[index] = layout.lines[index].replace(f"- {old} ", f"- {new} ", 1)
    for name in edits.dropped:
        skipped.add(layout.components[name][0])
    components = len(layout.components) - len(edits.dropped)
    replaced[layout.headers["COMPONENTS"]] = f"COMPONENTS {components} ;\n"
    replaced[layout.headers["NETS"]] = f"NETS {len(layout.nets) + len(edits.new_nets)} ;\n"
    last = max(end for _start, end in layout.nets.values())
    tail = "".join(f"    - {net}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n"
                   for net, pins in edits.new_nets.items())
    with open(path, "w") as out:
        for index, line in enumerate(layout.lines):
            if index in skipped:
                continue
            out.write(replaced.get(index, line))
            if index == last:
                out.write(tail)


def used_names(patch):
    """Every word of the layout's own patch, so that the planted change keeps clear of it."""
    words = set()
    for line in patch.splitlines():
        for word in line.split("#", 1)[0].split():
            words.add(word.split("=", 1)[-1].split("/", 1)[0].split(":", 1)[-1])
    return words


def clock_gate(layout, net):
    """The clock gate that drives a leaf net, traced back through buffers and inverters."""
    for _step in range(40):
        drivers = [(inst, pin) for inst, pin in layout.members.get(net, []) if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None
        inst, _pin = drivers[0]
        master = layout.master(inst)
        if master.startswith("ICG"):
            return inst
        if not re.match(r"(BUF|INV|CKINV)", master):
            return None
        net = layout.pins.get((inst, "A"))
    return None


def pick(layout, patch_words, group):
    prefix = f"spare_{group}_"
    spares = {kind: f"{prefix}{kind}" for kind in ("nand2_1", "nand2_2", "sdfh_1", "buf_1")}
    for name in spares.values():
        if name not in layout.components:
            fail(f"no spare {name}")
    tie = f"{prefix}tie_net"

    # the freed gate and the cell that the connect line moves, two NAND2 cells of their own nets
    gates = []
    for name, (_index, master) in layout.components.items():
        if not master.startswith("NAND2") or name.startswith("spare_") or plain(name) in patch_words:
            continue
        nets = [layout.pins.get((name, pin)) for pin in ("A", "B", "Y")]
        if None in nets or len(set(nets)) != 3 or any(net.startswith("spare_") for net in nets):
            continue
        if any(set(nets) & set(other_nets) for _other, other_nets in gates):
            continue
        gates.append((name, nets))
        if len(gates) == 2:
            break
    if len(gates) != 2:
        fail("no two NAND2 cells found")

    # the register after which the new flop joins its chain
    for name, (_index, master) in layout.components.items():
        if not master.startswith("SDFH") or name.startswith("spare_") or plain(name) in patch_words:
            continue
        output = layout.pins.get((name, "QN"))
        clock = layout.pins.get((name, "CLK"))
        enable = layout.pins.get((name, "SE"))
        if None in (output, clock, enable):
            continue
        following = [inst for inst, pin in layout.members[output] if pin == "SI"]
        if len(following) != 1 or plain(following[0]) in patch_words:
            continue
        gate = clock_gate(layout, clock)
        if gate:
            return spares, tie, gates, (name, output, clock, enable, following[0], gate)
    fail("no scan flop with a gated clock found")


def plant(layout, patch_text, out):
    patch_words = used_names(patch_text)
    group = next((group for group in GROUPS if not any(f"spare_{group}_" in word for word in patch_words)), None)
    if group is None:
        fail(f"the patch uses every group of {', '.join(GROUPS)}")
    spares, tie, gates, (after, after_output, clock, enable, following, gate) = pick(layout, patch_words, group)
    (freed, (net_a, net_b, net_y)), (rewired, _rewired_nets) = gates
    nand, flop = spares["nand2_1"], spares["sdfh_1"]

    # the freed NAND2 rebuilt on the group's NAND2, whose output also feeds the new register
    good = Edits()
    good.new_nets[OUTPUT_NET] = []
    good.move(freed, "A", net_a, tie)
    good.move(freed, "B", net_b, tie)
    good.removed.setdefault(net_y, []).append((freed, "Y"))
    good.move(nand, "A", tie, net_a)
    good.move(nand, "B", tie, net_b)
    good.added.setdefault(net_y, []).append((nand, "Y"))

    # the spare flop renamed and put into the chain after its register
    good.renamed[flop] = REGISTER
    good.removed.setdefault(tie, []).extend((flop, pin) for pin in ("CLK", "D", "SE", "SI"))
    for pin, net in (("D", net_y), ("CLK", clock), ("SE", enable), ("SI", after_output)):
        good.added.setdefault(net, []).append((REGISTER, pin))
    good.new_nets[OUTPUT_NET].append((REGISTER, "QN"))
    good.move(following, "SI", after_output, OUTPUT_NET)
    good.move(rewired, "B", layout.net(rewired, "B"), OUTPUT_NET)

    lines = [f"# generated by tests/cases/spares/plant_eco.py on group {group}",
             f"free    {plain(freed)} {tie}",
             f"spare   {plain(nand)} A={plain(freed)}/A B={plain(freed)}/B Y={plain(freed)}/Y",
             f"new     {REGISTER} {plain(flop)} D={plain(freed)}/Y QN=new:{OUTPUT_NET} CLK={plain(after)}/CLK "
             f"GATE={plain(gate)} AFTER={plain(after)}",
             f"connect {plain(rewired)} B=new:{OUTPUT_NET}"]
    with open(os.path.join(out, "plant.patch"), "w") as patch:
        patch.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "eco.patch"), "w") as patch:
        patch.write(patch_text.rstrip("\n") + ("\n\n" if patch_text.strip() else "") + "\n".join(lines) + "\n")
    print(f"plant_eco: {out}/plant.patch: {plain(freed)} freed, {plain(nand)} in its place, {plain(flop)} renamed "
          f"{REGISTER} after {plain(after)}, {plain(rewired)} B connected to it")

    busy = good.copy()
    busy.move(spares["nand2_2"], "A", tie, net_a)
    untied = good.copy()
    untied.added[tie].remove((freed, "A"))
    untied.removed[net_a].remove((freed, "A"))
    missing = good.copy()
    missing.dropped.add(flop)
    for pin, net in (("D", net_y), ("CLK", clock), ("SE", enable), ("SI", after_output)):
        missing.added[net].remove((REGISTER, pin))
    missing.new_nets[OUTPUT_NET].remove((REGISTER, "QN"))
    short = good.copy()
    short.dropped.add(spares["buf_1"])
    short.removed[tie].append((spares["buf_1"], "A"))

    for name, edits, what in (
            ("eco", good, "the planted change"),
            ("busy_spare", busy, f"the change, and {plain(spares['nand2_2'])} A put on {plain(net_a)}"),
            ("untied_freed", untied, f"the change with {plain(freed)} A left on {plain(net_a)}"),
            ("missing_new", missing, f"the change with {REGISTER} taken out"),
            ("short_count", short, f"the change with {plain(spares['buf_1'])} taken out")):
        path = os.path.join(out, f"{name}.def")
        write(layout, edits, path)
        print(f"plant_eco: {path}: {what}")


def main():
    parser = argparse.ArgumentParser(description="plant a metal-only change with a new register in a final DEF, "
                                     "and damaged copies of it for the spare checks")
    parser.add_argument("layout", help="final DEF with spare groups")
    parser.add_argument("--patch", help="the layout's own patch, to which the planted lines are added")
    parser.add_argument("--out", required=True, help="folder for the patches and the copies")
    args = parser.parse_args()

    patch_text = ""
    if args.patch:
        try:
            patch_text = open(args.patch).read()
        except OSError as error:
            fail(str(error))
    os.makedirs(args.out, exist_ok=True)
    plant(Layout(args.layout), patch_text, args.out)


if __name__ == "__main__":
    main()
