# Renders a DEF with the ASAP7 LEFs to a PNG:
# klayout -zz -r layout_png.py -rd def=X.def -rd png=Y.png [-rd size=800] [-rd layers=OUTLINE,M4,M9]
import glob
import os
import sys

import pya

def_path = def_file = globals().get("def")
png_path = globals().get("png")
size = int(globals().get("size", "800"))
if not def_path or not os.path.exists(def_path) or not png_path:
    sys.exit("layout_png: give -rd def=EXISTING.def -rd png=OUT.png")

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))

# READ
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
shown = tuple(globals().get("layers", "OUTLINE,M4,M9").split(","))
colors = {"M1": 0x4a90d9, "M2": 0xd94a4a, "M3": 0x4ad94a, "M4": 0xd9a04a, "M5": 0x9a4ad9,
          "M6": 0x4ad9c8, "M7": 0xd94aa8, "M8": 0xbbbbbb, "M9": 0xbbbbbb, "OUTLINE": 0x2060c0}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name if props.source_name else props.source
    base = name.split(".")[0].split("/")[0].split(" ")[0]
    props.visible = base in shown
    if base in colors:
        props.fill_color = colors[base]
        props.frame_color = colors[base]
        props.dither_pattern = 1 if base in ("M8", "M9") else 5
    view.set_layer_properties(iterator, props)
    iterator.next()

view.zoom_fit()
view.save_image(png_path, size, int(size * 1.25))
print("layout_png: wrote", png_path)
