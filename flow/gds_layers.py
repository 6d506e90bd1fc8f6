# Layers of two GDS files that differ. Each cell's own shapes and instances are compared; where they
# differ, every layer is compared flat within those places, so a via cell added or removed counts on
# the layers that it draws, and only where the mask itself changes.
# klayout -zz -r flow/gds_layers.py -rd before=A.gds -rd after=B.gds -rd out=REPORT

import pya

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
first, second = layouts
dbu = first.dbu
layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})


def cells(layout):
    return {cell.name: cell for cell in layout.each_cell()}


def instance_boxes(cell):
    boxes = {}
    for instance in cell.each_inst():
        for index in range(instance.size()):
            key = f"{instance.cell.name} {instance.dcplx_trans} {index}"
            boxes[key] = instance.bbox()
    return boxes


def flat(layout, cell, layer, datatype, area):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, cell, index, area, True)) & area


first_cells, second_cells = cells(first), cells(second)
lines = []
changed = {}
for name in sorted(set(first_cells) | set(second_cells)):
    if name not in first_cells or name not in second_cells:
        lines.append(f"cell {name} only in {'after' if name in second_cells else 'before'}")
        continue
    cell_first, cell_second = first_cells[name], second_cells[name]

    # Places that differ: own shapes by XOR, instances by their boxes
    area = pya.Region()
    for layer, datatype in layers:
        regions = []
        for layout, cell in ((first, cell_first), (second, cell_second)):
            index = layout.find_layer(layer, datatype)
            regions.append(pya.Region(cell.shapes(index)) if index is not None else pya.Region())
        area += (regions[0] ^ regions[1]).extents()
    boxes_first, boxes_second = instance_boxes(cell_first), instance_boxes(cell_second)
    for key in set(boxes_first) ^ set(boxes_second):
        area.insert(boxes_first.get(key) or boxes_second[key])
    if area.is_empty():
        continue
    area = area.sized(int(1.0 / dbu)).merged()

    # Every layer, flat within those places
    for layer, datatype in layers:
        xor = flat(first, cell_first, layer, datatype, area) ^ flat(second, cell_second, layer, datatype, area)
        if not xor.is_empty():
            key = f"{layer}/{datatype}"
            square = xor.area() * dbu * dbu
            count, total = changed.get(key, (0, 0.0))
            changed[key] = (count + xor.count(), total + square)
            lines.append(f"{key} differs in {name}: {xor.count()} XOR shapes, {square:.4f} um2")

with open(out, "w") as report:
    report.write("# layer/datatype that differs, the cell where, XOR shapes and area; cells only on one side\n")
    report.write("\n".join(lines) + "\n")
order = sorted(changed, key=lambda key: tuple(int(part) for part in key.split("/")))
print(f"gds_layers: {len(changed)} layers differ: {' '.join(order)}")
