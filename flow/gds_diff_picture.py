# Picture of where two GDS files of a level differ: the XOR of the given layers, widened so that it
# shows, over the level's outline.
# klayout -zz -r flow/gds_diff_picture.py -rd before=A.gds -rd after=B.gds -rd layers="20/0 30/0" -rd png=OUT

import pya

first = pya.Layout()
first.read(before)
second = pya.Layout()
second.read(after)
top_first, top_second = first.top_cell(), second.top_cell()

picture = pya.Layout()
picture.dbu = first.dbu
cell = picture.create_cell(top_first.name)
cell.shapes(picture.layer(1, 0)).insert(top_first.bbox())
for spec in layers.split():
    layer, datatype = (int(part) for part in spec.split("/"))
    regions = []
    for layout, top in ((first, top_first), (second, top_second)):
        index = layout.find_layer(layer, datatype)
        regions.append(pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region())
    cell.shapes(picture.layer(layer, datatype)).insert((regions[0] ^ regions[1]).sized(int(0.3 / first.dbu)))

view = pya.LayoutView()
view.show_layout(picture, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png, 1200, 800)
