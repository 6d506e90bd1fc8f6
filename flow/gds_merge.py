# GDS of a routed level: its DEF streamed with the kit's layer numbers, the standard cells and
# hardened blocks taken from their own GDS files.
# Run as: klayout -zz -r flow/gds_merge.py -rd def=... -rd gds=... -rd lefs="..." -rd libraries="..." -rd empty="..."

import re
import sys

import pya

# Layer numbers of the kit's GDS, datatype 0 for drawn shapes and 251 for pins
LAYERS = {"M1": 19, "M2": 20, "V1": 21, "V2": 25}
LAYERS.update({f"M{n}": 10 * n for n in range(3, 10)})
LAYERS.update({f"V{n}": 10 * n + 5 for n in range(3, 10)})

names = {}
for name in ("def", "gds", "lefs", "libraries", "empty"):
    names[name] = globals().get(name, "")
lefs = names["lefs"].split()
libraries = names["libraries"].split()
empty = re.compile(names["empty"]) if names["empty"] else None

mapping = pya.LayerMap.from_string(
    "\n".join([f"{layer} : {number}/0" for layer, number in LAYERS.items()]
              + [f"{layer}.PIN : {number}/251" for layer, number in LAYERS.items() if layer.startswith("M")]
              + [f"{layer}.LABEL : {number}/251" for layer, number in LAYERS.items() if layer.startswith("M")]
              + ["DIEAREA : 235/0"]))

# Cell views that stand in for the LEF abstracts
sources = []
for path in libraries:
    library = pya.Layout()
    library.read(path)
    sources.append(library)

config = pya.LEFDEFReaderConfiguration()
config.layer_map = mapping
config.create_other_layers = False
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layouts = sources
# Cells come from the GDS files alone; with the LEF geometry first, the reader left the lane's cell empty
# and placed the mirrored lanes by an empty box
config.macro_resolution_mode = 2
config.produce_via_geometry = True
config.via_geometry_datatype = 0
config.produce_pins = True
config.pins_datatype = 251
config.produce_labels = True
config.labels_datatype = 251
config.produce_routing = True
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_datatype = 0
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "DIEAREA : 235/0"
config.produce_net_names = False
config.produce_inst_names = False

options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(names["def"], options)

# Masters of the DEF with no view of their own are left empty, as black boxes (the memories)
with open(names["def"]) as handle:
    text = handle.read()
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
missing = []
for cell in layout.each_cell():
    if cell.name not in masters or any(library.has_cell(cell.name) for library in sources):
        continue
    if empty is not None and empty.match(cell.name):
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    print(f"gds_merge: no GDS view of {', '.join(sorted(missing)[:10])}")
    sys.exit(1)

# Hardened blocks turned by the DEF (the lower row's lanes, FS) come in at their DEF location as the
# transform's origin instead of the box's corner, so they are moved until the corners agree
top = layout.top_cell()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1 / (units * layout.dbu)
corners = {}
for master, x, y in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    corners.setdefault(master, set()).add((round(int(x) * scale), round(int(y) * scale)))
moved = 0
for instance in list(top.each_inst()):
    cell = instance.cell
    if cell.name not in corners or cell.bbox().empty() or not any(library.has_cell(cell.name) and
                                                                  not library.cell(cell.name).is_leaf() for library in sources):
        continue
    box = instance.bbox()
    if (box.left, box.bottom) in corners[cell.name]:
        continue
    trans = instance.trans
    origin = (trans.disp.x, trans.disp.y)
    if origin not in corners[cell.name]:
        print(f"gds_merge: {cell.name} at {box} matches no place of the DEF")
        sys.exit(1)
    shift = pya.Vector(origin[0] - box.left, origin[1] - box.bottom)
    instance.transform(pya.Trans(shift))
    moved += 1

layout.write(names["gds"])
print(f"gds_merge: {names['gds']} with {layout.cells()} cells, {moved} blocks moved to their DEF corner")
