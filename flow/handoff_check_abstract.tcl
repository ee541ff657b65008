# Read-back of the block abstract and one timing model, with the block placed as a macro in a top
source flow/common.tcl

set lef $::env(HANDOFF_CHECK_LEF)
set model $::env(HANDOFF_CHECK_LIB)
set top_netlist $::env(HANDOFF_CHECK_TOP)

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $lef
read_liberty $model
read_verilog $top_netlist
link_design esc_top

# Abstract, model and netlist agree
set master [[ord::get_db] findMaster esc]
if {$master eq "NULL"} { error "handoff_check: $lef has no macro esc" }
if {![$master isBlock]} { error "handoff_check: esc in $lef is not of class BLOCK" }

set model_cell NULL
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  set found [$library find_liberty_cell esc]
  if {$found ne "NULL"} { set model_cell $found }
}
$libraries finish
if {$model_cell eq "NULL"} { error "handoff_check: $model has no cell esc" }

set problems {}
set top_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  dict set top_ports $name $direction
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "$lef has no pin $name"
  } elseif {[string tolower [$mterm getIoType]] ne $direction} {
    lappend problems "pin $name is [string tolower [$mterm getIoType]] in $lef and $direction in the netlist"
  }
  set model_port [$model_cell find_liberty_port $name]
  if {$model_port eq "NULL"} {
    lappend problems "$model has no pin $name"
  } elseif {[get_property $model_port direction] ne $direction} {
    lappend problems "pin $name is [get_property $model_port direction] in $model and $direction in the netlist"
  }
}

set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supplies [$mterm getSigType] $name
  } elseif {![dict exists $top_ports $name]} {
    lappend problems "$lef has pin $name, which the netlist lacks"
  }
}
foreach kind {POWER GROUND} {
  if {![dict exists $supplies $kind]} { lappend problems "$lef has no [string tolower $kind] pin" }
}

set model_ports [$model_cell liberty_port_iterator]
while {[$model_ports has_next]} {
  set model_port [$model_ports next]
  if {[$model_port is_bus] || [get_property $model_port direction] ni {input output}} continue
  # write_timing_model lists the supplies as plain inputs without arcs; they must be the
  # abstract's supply pins.
  if {[$model_port name] in [concat {*}[dict values $supplies]]} {
    puts "handoff_check: $model lists supply [$model_port name] as a pin without arcs"
    continue
  }
  if {![dict exists $top_ports [$model_port name]]} {
    lappend problems "$model has pin [$model_port name], which the netlist lacks"
  }
}
$model_ports finish

foreach problem [lrange $problems 0 19] { puts "handoff_check: $problem" }
if {[llength $problems]} {
  error "handoff_check: [llength $problems] pins differ between $lef, $model and $top_netlist"
}
puts "handoff_check: [dict size $top_ports] signal pins and [llength [concat {*}[dict values $supplies]]] supply pins agree"

# Top with the block placed as a macro
# The core edge stands on the site grid, about 25 um inside the die.
set margin 50.0
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]
set core_x [expr {ceil($margin / 2 / $site_width) * $site_width}]
set core_y [expr {ceil($margin / 2 / $site_height) * $site_height}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
place_inst -name u_esc -location [list $margin $margin] -status FIRM

set inst [[ord::get_db_block] findInst u_esc]
set box [$inst getBBox]
set core [[ord::get_db_block] getCoreArea]
if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  error "handoff_check: u_esc is not placed inside the core"
}
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  if {[$iterm getNet] eq "NULL"} { lappend unconnected [[$iterm getMTerm] getName] }
}
if {[llength $unconnected]} {
  error "handoff_check: [llength $unconnected] pins of u_esc are not connected, among them [lrange $unconnected 0 4]"
}
puts "handoff_check: u_esc ($width x $height um) placed at ($margin, $margin) um in a die of $die_width x $die_height um"

# Clocks at the block pins
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
for {set port 0} {$port < 4} {incr port} {
  create_clock -name rx_clk$port -period 40.0 [get_ports rx_clk$port]
}
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 0.020 [all_outputs]

