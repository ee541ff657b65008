# esc global placement and scan stitching
source flow/common.tcl

read_stage $flow_build/2_floorplan.odb
read_constraints func

# Placement
# Each SRAM row leaves the cells about 60% of the core, at a quarter of its area, so a
# moderate density keeps the units compact without crowding the port strip.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# The port bands have done their work once the units sit in them: the legalizer would keep
# every later buffer out of an inclusive region, port buffers included.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match port*_band [$region getName]]} continue
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# Scan chains
source flow/scan.tcl

# Port buffers
# Each port gets its own buffer, which detailed placement legalizes next to the pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
global_connect

stage_done gplace $flow_build/3_gplace.odb
