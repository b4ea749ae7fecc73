#!/usr/bin/env python3
# ====================================================================
# compare_masks.py
# Mask layers changed between two merged GDS files
# ====================================================================

"""Lists the layers on which the wiring of golay_sync differs between
two merged GDS files, with the XOR area and the shapes added and
removed. Fails when a cell instance or definition, a layer below M1, a
supply layer or an unmapped layer differs, or when a file is not read."""

import argparse
import collections
import os
import re
import resource
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "golay_sync"

# Signal routing stops at M7, so V7 only joins the M7 straps to the M8
# mesh and belongs with the supply layers.
SUPPLY = {"V7", "M8", "V8", "M9", "V9"}

STACK = re.compile(r"^([MV])(\d+)$")
MAP_ENTRY = re.compile(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")
NUMBERED_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+")

PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 4000 4000 ) ( 8000 8000 ) ;
END BLOCKAGES
END DESIGN
"""


class CompareError(Exception):
    pass


# --------------------------------------------------------------------
# Layer map
# --------------------------------------------------------------------

class Layer:
    def __init__(self, name, kind, mask=False, order=(99, 0)):
        self.name = name
        self.kind = kind
        self.mask = mask
        self.order = order


def reader_layers(options, flow_home):
    """GDS numbers of the layers that the DEF reader names itself."""
    config = options.lefdef_config
    config.lef_files = [os.path.normpath(os.path.join(flow_home, path)) for path in config.lef_files]
    for path in config.lef_files:
        if not os.path.isfile(path):
            raise CompareError(f"technology LEF {path} not found")
    made = {config.cell_outline_layer, config.placement_blockage_layer}
    layers = {}
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "probe.def")
        with open(path, "w") as stream:
            stream.write(PROBE_DEF)
        layout = db.Layout()
        layout.read(path, options)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in made:
            layers[(info.layer, info.datatype)] = info.name
    if config.placement_blockage_layer not in layers.values():
        raise CompareError(f"the DEF reader made no {config.placement_blockage_layer} layer")
    return layers, made


def read_layer_map(tech_path, flow_home):
    """Name, class and mask flag of every layer the merge can write."""
    if not os.path.isfile(tech_path):
        raise CompareError(f"technology file {tech_path} not found")
    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options

    # Layers of the DEF and LEF reader
    names = {}
    drawn = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        if not line.strip():
            continue
        match = MAP_ENTRY.match(line)
        if not match:
            raise CompareError(f"{tech_path}: layer map entry not read: {line.strip()}")
        name, number = match.group(1), (int(match.group(2)), int(match.group(3)))
        names[number] = name
        if "." not in name:
            drawn[number[0]] = name
    stack = {name for name in drawn.values() if STACK.match(name)}
    for level in range(1, 10):
        if f"M{level}" not in stack or f"V{level - 1}" not in stack:
            raise CompareError(f"{tech_path}: layer map lacks M{level} or V{level - 1}")

    # Layers of the cell libraries
    properties = os.path.join(os.path.dirname(tech_path), tech.layer_properties_file)
    if not os.path.isfile(properties):
        raise CompareError(f"layer properties {properties} not found")
    library = {}
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        name = node.findtext("name") or ""
        match = SOURCE.match(node.findtext("source") or "")
        if match and name.strip():
            library[(int(match.group(1)), int(match.group(2)))] = NUMBERED_NAME.sub("", name).strip()

    made, made_names = reader_layers(options, flow_home)
    for number, name in made.items():
        taken = names.get(number, library.get(number, name))
        if taken != name:
            raise CompareError(f"the DEF reader puts {name} on {number[0]}/{number[1]}, "
                               f"which the map gives to {taken}")
        names[number] = name
        drawn.setdefault(number[0], name)
    for number, name in library.items():
        names.setdefault(number, name)

    layers = {}
    for number, name in names.items():
        base = drawn.get(number[0], name.split(".")[0].split()[0])
        level = STACK.match(base)
        order = (99, 0)
        if level and (level.group(1) == "M" or int(level.group(2)) > 0):
            kind = "supply" if base in SUPPLY else "routing"
            order = (int(level.group(2)), level.group(1) == "V")
        elif base in made_names or base in ("BOUNDARY", "DIEAREA"):
            kind = "outline"
        else:
            kind = "front-end"
        layers[number] = Layer(name, kind, kind in ("routing", "supply") and name == base, order)
    return layers


# --------------------------------------------------------------------
# GDS reading
# --------------------------------------------------------------------

def number_of(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def load(path, layers, failures):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: not read: {str(error).splitlines()[0]}")
    if not layout.has_cell(TOP):
        raise CompareError(f"{path}: no cell {TOP}")
    others = [cell.name for cell in layout.top_cells() if cell.name != TOP]
    if others:
        failures.append(f"{path}: top cells besides {TOP}, not compared: {' '.join(sorted(others)[:5])}")
    for index in layout.layer_indexes():
        number = number_of(layout, index)
        if number not in layers or layers[number].kind == "unmapped":
            failures.append(f"{path}: layer {number[0]}/{number[1]} is not in the layer map")
            layers[number] = Layer("unknown", "unmapped")
    return layout


def wiring_cells(layout, layers):
    """Child cells of the top that hold only routing or supply shapes.

    The DEF's vias come out of the merge as such cells, so their
    instances are wiring and are compared with the top's own shapes."""
    stack = {index for index in layout.layer_indexes()
             if layers[number_of(layout, index)].kind in ("routing", "supply")}
    wiring = set()
    for index in layout.cell(TOP).each_child_cell():
        cell = layout.cell(index)
        used = {layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        if used and cell.child_cells() == 0 and used <= stack:
            wiring.add(cell.name)
    return wiring


# --------------------------------------------------------------------
# Hierarchy compare
# --------------------------------------------------------------------

class Differences:
    def __init__(self):
        self.cell = None
        self.layer = None
        self.cells = collections.defaultdict(set)
        self.instances = {"old": [], "new": []}
        self.polygons = {"old": collections.defaultdict(db.Region), "new": collections.defaultdict(db.Region)}
        self.texts = {"old": collections.Counter(), "new": collections.Counter()}


def compare_hierarchy(old, new):
    """Instances, cell contents and top shapes that differ, by side."""
    found = Differences()
    diff = db.LayoutDiff()

    def begin_cell(cell_old, cell_new):
        found.cell = (cell_old or cell_new).name

    def begin_layer(info, index_old, index_new):
        found.layer = (info.layer, info.datatype)

    def shape(side, polygon):
        if found.cell == TOP:
            found.polygons[side][found.layer].insert(polygon)
        else:
            found.cells[found.cell].add(found.layer)

    def text(side, item):
        if found.cell == TOP:
            found.texts[side][found.layer] += 1
        else:
            found.cells[found.cell].add(found.layer)

    # The array given to the event is only valid during the call.
    def instance(side, array):
        if found.cell == TOP:
            found.instances[side].append(array.dup())
        else:
            found.cells[found.cell].add(None)

    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_polygon_in_a_only += lambda polygon, _: shape("old", polygon)
    diff.on_polygon_in_b_only += lambda polygon, _: shape("new", polygon)
    diff.on_box_in_a_only += lambda box, _: shape("old", db.Polygon(box))
    diff.on_box_in_b_only += lambda box, _: shape("new", db.Polygon(box))
    diff.on_path_in_a_only += lambda path, _: shape("old", path.polygon())
    diff.on_path_in_b_only += lambda path, _: shape("new", path.polygon())
    diff.on_text_in_a_only += lambda item, _: text("old", item)
    diff.on_text_in_b_only += lambda item, _: text("new", item)
    diff.on_instance_in_a_only += lambda array, _: instance("old", array)
    diff.on_instance_in_b_only += lambda array, _: instance("new", array)

    # Properties hold net and instance names, which are no part of a mask.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(old.cell(TOP), new.cell(TOP), flags, 0)
    return found


def placement(layout, array):
    trans = array.cplx_trans
    size = f" array {array.na}x{array.nb}" if array.is_regular_array() else ""
    return (f"({trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f}) "
            f"{trans.to_s().split()[0]}{size}")


# --------------------------------------------------------------------
# Layer compare
# --------------------------------------------------------------------

def changed_wiring(layout, arrays, wiring, redrawn):
    """Cells that hold the changed via instances of one side, each with
    the layers it stands for (None for all)."""
    moved = layout.create_cell(f"{TOP}_changed_vias")
    for array in arrays:
        if layout.cell(array.cell_index).name in wiring:
            moved.insert(array)
    cells = [(moved, None)]
    if redrawn:
        copies = {name: layout.create_cell(f"{TOP}_redrawn_{name}") for name in redrawn}
        for instance in layout.cell(TOP).each_inst():
            if instance.cell.name in copies:
                copies[instance.cell.name].insert(instance.cell_inst)
        cells.extend((copies[name], redrawn[name]) for name in sorted(copies))
    return cells


def via_layers(layout, vias):
    numbers = set()
    for cell, restricted in vias:
        numbers |= {number_of(layout, index) for index in layout.layer_indexes()
                    if not cell.begin_shapes_rec(index).at_end()
                    and (restricted is None or number_of(layout, index) in restricted)}
    return numbers


def window(layout, number, touch):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, layout.cell(TOP), index, touch, False))


