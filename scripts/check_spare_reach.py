#!/usr/bin/env python3
# ====================================================================
# check_spare_reach.py
# Register distance to the nearest complete spare cluster
# ====================================================================

"""Fails when a register of the DEF lies farther than the reach
(Manhattan, um) from the centre of a complete spare cluster, when a
cluster is incomplete, or when the DEF or the LEFs cannot be read. A
spare counts only while it is free: a gate whose output drives no net,
a flop whose D input is on a tie cell. With --no-bar the reach and the
clusters that fixes have used are reported and not judged."""

import argparse
import collections
import glob
import math
import os
import re
import sys

# Cells of one complete cluster, by kind
SPARE_KINDS = {
    "tielo": 2,
    "inv":   4,
    "buf":   2,
    "nand2": 1,
    "nor2":  1,
    "and2":  2,
    "or2":   1,
    "xor2":  1,
    "ao21":  1,
    "ao32":  1,
    "oai22": 1,
    "oa21":  1,
    "flop":  2,
}

SPARE_NAME = re.compile(r"^spare_(r(?:0|[1-9]\d*)c(?:0|[1-9]\d*)|arbiter|config|ring)_([a-z0-9]+)_(\d+)$")
REGISTER_MASTERS = ("SDFH", "DFF")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}


# Units that get a cluster of their own, and their name prefixes
CONTROL_UNITS = (("arbiter", "u_arbiter."), ("config", "u_core_config."), ("ring", "u_ring_node."))
CONTROL_BITS = 8


def register_word(name):
    """Register name without its bit index and cell suffix."""
    word = re.sub(r"\$_.*$", "", name.replace("\\", ""))
    return re.sub(r"\[\d+\]$", "", word)


class ReadError(Exception):
    pass


# --------------------------------------------------------------------
# LEF and DEF reading
# --------------------------------------------------------------------

def read_sizes(lef_dir):
    """Width and height in um of every MACRO in the LEF folder."""
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
            elif words[0] == "SIZE" and master:
                if len(words) < 4 or words[2] != "BY":
                    raise ReadError(f"{path}: SIZE of {master} not read: {line.strip()}")
                sizes.setdefault(master, (float(words[1]), float(words[3].rstrip(";"))))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    if not sizes:
        raise ReadError(f"no MACRO SIZE read from {lef_dir}")
    return sizes


def parse_component(words):
    """Name, master, and placement point and orientation or None."""
    if len(words) < 3 or words[0] != "-":
        raise ValueError
    name = words[1].replace("\\", "")
    master = words[2]
    for index in range(3, len(words)):
        if words[index] in PLACEMENTS:
            point = words[index + 1:index + 6]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise ValueError
            orientation = point[4].rstrip(";")
            if orientation not in ORIENTATIONS:
                raise ValueError
            return name, master, (float(point[1]), float(point[2]), orientation)
    return name, master, None


def read_connections(def_path):
    """Pins of every net of the DEF, from its NETS section."""
    nets = {}
    inside = False
    statement = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "NETS":
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                return nets
            if words[0] == "-":
                statement = words
            else:
                statement.extend(words)
            if statement and statement[-1].endswith(";") or "+" in words:
                if statement and statement[0] == "-" and statement[1] not in nets:
                    pins = []
                    cut = statement.index("+") if "+" in statement else len(statement)
                    body = statement[2:cut]
                    for index, word in enumerate(body):
                        if word == "(" and index + 3 < len(body) + 1 and index + 2 < len(body):
                            pins.append((body[index + 1].replace("\\", ""), body[index + 2]))
                    nets[statement[1]] = pins
                if statement and statement[-1].endswith(";"):
                    statement = []
    raise ReadError(f"{def_path}: no NETS section or no END NETS")


def used_spares(def_path):
    """Spares that a fix has taken: a gate output on a net, a flop D
    input off the tie cells."""
    pins_of = collections.defaultdict(dict)
    tie_nets = set()
    for net, pins in read_connections(def_path).items():
        for name, pin in pins:
            if name.startswith("spare_"):
                pins_of[name][pin] = net
                if "_tielo_" in name:
                    tie_nets.add(net)
    used = set()
    for name, pins in pins_of.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "tielo":
            continue
        if match.group(2) == "flop":
            if pins.get("D") not in tie_nets:
                used.add(name)
        elif "Y" in pins:
            used.add(name)
    return used


