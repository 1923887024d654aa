# Layout picture
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ.get("FLOW_BUILD", "build/flow")
database = sys.argv[1] if len(sys.argv) > 1 else f"{build}/3_4_place.odb"
picture = sys.argv[2] if len(sys.argv) > 2 else f"{build}/reports/placed.png"
width = 800

units = [
    ("u_peak_parser", "#1f77b4"),
    ("u_peak_regfile", "#17becf"),
    ("u_config_regs", "#bcbd22"),
    ("u_pose_port", "#9467bd"),
    ("u_pose_sync", "#9467bd"),
    ("u_geometry_pipe", "#2ca02c"),
    ("u_track_sequencer", "#8c564b"),
    ("u_gate_interp", "#e377c2"),
    ("u_cost_array", "#ff7f0e"),
    ("u_greedy_matcher", "#d62728"),
    ("u_label_output", "#7f7f7f"),
]

# List the placed cells from the database
if not os.path.exists(database):
    sys.exit(f"picture: FAIL {database} is missing")
os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
listing = os.path.splitext(picture)[0] + "_cells.txt"
script = os.path.splitext(picture)[0] + "_cells.tcl"
with open(script, "w") as channel:
    channel.write(f"""read_db {database}
set block [ord::get_db_block]
set channel [open {listing} w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    puts $channel "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}}
close $channel
""")
print(f"picture: listing the cells of {database}")
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(listing):
    sys.exit(f"picture: FAIL openroad could not list the cells\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

# Draw each placed cell as a box on the layer of its kind
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.cellview(view.create_layout(True))
layout = cellview.layout()
cell = layout.create_cell("placed")
kinds = [("memories", "#203060"), ("cells", "#c8c8c8"), ("clock tree", "#000000")] + units + [("spare cells", "#00c000")]
layers = {name: layout.layer(index + 1, 0) for index, (name, colour) in enumerate(kinds)}
counts = dict.fromkeys(layers, 0)
with open(listing) as channel:
    die = [int(value) for value in channel.readline().split()[1:]]
    for line in channel:
        master, x0, y0, x1, y1, name = line.split(maxsplit=5)
        name = name.strip()
        if master.startswith("RM_IHPSG13"):
            kind = "memories"
        elif name.startswith(("clkbuf", "clock_", "delaybuf")):
            kind = "clock tree"
        elif name.startswith("spare_"):
            kind = "spare cells"
        else:
            kind = next((unit for unit, colour in units if name.startswith(unit + ".")), "cells")
        cell.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
        counts[kind] += 1
outline = layout.layer(99, 0)
cell.shapes(outline).insert(db.Box(*die))
print("picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items() if count))

# Render
cellview.cell = cell
for name, colour in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index((name, colour)) + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = "99/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
frame.width = 2
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(picture, width, height)
if not os.path.exists(picture):
    sys.exit(f"picture: FAIL no picture was written to {picture}")
print(f"picture: wrote {picture} ({width} x {height} px)")