def compare_layer(number, sides, found):
    """XOR area in um2, shapes added and removed, and texts changed."""
    changed = {}
    for side, (layout, vias) in sides.items():
        region = found.polygons[side].get(number, db.Region()).dup()
        index = layout.find_layer(*number)
        for cell, restricted in vias:
            if index is not None and (restricted is None or number in restricted):
                region.insert(cell.begin_shapes_rec(index))
        changed[side] = region

    # A shape common to both files lies inside or outside the changed
    # shapes in both, so the XOR of the two windows that touch them is
    # the XOR of the whole layer.
    touch = changed["old"] + changed["new"]
    area = 0.0
    if not touch.is_empty():
        windows = [window(layout, number, touch) for layout, _ in sides.values()]
        dbu = sides["old"][0].dbu
        area = (windows[0] ^ windows[1]).area() * dbu * dbu
    texts = found.texts["old"][number] + found.texts["new"][number]
    removed = changed["old"].count() + found.texts["old"][number]
    added = changed["new"].count() + found.texts["new"][number]
    return area, added, removed, texts


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

def cell_changes(sides, found, redrawn, wiring, failures):
    lines = []
    for side, verb in (("old", "removed"), ("new", "added")):
        layout = sides[side][0]
        placed = [array for array in found.instances[side]
                  if layout.cell(array.cell_index).name not in wiring[side]]
        if not placed:
            continue
        masters = collections.Counter(layout.cell(array.cell_index).name for array in placed)
        failures.append(f"{len(placed):,d} cell instances {verb} ({len(masters)} masters)")
        lines.append(f"  Cell instances {verb}: {len(placed):,d}")
        for master, count in masters.most_common(8):
            lines.append(f"    {count:8,d}  {master}")
        if len(masters) > 8:
            lines.append(f"    {sum(masters.values()) - sum(count for _, count in masters.most_common(8)):8,d}"
                         f"  in {len(masters) - 8} other masters")
        for array in placed[:3]:
            lines.append(f"      e.g. {layout.cell(array.cell_index).name} at {placement(layout, array)}")

    for name in sorted(found.cells):
        if name in redrawn:
            continue
        differing = sorted(f"{number[0]}/{number[1]}" for number in found.cells[name] if number)
        if None in found.cells[name]:
            differing.append("instances")
        failures.append(f"cell {name} differs on {' '.join(differing)}")
    return lines