# Interface budgets of the functional mode, against the clock at the block pin
for {set port 0} {$port < 4} {incr port} {
  set receive [get_ports [list mii${port}_rxd* mii${port}_rx_dv mii${port}_rx_er]]
  set_input_delay -clock rx_clk$port -max 32.0 $receive
  set_input_delay -clock rx_clk$port -min 6.0 $receive
  set_input_delay -clock rx_clk$port 0.0 [get_ports rst_rx${port}_n]
}
set transmit [get_ports {mii*_txd* mii*_tx_en}]
set_output_delay -clock tx_clk -max 20.0 $transmit
set_output_delay -clock tx_clk -min -2.0 $transmit
set_input_delay -clock tx_clk 0.0 [get_ports rst_tx_n]
set_input_delay -clock clk_core -max 5.4 [get_ports {reg_req reg_we reg_addr* reg_be* reg_wdata*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_be* reg_wdata*}]
set_output_delay -clock clk_core -max 5.4 [get_ports {reg_ack reg_rdata* sync_out* irq}]
set_output_delay -clock clk_core -min 0.0 [get_ports {reg_ack reg_rdata* sync_out* irq}]
set_input_delay -clock clk_core -max 6.0 [get_ports flash_in*]
set_input_delay -clock clk_core -min 0.0 [get_ports flash_in*]
set_output_delay -clock clk_core -max 6.0 [get_ports flash_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports flash_out*]
set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n latch_in*}]
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
for {set chain 0} {$chain < 13} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set outside [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay -clock $clock $outside [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock $outside [get_ports "scan_out\[$chain\]"]
}

# Every data pin is timed across the macro
# The model is written in the functional mode, so test_mode and scan_en, held by case
# analysis there, have no arc, and the asynchronous inputs have no hold arc.
set clock_ports {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
set static_ports {test_mode scan_en}

# Worst setup and hold slack of each port group; a pin without a path fails the read-back.
proc worst_slacks {} {
  global top_ports clock_ports static_ports model
  set untimed {}
  set worst [dict create]
  dict for {name direction} $top_ports {
    if {$name in $clock_ports || $name in $static_ports} continue
    set group [regsub {\[\d+\]$} $name {}]
    set delays {max min}
    if {[string match rst_* $name] || [string match latch_in* $name]} { set delays max }
    foreach delay $delays {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $name] -path_delay $delay]
      } else {
        set paths [find_timing_paths -to [get_ports $name] -path_delay $delay]
      }
      if {![llength $paths]} {
        lappend untimed "$name ($delay)"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![dict exists $worst $group $delay] || $slack < [dict get $worst $group $delay]} {
        dict set worst $group $delay $slack
      }
    }
  }
  if {[llength $untimed]} {
    error "handoff_check: [llength $untimed] pins of $model have no timing path across u_esc, among them [lrange $untimed 0 4]"
  }
  return $worst
}

# The MII budgets count from the clock pins, so the clocks first arrive at the block pins at
# 0 ns and the model adds the insertion inside. The other budgets count from the mean clk_core
# arrival at the flops, which ideal clocks stand for: the timer then takes the insertion out.
set at_pins [worst_slacks]
unset_propagated_clock [all_clocks]
set balanced [worst_slacks]

proc slack_text {slacks delay} {
  return [expr {[dict exists $slacks $delay] ? [format %.3f [dict get $slacks $delay]] : "-"}]
}
puts "handoff_check: worst slack per port group in ns, with the clocks at the block pins and with ideal clocks"
puts [format "%-12s %9s %9s %12s %12s" group setup hold "ideal setup" "ideal hold"]
dict for {group slacks} $at_pins {
  set ideal [dict get $balanced $group]
  puts [format "%-12s %9s %9s %12s %12s" $group [slack_text $slacks max] [slack_text $slacks min] \
    [slack_text $ideal max] [slack_text $ideal min]]
}
report_checks -path_delay max -through [get_pins u_esc/reg_req] -format full_clock_expanded
set_propagated_clock [all_clocks]
report_checks -path_delay min -to [get_ports mii0_txd*] -format full_clock_expanded
puts "handoff_check: $lef and $model read back in esc_top"
