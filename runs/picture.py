"""Draws a placed or routed database as a small PNG for the run records.

Usage: $PYTHON_EXE runs/picture.py DATABASE.odb OUTPUT.png
"""
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, picture = sys.argv[1], sys.argv[2]

# DEF FROM THE DATABASE
workdir = tempfile.mkdtemp(prefix="picture_")
def_file = os.path.join(workdir, "layout.def")
script = os.path.join(workdir, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {os.path.abspath(database)}\nwrite_def {def_file}\nexit\n")
subprocess.run(["openroad", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)

# KIT VIEWS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, name) for name in sorted(os.listdir(platform))
         if name.startswith("asap7sc7p5t_28") or name.startswith("fakeram_256x64")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 700)
