"""List the GDS layers whose shapes differ between two layouts of the same top cell.

usage: python mask_list.py BEFORE.gds AFTER.gds

The routing lies in the top cell and its via cells, so each layer's shapes there are compared
by XOR, and a layer is listed as changed when the XOR leaves any area. The other cells'
instances (standard cells, macros, fill) are compared by name, place and orientation, and
their layouts by content, since a change in either would change every layer that they draw.
"""

import os
import re
import sys

import klayout.db as db

TOP = "plane_setup"


def layer_names():
    """Layer names by GDS layer and datatype, from the kit's KLayout technology."""
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")
    if not os.path.isfile(path):
        sys.exit(f"FAIL mask_list: {path} is missing")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(path).read()):
        names[(int(layer), int(datatype))] = name
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"FAIL mask_list: {path} has no cell {TOP}")
    return layout, top


def is_via(name):
    return name.upper().startswith("VIA")


def instances(layout, top):
    """Every instance of the top cell as text, for cells that are not via cells."""
    lines = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if is_via(name):
            continue
        lines.append(f"{name} {instance.trans} {instance.size()}")
    return sorted(lines)


def cell_contents(layout, top):
    """A digest of every other cell's shapes by layer, for the cells below the top."""
    digests = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or is_via(cell.name):
            continue
        shapes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                shapes.append(f"{info.layer}/{info.datatype} {shape}")
        digests[cell.name] = hash("\n".join(sorted(shapes)))
    return digests


def routing(layout, top, index):
    """The top cell's own shapes on one layer, with its via cells flattened into them."""
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells("VIA*")
    iterator.select_cells("via*")
    iterator.select_cells([top.cell_index()])
    return db.Region(iterator)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, before_top = load(sys.argv[1])
    after, after_top = load(sys.argv[2])

    cells_equal = instances(before, before_top) == instances(after, after_top)
    contents_equal = cell_contents(before, before_top) == cell_contents(after, after_top)
    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    names = layer_names()
    changed = []
    for layer, datatype in sorted(layers):
        label = f"{layer}/{datatype}" + (f" {names[(layer, datatype)]}" if (layer, datatype) in names else "")
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else routing(layout, top, index)
            regions.append(region)
        xor = regions[0] ^ regions[1]
        area = xor.area() * before.dbu * before.dbu
        shapes = [region.count() for region in regions]
        state = "changed" if not xor.is_empty() else "equal"
        print(f"layer {label}: {state}, {shapes[0]} and {shapes[1]} shapes, XOR {area:.4f} um2")
        if state == "changed":
            changed.append(label)
    print(f"cell instances: {'equal' if cells_equal else 'changed'}")
    print(f"cell layouts: {'equal' if contents_equal else 'changed'}")
    if not cells_equal or not contents_equal:
        print("FAIL mask_list: the base layers differ, so every layer that the cells draw may differ too")
        sys.exit(1)
    print(f"masks changed: {len(changed)} ({', '.join(changed) if changed else 'none'})")


if __name__ == "__main__":
    main()
