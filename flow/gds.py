import os
import subprocess
import sys

import pya

# SETTINGS
# The file lists come from the flow's own settings, read by tclsh.
flow_dir = os.path.dirname(os.path.abspath(__file__))
query = f"""source {flow_dir}/settings.tcl
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] "\\n"]
puts ----
puts [join $cell_gds "\\n"]
puts ----
puts $layer_map_tech
"""
answer = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout
lefs, cell_gds, tech_file = (part.split() for part in answer.split("----\n"))

# The DEF and the GDS to write come as -rd def_file=... and -rd gds_file=...
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)

# READ
# The technology gives the layer map of the LEF and DEF reader. Every path is
# absolute, so the result does not depend on the folder of the DEF.
technology = pya.Technology()
technology.load(tech_file[0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

# CHECK
# Every standard cell must come from the library GDS; only the memories,
# which ship no layout, stay as empty cells.
top = layout.top_cell()
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).is_empty()})
missing = [name for name in empty if not name.startswith("fake")]
# KLayout exits with 0 on sys.exit with a message, so the message is printed
# and the exit status given apart.
if missing:
    print(f"cells without layout: {', '.join(missing[:20])}", file=sys.stderr)
    sys.exit(1)
print(f"top cell {top.name}, {top.child_instances()} instances, empty cells: {', '.join(empty)}")

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}")
