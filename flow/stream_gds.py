import re
import sys

import pya

lefs = lef_files.split()
libraries = gds_files.split()
empty_allowed = re.compile(allow_empty)

# the design from its DEF, with the platform's layer map and LEF files named here, so that
# nothing depends on the folder the DEF was written to
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells that the LEF files define, as opposed to the vias of the DEF
masters = set()
for path in lefs:
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

# cell layouts from the GDS libraries replace the LEF views
sources = {}
kept = []
for path in libraries:
    library = pya.Layout()
    library.read(path)
    kept.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    if cell.name in sources:
        cell.clear()
        cell.copy_tree(sources[cell.name])
    elif empty_allowed.fullmatch(cell.name):
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    print("stream_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# pin shapes of the block also go on the label layer of their metal, beside the text labels;
# the layer map names the two purposes (M5.PIN, M5.LABEL)
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
copied = 0
for name, index in layers.items():
    if not name.endswith(".PIN"):
        continue
    label = name[: -len(".PIN")] + ".LABEL"
    if label not in layers:
        print("stream_gds: the layer map has no %s beside %s" % (label, name))
        sys.exit(1)
    for shape in top.shapes(index).each():
        if not shape.is_text():
            top.shapes(layers[label]).insert(shape)
            copied += 1
if not copied:
    print("stream_gds: no pin shapes found in " + top.name)
    sys.exit(1)

layout.write(out_file)
print("stream_gds: wrote %s, top cell %s" % (out_file, top.name))
