# esc parasitic extraction and electrical report for the ECO stage
source flow/common.tcl

# OpenRCX reorders every wire of the database that it extracts: on run 011's routed database all
# 64,166 wired nets came out rewritten, and a detailed route on the result rerouted most of the
# block. It therefore runs in a process of its own and the database is never written back.
set name $::env(ECO_EXTRACT_NAME)
read_stage $::env(ECO_EXTRACT_ODB)
set ::clock_tree_built 1
read_constraints func

# Max RC at ss and min at ff, as for the hand-off views
foreach corner {ss ff} {
  set rules $::env(ECO_RULES_$corner)
  if {![file isfile $rules]} { error "eco: no extraction rules for $corner at '$rules'" }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $flow_build/${name}_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/${name}_$corner.spef
}

# Slew and capacitance at ss, timing at both corners
set file $flow_build/${name}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators -scenes ss > $file
set slew 0
set cap 0
set sram 0
set section ""
set channel [open $file]
while {[gets $channel line] >= 0} {
  if {[string match "max slew*" $line]} { set section slew }
  if {[string match "max capacitance*" $line]} { set section cap }
  if {![string match "*(VIOLATED)" $line]} continue
  if {$section eq "slew"} {
    incr slew
    if {[string match *u_sram/din0* $line]} { incr sram }
  } elseif {$section eq "cap"} {
    incr cap
  }
}
close $channel
puts "eco: $name: $slew pins over the slew limit ($sram SRAM din0), $cap over capacitance at ss ($file)"
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