def compare(arguments, failures):
    """Mask list lines of the two files."""
    start = time.time()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CompareError("FLOW_HOME is not set")
    tech = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
    layers = read_layer_map(tech, flow_home)
    old = load(arguments.old_gds, layers, failures)
    new = load(arguments.new_gds, layers, failures)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CompareError(f"database units differ: {old.dbu} and {new.dbu} um")
    wiring = {"old": wiring_cells(old, layers), "new": wiring_cells(new, layers)}
    compared = {cell.name for cell in old.each_cell()} & {cell.name for cell in new.each_cell()}
    compared -= wiring["old"] | wiring["new"] | {TOP}
    found = compare_hierarchy(old, new)

    # Via cells whose own content changed count as rewired everywhere
    redrawn = {name: numbers for name, numbers in found.cells.items()
               if name in wiring["old"] and name in wiring["new"]}
    sides = {"old": (old, changed_wiring(old, found.instances["old"], wiring["old"], redrawn)),
             "new": (new, changed_wiring(new, found.instances["new"], wiring["new"], redrawn))}

    # Cell contents are compared above, so only the wiring is flattened.
    for side, (layout, _) in sides.items():
        for index in layout.cell(TOP).each_child_cell():
            if layout.cell(index).name not in wiring[side]:
                layout.cell(index).clear()

    numbers = set(found.texts["old"]) | set(found.texts["new"])
    numbers |= set(found.polygons["old"]) | set(found.polygons["new"])
    for layout, vias in sides.values():
        numbers |= via_layers(layout, vias)

    # A layer whose shapes were cut or drawn differently, with the same
    # merged geometry and texts, keeps its mask and is only noted.
    rows = []
    redrawn_rows = []
    for number in sorted(numbers, key=lambda number: (layers[number].order, number)):
        area, added, removed, texts = compare_layer(number, sides, found)
        if area or texts:
            rows.append((layers[number], number, area, added, removed))
        elif added or removed:
            redrawn_rows.append(f"  Same geometry, shapes redrawn  {layers[number].name} "
                                f"{number[0]}/{number[1]}, {added:,d} added, {removed:,d} removed")

    # Mask list
    lines = [f"Mask list of {TOP}", f"  old  {arguments.old_gds}", f"  new  {arguments.new_gds}", ""]
    if rows:
        lines.append(f"  {'Layer':12s}{'GDS':>8s}  {'Class':10s}{'Mask':6s}{'XOR um2':>14s}{'Added':>10s}{'Removed':>10s}")
        for layer, number, area, added, removed in rows:
            gds = f"{number[0]}/{number[1]}"
            mask = "yes" if layer.mask else "no"
            lines.append(f"  {layer.name:12s}{gds:>8s}  {layer.kind:10s}{mask:6s}{area:14.6f}{added:10,d}{removed:10,d}")
            if layer.kind not in ("routing", "unmapped"):
                failures.append(f"{layer.kind} layer {layer.name} ({gds}) changed, {area:.6f} um2")
        masks = [row for row in rows if row[0].mask]
        lines.append(f"  {'Total':12s}{len(masks):>8d}  {'masks':16s}{sum(row[2] for row in masks):14.6f}"
                     f"{sum(row[3] for row in masks):10,d}{sum(row[4] for row in masks):10,d}")
    else:
        lines.append("  No layer changed.")
    lines.append("")
    lines.extend(redrawn_rows)
    lines.append(f"  Cell definitions compared  {len(compared):,d}")
    lines.extend(cell_changes(sides, found, redrawn, wiring, failures))
    lines.append(f"  Run time {time.time() - start:.0f} s, peak memory "
                 f"{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6:.1f} GB")
    names = [row[0].name for row in rows if row[0].mask]
    return lines, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("list_file", nargs="?", help="file for the mask list, written on a pass")
    arguments = parser.parse_args()

    # A stale list must not be taken for this comparison's.
    if arguments.list_file and os.path.exists(arguments.list_file):
        os.remove(arguments.list_file)

    failures = []
    try:
        lines, names = compare(arguments, failures)
    except (CompareError, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL compare_masks: {error}")
        return 1
    print("\n".join(lines))
    print()

    for failure in failures:
        print(f"FAIL compare_masks: {failure}")
    if failures:
        return 1
    verdict = (f"PASS compare_masks: changed mask layers ({len(names)}): {' '.join(names)}" if names
               else "PASS compare_masks: no mask layer changed")
    print(verdict)
    if arguments.list_file:
        with open(arguments.list_file, "w") as stream:
            stream.write("\n".join(lines) + "\n\n" + verdict + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
