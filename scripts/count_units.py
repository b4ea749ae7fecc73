#!/usr/bin/env python3
# ====================================================================
# count_units.py
# Cell count of a DEF by unit
# ====================================================================

"""Counts the cells of one or more DEF files by unit of the design.

Registers, macros and clock gates keep the hierarchical names of the
RTL, so their unit is read from the name. A cell without such a name
(synthesized logic, repair and hold buffers) belongs to the unit of the
first named cell that it drives, found through its fanout with scan
inputs and clock pins left out. Clock tree buffers, port buffers, taps,
ties, fillers and the spare cells of an ECO are counted on rows of
their own.

With MIX_UNITS set to a comma-separated list of units, it gives the
cells of those units in the last DEF by function and flavour instead.

Usage: count_units.py LEF_DIR DEF [DEF ...]"""

import collections
import glob
import os
import re
import sys

# Clock pins and the scan enable are not data fanout. Scan inputs are,
# so that hold buffers on a chain count with the flop that they feed.
SKIPPED_PINS = {"SE", "CLK", "clk"}

UNITS = [
    (re.compile(r"^g_hyp\[(\d)\]\.g_used\.u_bank\."), "Bank H{}"),
    (re.compile(r"^g_hyp\[(\d)\]\.g_used\.u_estimator\."), "Estimator H{}"),
    (re.compile(r"^g_hyp\[(\d)\]\.g_used\.u_lag\..*u_macro$"), "Lag memory macros"),
    (re.compile(r"^g_hyp\[(\d)\]\.g_used\.u_lag\."), "Lag memory logic"),
    (re.compile(r"^u_arbiter\."), "Mode arbiter"),
    (re.compile(r"^u_derotator\."), "Derotator"),
    (re.compile(r"^u_splitter\."), "Splitter"),
    (re.compile(r"^u_ring_node\."), "Ring node"),
    (re.compile(r"^u_core_config\."), "Core configuration"),
    (re.compile(r"^u_(sample_in|time_base|core_reset|ring_reset)\."), "Sample input, time base, resets"),
]

GROUPS = {
    "Bank H0": "Banks H0 to H3", "Bank H1": "Banks H0 to H3",
    "Bank H2": "Banks H0 to H3", "Bank H3": "Banks H0 to H3",
    "Bank H4": "Banks H4 and H5", "Bank H5": "Banks H4 and H5",
    "Bank H6": "Bank H6",
}


