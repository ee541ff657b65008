# Clock tree insertion delay and skew per clock in mode func, at one corner
source flow/report_setup.tcl

# Limits in ns: insertion delay, skew
set limits {
  clk_core {3.5 0.6}
  rx_clk0 {3.0 0.5}
  rx_clk1 {3.0 0.5}
  rx_clk2 {3.0 0.5}
  rx_clk3 {3.0 0.5}
  tx_clk {3.0 0.5}
}
set failures {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [lsort [dict keys $limits]]} {
  lappend failures "the clocks of mode func are {$clocks}, not those with limits {[dict keys $limits]}"
}

# Planted fault
# The make target that shows the report failing slows the driver of one tx_clk register's
# clock pin twentyfold.
if {[info exists ::env(FLOW_FAULT)] && $::env(FLOW_FAULT) ne ""} {
  if {$::env(FLOW_FAULT) ne "late_sink"} { error "clock_report: unknown fault $::env(FLOW_FAULT)" }
  set driver {}
  foreach pin [all_registers -clock_pins -clock tx_clk] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1} break
  }
  if {[llength $driver] != 1} { error "clock_report: no tx_clk register has a cell driving its clock pin" }
  set_timing_derate -late -cell_delay 20.0 [get_cells -of_objects $driver]
  puts "clock_report: planted fault, late cell delay of [get_full_name [get_cells -of_objects $driver]] times 20"
}

# Sinks
# Registers and macro clock pins, from all_registers; clock gates are not sinks. Each latency
# is the late arrival of the rising clock edge, so the skew is taken between late arrivals.
proc sink_latencies {clock} {
  set found {registers {} macros {}}
  set missing {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set reaching [lmap other [get_property $pin clocks] {get_name $other}]
    if {$arrival eq "" || $reaching ne [list $clock]} {
      lappend missing "$name ([expr {$arrival eq "" ? "no arrival" : "clocks $reaching"}])"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
    dict lappend found $kind [list $name $arrival]
  }
  return [list $found $missing]
}

proc summary {sinks} {
  set times [lmap sink $sinks {lindex $sink 1}]
  if {![llength $times]} { return {0 - - -} }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc number {value} {
  if {$value eq "-"} { return - }
  return [format %.3f $value]
}

# Measure
set sink_rows {}
set clock_rows {}
set extremes {}
foreach clock $clocks {
  lassign [sink_latencies $clock] sinks missing
  foreach pin [lrange $missing 0 4] { lappend failures "$clock sink $pin" }
  if {[llength $missing] > 5} { lappend failures "$clock has [llength $missing] sinks without a single arrival" }
  foreach kind {registers macros} {
    lassign [summary [dict get $sinks $kind]] count low mean high
    lappend sink_rows [format "%-9s %-10s %6s %9s %9s %9s" $clock $kind $count [number $low] [number $mean] [number $high]]
  }
  set all [concat [dict get $sinks registers] [dict get $sinks macros]]
  if {![llength [dict get $sinks registers]]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set ordered [lsort -real -index 1 $all]
  lassign [lindex $ordered 0] early_pin early
  lassign [lindex $ordered end] late_pin late
  lassign [summary $all] count low mean high
  set skew [expr {$late - $early}]
  lassign [dict get $limits $clock] insertion_limit skew_limit
  set verdict pass
  if {$late > $insertion_limit} {
    lappend failures [format "%s insertion delay %.3f ns over %.1f ns at %s" $clock $late $insertion_limit $late_pin]
    set verdict fail
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.1f ns, from %s to %s" $clock $skew $skew_limit $early_pin $late_pin]
    set verdict fail
  }
  set port [get_property [lindex [get_property [get_clocks $clock] sources] 0] arrival_max_rise]
  lappend clock_rows [format "%-9s %9.3f %9.3f %9.3f %9.1f %9.3f %9.1f   %s" $clock $port $mean $late $insertion_limit \
    $skew $skew_limit $verdict]
  lappend extremes [format "%-9s earliest %.3f ns %s" $clock $early $early_pin]
  lappend extremes [format "%-9s latest   %.3f ns %s" $clock $late $late_pin]
}

# Report
set report [open $report_file w]
puts $report "Clock trees of $odb, mode func, corner $corner, parasitics $parasitics"
puts $report "Latency is the late arrival of the rising clock edge at a sink, and port_ns the arrival at the"
puts $report "clock port itself. Skew is the spread of these arrivals over registers and macros together."
puts $report ""
puts $report [format "%-9s %-10s %6s %9s %9s %9s" clock sinks count min_ns mean_ns max_ns]
puts $report [join $sink_rows \n]
puts $report ""
puts $report [format "%-9s %9s %9s %9s %9s %9s %9s   %s" clock port_ns mean_ns insert_ns limit_ns skew_ns limit_ns result]
puts $report [join $clock_rows \n]
puts $report ""
puts $report [join $extremes \n]
foreach failure $failures { puts $report "FAIL $failure" }
close $report
puts [exec cat $report_file]

if {[llength $failures]} {
  error "clock_report: [llength $failures] misses at $corner"
}
puts "clock_report: every clock meets its limits at $corner"
