# ---------------------------------------------------------------
# layout_picture.py  PNG picture of a DEF with its LEF views
# ---------------------------------------------------------------
# Usage: klayout -zz -r layout_picture.py -rd def=FILE -rd out=PNG
#        -rd lefs="A.lef B.lef ..." [-rd width=800]
import os
import pya
import sys


# KLayout ends a script with exit status 0 on SystemExit with a message,
# so a failure prints its message and exits with status 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

def_path = def_file = globals()["def"]
out_path = out
lef_paths = lefs.split()
width = int(globals().get("width", "800"))

# Read the DEF with its LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Draw and save
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(out_path, width, height)
if not os.path.exists(out_path):
    fail(f"no picture written to {out_path}")
print(f"picture {out_path} {width} x {height}")
