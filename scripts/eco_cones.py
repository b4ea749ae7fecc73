#!/usr/bin/env python3
# ====================================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# ====================================================================

"""Usage: eco_cones.py LEF_DIR OLD.v NEW.v OUT.tcl

Compares the netlist of the frozen release with the netlist of the
patched RTL, both from the same synthesis script, and writes the patch
that the ECO stage applies to the routed database.

Registers keep their names in both netlists. A flop that only the new
netlist has is added. A flop whose fan-in reaches an added flop through
logic is changed, and so are the other bits of its register. Each
added and changed flop gets its whole fan-in cone from the new
netlist, down to flops, ports, macros and clock gates. Synthesis
restructures logic far from the change, so cones are not compared
gate by gate; the routed result is proved equal to the new netlist
afterwards.
"""

import glob
import gzip
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# --------------------------------------------------------------------
# Cell pins
# --------------------------------------------------------------------

def read_outputs(lef_dir):
    outputs = defaultdict(set)
    for path in glob.glob(f"{lef_dir}/*.lef"):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.inputs = set()
        self.output_ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            kind, ranged, high, low, name = match.groups()
            name = name.strip()
            bits = [name] if not ranged else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                if kind == "input":
                    self.inputs.add(bit)
                else:
                    self.output_ports[bit] = bit
        pattern = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.strip().lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^)\s]+)\s*\)", body):
                pins[pin] = net.strip().lstrip("\\")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = (None, port)

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("DFF"):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if not master.endswith(("_R", "_L", "_SL")):
            return "macro"
        return "logic"


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

def main():
    lef_dir, old_path, new_path, out_path = sys.argv[1:5]
    outputs = read_outputs(lef_dir)
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    old_flops = {name for name in old.cells if old.kind(name) == "flop"}
    new_flops = {name for name in new.cells if new.kind(name) == "flop"}
    added = sorted(new_flops - old_flops)
    removed = sorted(old_flops - new_flops)
    if removed:
        sys.exit(f"eco_cones: flops removed, which this patch does not handle: {removed[:10]}")

    # Every other endpoint whose fan-in reaches an added flop, through
    # logic alone, is changed
    reached = set()
    front = [new.cells[name][1]["QN"] for name in added if "QN" in new.cells[name][1]]
    seen = set(front)
    while front:
        net = front.pop()
        for name, pin in new.loads[net]:
            kind = new.kind(name)
            if kind == "logic":
                for out_pin in outputs[new.cells[name][0]]:
                    out_net = new.cells[name][1].get(out_pin)
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        front.append(out_net)
            elif kind == "flop" and pin == "D":
                reached.add(name)
            else:
                sys.exit(f"eco_cones: an added flop reaches {name}/{pin}, which this patch does not handle")
        if net in new.output_ports:
            sys.exit(f"eco_cones: an added flop reaches the port {net}")
    # A register changes as a whole in the RTL, so the other bits of a
    # reached register are taken too
    vectors = {re.sub(r"\[\d+\](\$\w+)?$", "", name) for name in reached}
    reached |= {name for name in new_flops if re.sub(r"\[\d+\](\$\w+)?$", "", name) in vectors}
    changed = sorted(reached - set(added))

    # Cones of the added and changed flops, down to flops, ports,
    # macros and clock gates
    cone = {}
    order = []

    def visit(net):
        driver = new.driver.get(net)
        if driver is None or driver[0] is None:
            return
        name, pin = driver
        if new.kind(name) != "logic" or name in cone:
            return
        cone[name] = True
        master, pins = new.cells[name]
        for p, n in pins.items():
            if (name, p) in new.loads[n]:
                visit(n)
        order.append(name)

    for name in added + changed:
        visit(new.cells[name][1]["D"])

    # Nets inside the cone get new names, boundary nets refer to what
    # drives them in the routed database
    index = {name: i for i, name in enumerate(order)}

    def reference(net):
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: undriven net {net}")
        if driver[0] is None:
            return f"port {{{net}}}"
        name, pin = driver
        if name in index:
            return f"new eco1_n{index[name]}_{pin}"
        return f"{new.kind(name)} {{{name}}} {pin}"

    with open(out_path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the synthesized netlists\n")
        out.write(f"# {old_path}\n# {new_path}\n")
        out.write(f"# {len(added)} flops added, {len(changed)} flops changed, {len(order)} cone cells\n\n")
        out.write("set eco_new_flops {\n")
        for name in added:
            master, pins = new.cells[name]
            clock = reference(pins["CLK"])
            out.write(f"    {{{{{name}}} {master} {{{clock}}} {{{reference(pins['D'])}}}}}\n")
        out.write("}\n\nset eco_changed_flops {\n")
        for name in changed:
            master, pins = new.cells[name]
            out.write(f"    {{{{{name}}} {{{reference(pins['D'])}}}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name in order:
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    connections.append(f"{pin} {{new eco1_n{index[name]}_{pin}}}")
                else:
                    connections.append(f"{pin} {{{reference(net)}}}")
            out.write(f"    {{eco1_c{index[name]} {master} {{{' '.join(connections)}}} {{{name}}}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(old.cells)} cells in the old netlist, {len(new.cells)} in the new")
    print(f"eco_cones: {len(added)} flops added, {len(changed)} flops changed, {len(order)} cone cells")
    for name in added:
        print(f"  added    {name}")
    for name in changed:
        print(f"  changed  {name}")


if __name__ == "__main__":
    main()