def output_pins(lef_dir):
    """Output pin names of every cell and macro master."""
    outputs = collections.defaultdict(set)
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def read_def(path):
    """Components as name -> master, and nets as lists of (cell, pin)."""
    components = {}
    nets = []
    section = None
    current = None
    collecting = False
    with open(path) as stream:
        for line in stream:
            head = line.lstrip()
            if head.startswith("COMPONENTS "):
                section = "components"
                continue
            if head.startswith("NETS "):
                section = "nets"
                continue
            if head.startswith("END COMPONENTS") or head.startswith("END NETS"):
                section = None
                continue
            if section == "components" and head.startswith("- "):
                words = head.split()
                components[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if head.startswith("- "):
                    current = []
                    nets.append(current)
                    collecting = True
                    words = head.split(None, 2)
                    head = words[2] if len(words) > 2 else ""
                if collecting:
                    part = head.split("+")[0].split(";")[0]
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                        current.append((cell.replace("\\", ""), pin))
                    if "+" in head or ";" in head:
                        collecting = False
    return components, nets


def named_unit(name):
    for pattern, label in UNITS:
        found = pattern.match(name)
        if found:
            return label.format(*found.groups()) if found.groups() else label
    return None


def kind_of(name, master):
    if name.startswith("spare_"):
        return "Spare cells"
    if master.startswith("TAPCELL") or name.startswith("PHY_EDGE_ROW"):
        return "Tap cells"
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "Filler"
    if master.startswith("TIE"):
        return "Tie cells"
    if name.startswith("clkbuf") or "_macro_clock" in name:
        return "Clock tree"
    if name.startswith("input") or name.startswith("output"):
        return "Port buffers"
    return None


def units_of(path, outputs):
    """Components and the unit of each."""
    components, nets = read_def(path)
    if not components or not nets:
        raise SystemExit(f"{path}: no components or no nets read")

    fanout = collections.defaultdict(list)
    scan_enable = set()
    for net in nets:
        drivers = [cell for cell, pin in net if cell in components and pin in outputs[components[cell]]]
        loads = [cell for cell, pin in net if cell in components and pin not in outputs[components[cell]]
                 and pin not in SKIPPED_PINS]
        for driver in drivers:
            fanout[driver].extend(loads)
            if any(pin == "SE" for _, pin in net):
                scan_enable.add(driver)

    unit = {}
    for name, master in components.items():
        label = kind_of(name, master) or named_unit(name)
        if label:
            unit[name] = label

    # Unnamed cells take the unit of the nearest named cell they drive.
    def resolve(start):
        seen = {start}
        frontier = [start]
        while frontier:
            following = []
            for cell in frontier:
                for load in fanout.get(cell, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    found = unit.get(load)
                    if found and found not in ("Clock tree", "Port buffers", "Filler", "Tap cells", "Tie cells"):
                        return "Lag memory logic" if found == "Lag memory macros" else found
                    following.append(load)
            frontier = following
        return "Output port logic"

    for name in components:
        if name not in unit and name in scan_enable:
            unit[name] = "Scan enable tree"
    for name in components:
        if name not in unit:
            unit[name] = resolve(name)
            if unit[name] == "Output port logic" and os.environ.get("SHOW_UNRESOLVED"):
                print("unresolved", name, components[name], file=sys.stderr)

    return components, unit


def count(path, outputs):
    _, unit = units_of(path, outputs)
    totals = collections.Counter()
    for name, label in unit.items():
        totals[GROUPS.get(label, label)] += 1
    return totals


def mix(path, outputs, labels):
    """Cells of the given units by function and by threshold flavour."""
    components, unit = units_of(path, outputs)
    functions = collections.Counter()
    flavours = collections.Counter()
    for name, label in unit.items():
        if label not in labels:
            continue
        master = components[name]
        found = re.match(r"^([A-Z0-9]+?)(x\d+p\d+|xp\d+|x\d+)f?_ASAP7_75t_(\w+)$", master)
        if not found:
            raise SystemExit(f"{path}: master {master} of {name} not read")
        functions[found.group(1)] += 1
        flavours[found.group(3)] += 1
    total = sum(functions.values())
    if not total:
        raise SystemExit(f"{path}: no cell in {', '.join(labels)}")
    print(f"Cells of {', '.join(labels)} in {os.path.basename(path)}: {total:,d}")
    for function, number in functions.most_common():
        print(f"{function:12s}{number:8,d}{100.0 * number / total:8.1f}%")
    print("Flavours: " + ", ".join(f"{flavour} {number:,d}" for flavour, number in flavours.most_common()))


def kinds_of(path):
    """Cells named by a layout step, counted by the name's stem."""
    stems = collections.Counter()
    components, _ = read_def(path)
    for name in components:
        found = re.match(r"^(hold|rebuffer|load_slew|remap|clkbuf|input|output|split|wire|max_length)(\d|_)", name)
        if found:
            stems[found.group(1)] += 1
        elif "_macro_clock" in name:
            stems["clkbuf"] += 1
    return stems


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    outputs = output_pins(sys.argv[1])
    if not outputs:
        raise SystemExit(f"no LEF pin directions read from {sys.argv[1]}")
    if os.environ.get("MIX_UNITS"):
        mix(sys.argv[-1], outputs, os.environ["MIX_UNITS"].split(","))
        return
    columns = [count(path, outputs) for path in sys.argv[2:]]
    labels = sorted(set().union(*columns), key=lambda label: -columns[-1].get(label, 0))

    names = [os.path.basename(path) for path in sys.argv[2:]]
    print(f"{'Unit':36s}" + "".join(f"{name:>16s}" for name in names))
    for label in labels:
        print(f"{label:36s}" + "".join(f"{column.get(label, 0):16,d}" for column in columns))
    print(f"{'All cells':36s}" + "".join(f"{sum(column.values()):16,d}" for column in columns))

    # The count that placement reports: without taps, fill and macros
    others = ("Tap cells", "Filler", "Lag memory macros")
    print(f"{'Logic cells':36s}" + "".join(
        f"{sum(value for label, value in column.items() if label not in others):16,d}" for column in columns))

    print()
    print("Cells added by layout, by kind of name")
    kinds = [kinds_of(path) for path in sys.argv[2:]]
    for kind in sorted(set().union(*kinds)):
        print(f"{kind:36s}" + "".join(f"{column.get(kind, 0):16,d}" for column in kinds))


if __name__ == "__main__":
    main()
