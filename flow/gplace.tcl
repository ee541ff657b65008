# esc global placement and scan stitching
source flow/common.tcl

read_stage $flow_build/2_floorplan.odb
read_constraints func

# Placement
# The cells need only a third of the free area, so at a very low target density the placer
# spreads each unit over the whole central band and its paths cross it on buffered wires; at a
# high one the DC unit's read multiplexers overflow the routing above them (flow.mk). The
# routability mode widens cells where its congestion estimate overflows: in run 009 global
# routing then left 102 tracks of overflow where the same flow without it left 2,862.
# Timing-driven mode is left off. In run 013 it took 22 minutes in place of 3, and setup after
# placement, with a 0.3 ns repair margin, was -0.11 ns on the host's read path, against -0.01 ns
# without it and without the margin (prefix trial).
global_placement -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven

# The port and east bands have done their work once the units sit in them: the legalizer would
# keep every later buffer out of an inclusive region, port buffers included. Each port band's box
# stays in the database, so that later stages can pull back what legalization pushes out.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[$region getName] eq "flash_fence"} continue
  if {[regexp {^port(\d)_band$} [$region getName] -> port]} {
    set box [lindex [$region getBoundaries] 0]
    odb::dbStringProperty_create $block port${port}_band \
      "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# The read registers at the macros' data pins may now move onto legal sites.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {([regexp {\.rdata0\[\d+\]\$_DFF_P_$} $name] || [regexp {^u_arbiter\.(bank_read\[\d\]\.word|mailbox_word)\[\d+\]\$_DFFE_PP_$} $name])
      && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains
source flow/scan.tcl

# Port buffers
# Each port gets its own buffer, which detailed placement legalizes next to the pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports skips inputs under case analysis, which left scan_en driving its fanout tree
# across the die from the pin (12.8 ns of slew in run 008).
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name ${port}_port_buffer
}
global_connect

stage_done gplace $flow_build/3_gplace.odb
