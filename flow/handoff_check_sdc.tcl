# Read-back of one mode's hand-off constraints on the hand-off netlist, with the kit's views
source flow/common.tcl

set sdc $::env(HANDOFF_CHECK_SDC)
set netlist $::env(HANDOFF_CHECK_NETLIST)
set kit_sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $kit_sram_dir/lef/$master.lef
}
read_liberty $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
  read_liberty $kit_sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $netlist
link_design esc

# Objects that match nothing are reported as warnings, which the log check turns into a
# failure; the counts below catch a file that was cut short.
read_sdc $sdc

set handle [open $sdc]
set text [read $handle]
close $handle
set written [regexp -all -line {^create_clock } $text]
set clocks [llength [all_clocks]]
if {$written == 0 || $clocks != $written} {
  error "handoff_check: $sdc creates $written clocks and the timer has $clocks"
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {$delays == 0} { error "handoff_check: $sdc sets no port delay" }
puts "handoff_check: $sdc read on $netlist: $clocks clocks, $delays port delays, [regexp -all -line {^set_(max_delay|false_path|multicycle_path)} $text] exceptions"