def read_components(def_path):
    """Yields every component of the DEF with its DEF units per um."""
    units = None
    declared = None
    statement = []
    found = 0
    with open(def_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "COMPONENTS":
                    if units is None:
                        raise ReadError(f"{def_path}: no UNITS DISTANCE MICRONS before COMPONENTS")
                    declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                if statement:
                    raise ReadError(f"{def_path}: component not closed before line {number}")
                if found != declared:
                    raise ReadError(f"{def_path}: COMPONENTS declares {declared}, {found} read")
                return
            statement.extend(words)
            if not words[-1].endswith(";"):
                continue
            try:
                name, master, placement = parse_component(statement)
            except ValueError:
                raise ReadError(f"{def_path}:{number}: component not parsed: {' '.join(statement)[:120]}")
            statement = []
            found += 1
            yield units, name, master, placement
    if declared is None:
        raise ReadError(f"{def_path}: no COMPONENTS section")
    raise ReadError(f"{def_path}: no END COMPONENTS")


# --------------------------------------------------------------------
# Registers and clusters
# --------------------------------------------------------------------

def centre(name, master, placement, units, sizes):
    if placement is None:
        raise ReadError(f"{name} ({master}) is not placed")
    x, y, orientation = placement
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def collect(def_path, sizes, used):
    registers = []
    members = collections.defaultdict(list)
    kinds = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    unsized = set()
    count = 0

    for units, name, master, placement in read_components(def_path):
        count += 1
        if master not in sizes:
            unsized.add(master)
            continue
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                raise ReadError(f"spare name {name} does not follow spare_<cluster>_<kind>_<index>")
            cluster, kind, _ = match.groups()
            if kind not in SPARE_KINDS:
                raise ReadError(f"spare {name} has the unknown kind {kind}")
            members[cluster].append(centre(name, master, placement, units, sizes))
            if name in used:
                continue
            kinds[cluster][kind] += 1
            masters[kind][master] += 1
        elif master.startswith(REGISTER_MASTERS):
            registers.append((name, *centre(name, master, placement, units, sizes)))

    if unsized:
        raise ReadError(f"no LEF size for {len(unsized)} masters: {' '.join(sorted(unsized)[:5])}")
    if not count:
        raise ReadError(f"{def_path}: no components")
    return registers, members, kinds, masters


def cluster_order(name):
    grid = re.match(r"^r(\d+)c(\d+)$", name)
    return (0, int(grid.group(1)), int(grid.group(2)), "") if grid else (1, 0, 0, name)


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_dir")
    parser.add_argument("def_path")
    parser.add_argument("--reach", type=float, default=30.0, help="reach in um (default 30)")
    parser.add_argument("--no-bar", action="store_true", help="report without judging reach or completeness")
    arguments = parser.parse_args()
    reach = arguments.reach

    try:
        sizes = read_sizes(arguments.lef_dir)
        used = used_spares(arguments.def_path)
        registers, members, kinds, masters = collect(arguments.def_path, sizes, used)
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"FAIL spare_reach: {error}")
        return 1

    failures = []
    centres = {}
    spreads = {}
    for cluster, points in members.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres[cluster] = (x, y)
        spreads[cluster] = max(abs(point[0] - x) + abs(point[1] - y) for point in points)

    missing = {}
    for cluster in members:
        lacks = {kind: need - kinds[cluster][kind] for kind, need in SPARE_KINDS.items()
                 if kinds[cluster][kind] < need}
        if lacks:
            missing[cluster] = lacks
    complete = [cluster for cluster in members if cluster not in missing]

    print(f"Spare reach of {os.path.basename(arguments.def_path)}, reach {reach:.1f} um")
    print()
    print(f"  {'Registers':28s}{len(registers):>8,d}")
    print(f"  {'Clusters found':28s}{len(members):>8d}")
    print(f"  {'Clusters complete':28s}{len(complete):>8d}")
    print(f"  {'Clusters incomplete':28s}{len(missing):>8d}")
    print(f"  {'Spares in use':28s}{len(used):>8d}")
    for cluster in sorted({SPARE_NAME.match(name).group(1) for name in used}, key=cluster_order):
        taken = sorted(name for name in used if SPARE_NAME.match(name).group(1) == cluster)
        print(f"    {cluster:26s}{len(taken):>8d}  {' '.join(name[len('spare_' + cluster) + 1:] for name in taken)}")

    # Spare cells
    if masters:
        print()
        print(f"  {'Kind':28s}{'count':>8s}  masters")
        for kind in SPARE_KINDS:
            found = masters.get(kind, {})
            names = ", ".join(f"{master} {number}" if len(found) > 1 else master
                              for master, number in sorted(found.items()))
            print(f"  {kind:28s}{sum(found.values()):>8d}  {names}")
        total = sum(sum(found.values()) for found in masters.values())
        print(f"  {'Free spares':28s}{total:>8d}")

        widest = max(spreads, key=spreads.get)
        print()
        print(f"  {'Largest cluster spread':28s}{spreads[widest]:>8.1f} um  {widest}")

    for cluster in sorted(missing, key=cluster_order):
        lacks = ", ".join(f"{kind} {number}" for kind, number in missing[cluster].items())
        line = f"cluster {cluster} is incomplete, it lacks {lacks}"
        if arguments.no_bar:
            print(f"  {line} (not judged)")
        else:
            failures.append(f"FAIL spare_reach: {line}")

    # Nearest complete cluster of every register
    if registers and complete:
        points = [(cluster, *centres[cluster]) for cluster in complete]
        distances = []
        worst = (-1.0, None, None)
        for name, x, y in registers:
            distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in points)
            distances.append(distance)
            if distance > worst[0]:
                worst = (distance, name, cluster)
        distances.sort()
        percentile = distances[math.ceil(0.95 * len(distances)) - 1]
        mean = sum(distances) / len(distances)

        print()
        print("  Distance to the nearest complete cluster")
        print(f"  {'  largest':28s}{worst[0]:>8.1f} um  {worst[2]}  {worst[1]}")
        print(f"  {'  95th percentile':28s}{percentile:>8.1f} um")
        print(f"  {'  mean':28s}{mean:>8.1f} um")
        if worst[0] > reach:
            beyond = sum(distance > reach for distance in distances)
            line = (f"largest distance {worst[0]:.1f} um is above the reach "
                    f"of {reach:.1f} um ({beyond:,d} registers beyond)")
            if arguments.no_bar:
                print(f"  {line} (not judged)")
            else:
                failures.append(f"FAIL spare_reach: {line}")

    # The control units' own clusters, reported and not judged: the
    # control registers of each unit (words of at most eight bits) by
    # distance to their own cluster and by the cluster nearest them
    if registers and complete:
        words = collections.Counter(register_word(name) for name, _, _ in registers)
        print()
        print("  Control registers by unit (not judged)")
        print(f"  {'  unit':28s}{'count':>8s}{'median to own':>16s}{'own in reach':>14s}{'own nearest':>13s}")
        for unit, prefix in CONTROL_UNITS:
            if unit not in centres:
                failures.append(f"FAIL spare_reach: no {unit} cluster")
                continue
            ux, uy = centres[unit]
            own = []
            nearest_own = 0
            within = 0
            for name, x, y in registers:
                if not name.startswith(prefix) or words[register_word(name)] > CONTROL_BITS:
                    continue
                distance = abs(x - ux) + abs(y - uy)
                own.append(distance)
                nearest = min((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in points)[1]
                nearest_own += nearest == unit
                within += distance <= reach
            if not own:
                failures.append(f"FAIL spare_reach: no control register of {unit}")
                continue
            own.sort()
            median = own[len(own) // 2]
            print(f"  {'  ' + unit:28s}{len(own):>8d}{median:>13.1f} um{within:>14d}{nearest_own:>13d}")

    if not registers:
        failures.append("FAIL spare_reach: no registers found")
    if not masters:
        failures.append("FAIL spare_reach: no spare cells found")
    elif not complete:
        failures.append("FAIL spare_reach: no complete cluster")

    print()
    for line in failures:
        print(line)
    if failures:
        return 1
    if arguments.no_bar:
        print(f"PASS spare_reach: reported without a bar, {len(used)} spares in use, "
              f"{len(complete)} complete clusters, largest distance {worst[0]:.1f} um")
        return 0
    print(f"PASS spare_reach: {len(registers):,d} registers within {reach:.1f} um of "
          f"{len(complete)} complete clusters, largest {worst[0]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
