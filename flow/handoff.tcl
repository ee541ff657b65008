# Hand-off views of one corner: parasitics and the block's timing model
source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set spef $handoff_dir/esc_$corner.spef

# The flow repairs at ss and ff, and only the hand-off uses the typical corner.
dict set corner_libs tt sky130_fd_sc_hd__tt_025C_1v80.lib
read_stage $::env(HANDOFF_ODB) $corner
set block [ord::get_db_block]

# Parasitics
# A net without wires would be extracted as a bare pin load, so an unrouted database stops here.
if {$::env(HANDOFF_PARASITICS) eq "extracted"} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    error "handoff: [llength $unrouted] nets of $::env(HANDOFF_ODB) are not routed, among them [lrange $unrouted 0 4]"
  }
  set rules $::env(HANDOFF_RULES)
  if {![file isfile $rules]} { error "handoff: no extraction rules for $corner at '$rules'" }
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
} elseif {$::env(HANDOFF_PARASITICS) eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
} else {
  error "handoff: HANDOFF_PARASITICS must be extracted or placement, not '$::env(HANDOFF_PARASITICS)'"
}
read_spef $spef

# Model constraints
# write_timing_model counts an input's driving cell into every arc, the clock's too, so the
# model is timed from a run-time copy of the functional constraints without set_driving_cell.
set mode_sdc $::env(HANDOFF_MODEL_SDC)
set model_sdc $work_dir/model_$corner.sdc
set handle [open $mode_sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "handoff: $mode_sdc has no set_driving_cell line to leave out"
}
set handle [open $model_sdc w]
puts $handle "# Written by flow/handoff.tcl from $mode_sdc without set_driving_cell"
puts -nonewline $handle [join $kept \n]
close $handle

set ::clock_tree_built $::env(HANDOFF_CLOCK_TREE)
read_sdc $model_sdc
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# The constraints as the model sees them must drive no input.
write_sdc -no_timestamp $work_dir/model_${corner}_read.sdc
set handle [open $work_dir/model_${corner}_read.sdc]
set model_read [read $handle]
close $handle
if {[string first set_driving_cell $model_read] >= 0} {
  error "handoff: the model constraints still set a driving cell"
}

# Timing model
set model $handoff_dir/esc_$corner.lib
write_timing_model -library_name esc_$corner -cell_name esc $model

# Read-back of the model
# The session keeps the model it wrote, so the file read back is a second library of the same
# name (STA-1140), and both must have a pin for every port.
read_liberty $model
set copies 0
set missing {}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  if {[$library name] ne "esc_$corner"} continue
  incr copies
  set model_cell [$library find_liberty_cell esc]
  if {$model_cell eq "NULL"} { error "handoff: $model has no cell esc" }
  foreach port [get_ports *] {
    if {[$model_cell find_liberty_port [get_name $port]] eq "NULL"} { lappend missing [get_name $port] }
  }
}
$libraries finish
if {$copies != 2} { error "handoff: $model did not read back" }
if {[llength $missing]} {
  error "handoff: $model has no pin for [llength $missing] ports, among them [lrange $missing 0 4]"
}
puts "handoff: wrote $spef and $model"
