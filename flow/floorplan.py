# Outline, rows and tracks from the synthesized area, with scan flops
import math
import os
import sys

sys.path.insert(0, "flow")
from common import env, open_design, write_stage, microns, build_path, tcl

tech, design = open_design()
for lef in [env("TECH_LEF"), env("CELL_LEF")] + env("SRAM_LEF").split():
    tech.readLef(lef)
for lib in env("SLOW_LIBERTY").split() + env("SRAM_SLOW_VIEWS").split():
    tech.readLiberty(lib)
design.readVerilog(build_path("synth.v"))
design.link(env("DESIGN_TOP"))
block = design.getBlock()

# ABC's buffers go; repair_design buffers again once cells are placed
cells_before = len(block.getInsts())
tcl(design, "remove_buffers")
print(f"Buffers removed: {cells_before - len(block.getInsts())}")

# Scan flops replace plain ones before the core is sized (and before the power grid, on which
# scan_replace crashes on IHP)
tcl(design, "scan_replace")
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
if plain:
    sys.exit(f"ERROR: {len(plain)} flops have no scan equivalent, {plain[:5]}")
scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
print(f"Scan flops: {scan}")

# Core area at the starting utilization
cell_area = 0.0
macro_area = 0.0
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(design, master.getWidth()) * microns(design, master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
        cell_count += 1

utilization = env("CORE_UTILIZATION", float)
aspect = env("CORE_ASPECT", float)
site = next(lib.findSite(env("SITE")) for lib in tech.getDB().getLibs() if lib.findSite(env("SITE")))
site_width = microns(design, site.getWidth())
row_height = microns(design, site.getHeight())

core_area = (cell_area + macro_area) / utilization
width = math.ceil(math.sqrt(core_area * aspect) / site_width) * site_width
height = math.ceil(core_area / width / row_height) * row_height

# The outline is frozen, so a later RTL keeps it and only its utilization moves
if os.environ.get("CORE_WIDTH") and os.environ.get("CORE_HEIGHT"):
    width = round(env("CORE_WIDTH", float) / site_width) * site_width
    height = round(env("CORE_HEIGHT", float) / row_height) * row_height
margin_x = math.ceil(env("CORE_MARGIN", float) / site_width) * site_width
margin_y = math.ceil(env("CORE_MARGIN", float) / row_height) * row_height

print(f"Standard cells: {cell_count} cells, {cell_area:.0f} um2")
print(f"Macros: {macro_area:.0f} um2")
print(f"Core: {width:.2f} x {height:.2f} um = {width * height:.0f} um2, "
      f"aspect {width / height:.3f}, utilization {(cell_area + macro_area) / (width * height):.4f}")

core = f"{margin_x:.3f} {margin_y:.3f} {margin_x + width:.3f} {margin_y + height:.3f}"
die = f"0 0 {2 * margin_x + width:.3f} {2 * margin_y + height:.3f}"
tcl(design, f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site {env('SITE')}")

# Tracks on the cells' own grid (0.48 across, 0.42 up) for Metal1 to Metal5
pitch_x = env("TRACK_PITCH_X", float)
pitch_y = env("TRACK_PITCH_Y", float)
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    tcl(design, f"make_tracks {layer} -x_offset 0 -x_pitch {pitch_x} -y_offset 0 -y_pitch {pitch_y}")
tcl(design, "make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
tcl(design, "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

with open(build_path("reports/floorplan.txt"), "w") as report:
    report.write(f"cells {cell_count}\ncell_area_um2 {cell_area:.1f}\nmacro_area_um2 {macro_area:.1f}\n"
                 f"core_width_um {width:.2f}\ncore_height_um {height:.2f}\n"
                 f"utilization {(cell_area + macro_area) / (width * height):.4f}\n")

write_stage(design, "2_1_floorplan.odb")
