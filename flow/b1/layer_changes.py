"""Shapes that a change adds or removes on each GDS layer, and so the masks that it needs.

    $PYTHON_EXE flow/b1/layer_changes.py BEFORE.gds AFTER.gds LAYERS.lyp REPORT

Compares the top cells' own shapes layer by layer, the top cells' instances (cell and
placement), and the shapes of every cell that both files define. Prints LAYER_CHANGES PASS with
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

    # TOP-LEVEL SHAPES
    rows = []
    for key in keys:
        counts = []
        for layout_maps, top in zip(maps, tops):
            counts.append(shapes_of(top, layout_maps[key]) if key in layout_maps else collections.Counter())
        removed = sum((counts[0] - counts[1]).values())
        added = sum((counts[1] - counts[0]).values())
        rows.append((key, names.get(key, "unnamed"), sum(counts[0].values()), sum(counts[1].values()), removed, added))

    # INSTANCES
    def instances(top):
        found = collections.Counter()
        for instance in top.each_inst():
            found[(instance.cell.name, str(instance.cplx_trans), instance.is_regular_array())] += 1
        return found

    placed = [instances(top) for top in tops]
    instances_removed = sum((placed[0] - placed[1]).values())
    instances_added = sum((placed[1] - placed[0]).values())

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
    lines += ["", f"Top-level instances: {sum(placed[0].values())} before, {sum(placed[1].values())} after, "
              f"{instances_removed} removed, {instances_added} added or moved",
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
          f"no instance or cell changed")


main()
