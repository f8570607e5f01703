"""Shapes that a change adds or removes on each GDS layer, and so the masks that it needs.

    $PYTHON_EXE flow/b1/layer_changes.py BEFORE.gds AFTER.gds LAYERS.lyp REPORT

Compares the top cells' own shapes layer by layer, the top cells' via instances by the cut
layers they hold, the other instances (cells and macros, with their placement), and the shapes
of every cell that both files define. Prints LAYER_CHANGES PASS with
the changed layers, or FAIL when a file cannot be read or the base layers changed."""
import collections
import re
import sys

import klayout.db as kdb

# Layers of the front end: a change there is not metal-only.
BASE_LAYERS = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0"}


def fail(message):
    print(f"LAYER_CHANGES FAIL {message}")
    sys.exit(1)


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+ \S+)</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layers in {path}")
    return names


def shapes_of(cell, layer_index):
    shapes = collections.Counter()
    for shape in cell.shapes(layer_index).each():
        if shape.is_text():
            shapes[("text", shape.text_string, str(shape.text_trans))] += 1
        else:
            shapes[str(shape.polygon)] += 1
    return shapes


def main():
    if len(sys.argv) != 5:
        fail("usage: layer_changes.py BEFORE.gds AFTER.gds LAYERS.lyp REPORT")
    before_path, after_path, lyp_path, report_path = sys.argv[1:]
    names = layer_names(lyp_path)
    layouts = []
    for path in (before_path, after_path):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except Exception as error:
            fail(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    tops = [layout.top_cells()[0] for layout in layouts]

    def layer_map(layout):
        return {(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    maps = [layer_map(layout) for layout in layouts]
    keys = sorted(set(maps[0]) | set(maps[1]))

    # INSTANCES
    # The router's vias are instances of VIA_* cells in the top cell, counted on their layers.
    def instances(top):
        vias, cells = collections.Counter(), collections.Counter()
        for instance in top.each_inst():
            key = (instance.cell.name, str(instance.cplx_trans), instance.is_regular_array())
            (vias if instance.cell.name.startswith("VIA_") else cells)[key] += 1
        return vias, cells

    (vias_before, placed_before), (vias_after, placed_after) = [instances(top) for top in tops]
    instances_removed = sum((placed_before - placed_after).values())
    instances_added = sum((placed_after - placed_before).values())

    def via_layers(layout, layout_maps, name):
        cell = layout.cell(name)
        return [key for key, index in layout_maps.items() if not cell.shapes(index).is_empty()]

    via_counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for side, (layout, layout_maps, vias) in enumerate(((before, maps[0], vias_before), (after, maps[1], vias_after))):
        for (name, _, _), count in vias.items():
            for key in via_layers(layout, layout_maps, name):
                via_counts[key][side] += count
    for side, difference in ((2, vias_before - vias_after), (3, vias_after - vias_before)):
        for (name, _, _), count in difference.items():
            layout, layout_maps = (before, maps[0]) if side == 2 else (after, maps[1])
            for key in via_layers(layout, layout_maps, name):
                via_counts[key][side] += count

    # TOP-LEVEL SHAPES, WITH THE VIAS ON THEIR LAYERS
    rows = []
    for key in keys:
        counts = []
        for layout_maps, top in zip(maps, tops):
            counts.append(shapes_of(top, layout_maps[key]) if key in layout_maps else collections.Counter())
        removed = sum((counts[0] - counts[1]).values()) + via_counts[key][2]
        added = sum((counts[1] - counts[0]).values()) + via_counts[key][3]
        rows.append((key, names.get(key, "unnamed"), sum(counts[0].values()) + via_counts[key][0],
                     sum(counts[1].values()) + via_counts[key][1], removed, added))

    # CELL DEFINITIONS
    changed_cells = []
    for cell in before.each_cell():
        if cell.cell_index() == tops[0].cell_index():
            continue
        other = after.cell(cell.name)
        if other is None:
            continue
        for key, index in maps[0].items():
            if key in maps[1] and shapes_of(cell, index) != shapes_of(other, maps[1][key]):
                changed_cells.append(f"{cell.name} {names.get(key, key)}")

    changed = [row for row in rows if row[4] or row[5]]
    base = [row for row in changed if row[1].split()[0] in BASE_LAYERS]
    lines = [f"Top-level shapes of {before_path} (before) and {after_path} (after)", "",
             f"{'layer':>8} {'name':18} {'before':>9} {'after':>9} {'removed':>8} {'added':>8}"]
    for key, name, count_before, count_after, removed, added in rows:
        lines.append(f"{key[0]:>4}/{key[1]:<3} {name:18} {count_before:9d} {count_after:9d} {removed:8d} {added:8d}")
    lines += ["", "Shapes count the top cell's own polygons and its via instances on each layer they hold.",
              f"Cells and macros placed in the top cell: {sum(placed_before.values())} before, "
              f"{sum(placed_after.values())} after, {instances_removed} removed, {instances_added} added or moved",
              f"Cell definitions that differ: {len(changed_cells)}"] + [f"  {entry}" for entry in changed_cells[:20]]
    masks = sorted({name.split()[0] for _, name, _, _, removed, added in changed if name.split()[1] == "drawing"})
    lines += ["", f"Layers with changed shapes: {', '.join(row[1] for row in changed) or 'none'}",
              f"Masks of the change (drawing layers): {', '.join(masks) or 'none'}"]
    open(report_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if base or instances_removed or instances_added or changed_cells:
        fail(f"base layers or cells changed: {len(base)} base layers, {instances_removed + instances_added} "
             f"instances, {len(changed_cells)} cell definitions")
    print(f"LAYER_CHANGES PASS {len(changed)} layers changed, masks {', '.join(masks) or 'none'}; "
          f"no placed cell or cell definition changed")


main()
