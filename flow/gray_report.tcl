# Gray pointer buses at their first synchronizer stage in mode func, at one corner
source flow/report_setup.tcl

# Buses
# Source registers of each kind, the clock that is planned to capture them and the bus width.
# Every kind has one bus per port.
set kinds {
  {receive[*].u_buffer.write_gray* clk_core 3}
  {transmit[*].u_buffer.write_gray* tx_clk 3}
  {transmit[*].u_buffer.read_gray* clk_core 3}
  {transmit[*].u_mac.underrun_gray* clk_core 8}
}
set skew_limit 1.5
set launch_capture_limit 8.0
set failures {}

set buses {}
foreach kind $kinds {
  lassign $kind pattern capture width
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {![regexp {^(.*)\[(\d+)\](\$.*)?$} $name -> bus bit]} {
      lappend failures "$name matches $pattern but has no bit index"
      continue
    }
    dict set found $bus $bit $cell
  }
  if {[dict size $found] != 4} {
    lappend failures "$pattern gives [dict size $found] buses, not 4"
  }
  foreach bus [lsort -dictionary [dict keys $found]] {
    set bits [lsort -integer [dict keys [dict get $found $bus]]]
    set expected {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend expected $bit }
    if {$bits ne $expected} {
      lappend failures "$bus has bits {$bits}, not 0 to [expr {$width - 1}]"
    }
    lappend buses [list $bus $capture [dict get $found $bus]]
  }
}

# Planted fault
# The make target that shows the report failing slows the clock to output of the top bit of
# the first bus fortyfold.
if {[info exists ::env(FLOW_FAULT)] && $::env(FLOW_FAULT) ne ""} {
  if {$::env(FLOW_FAULT) ne "late_bit"} { error "gray_report: unknown fault $::env(FLOW_FAULT)" }
  set cells [lindex $buses 0 2]
  set cell [dict get $cells [lindex [lsort -integer [dict keys $cells]] end]]
  set_timing_derate -late -cell_delay 40.0 $cell
  puts "gray_report: planted fault, late cell delay of [get_full_name $cell] times 40"
}

# First stages
# A first stage is a register of another clock that a source bit reaches without a register
# between. Its data arrival includes the launch clock latency.
proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "is_register_clock==1"]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# {capture clock {D pin, clock pin, ...}}
proc first_stages {cell} {
  set launch [clock_names [clock_pin $cell]]
  set stages {}
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    foreach pin [get_fanout -from $output -endpoints_only -flat -trace_arcs timing] {
      set clock [clock_pin [get_cells -of_objects $pin]]
      if {[llength $clock] != 1} continue
      set capture [clock_names $clock]
      if {$capture ne $launch} { dict lappend stages $capture $pin $clock }
    }
  }
  return $stages
}

proc late_arrival {pin} {
  return [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

proc early_arrival {pin} {
  return [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# Measure
# Each bus is judged for every clock that captures it; only the planned one may. Arrivals are
# found for the whole design first: found on demand, the receive buses' queries left the transmit
# write pointers' first stages without arrivals.
report_worst_slack -max
report_worst_slack -min
set bus_rows {}
set stage_rows {}
foreach entry $buses {
  lassign $entry bus planned cells
  set measured {}
  dict for {bit cell} $cells {
    set launch [get_property [clock_pin $cell] arrival_max_rise]
    set stages [first_stages $cell]
    if {$launch eq "" || ![dict exists $stages $planned]} {
      lappend failures "$bus\[$bit\] reaches no $planned register, or has no clock arrival"
    }
    dict for {capture pins} $stages {
      foreach {pin clock} $pins {
        if {[catch {
          set late [late_arrival $pin]
          set early [early_arrival $pin]
          set capture_latency [get_property $clock arrival_max_rise]
          set path [expr {$late - $launch}]
        }] || abs($late) > 1e9 || abs($early) > 1e9 || abs($capture_latency) > 1e9} {
          lappend failures "[get_full_name $pin] has no data or clock arrival"
          continue
        }
        dict lappend measured $capture [list $early $late $path [expr {$path + $capture_latency}]]
        lappend stage_rows [format "%-36s %-58s %8.3f %8.3f %8.3f %8.3f %8.3f" "$bus\[$bit\]" \
          [get_full_name $pin] $launch $early $late $path $capture_latency]
      }
    }
  }
  dict for {capture bits} $measured {
    if {$capture ne $planned} {
      lappend failures "$bus is captured by $capture, which the plan does not list"
    }
    set earliest [tcl::mathfunc::min {*}[lmap bit $bits {lindex $bit 0}]]
    set latest [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 1}]]
    set worst_path [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 2}]]
    set worst [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 3}]]
    set skew [expr {$latest - $earliest}]
    set verdict pass
    if {$skew > $skew_limit} {
      lappend failures [format "%s into %s bit-to-bit skew %.3f ns over %.1f ns" $bus $capture $skew $skew_limit]
      set verdict fail
    }
    if {$worst > $launch_capture_limit} {
      lappend failures [format "%s into %s launch to capture %.3f ns over %.1f ns" $bus $capture $worst \
        $launch_capture_limit]
      set verdict fail
    }
    lappend bus_rows [format "%-36s %-8s %4d %8.3f %8.3f %8.3f %8.3f %8.3f   %s" $bus $capture [llength $bits] \
      $earliest $latest $skew $worst_path $worst $verdict]
  }
}

# Report
set report [open $report_file w]
puts $report "Gray buses of $odb, mode func, corner $corner, parasitics $parasitics"
puts $report "Early and late are the data arrivals at the first-stage D pins, launch clock latency included, and"
puts $report "skew is the latest late arrival less the earliest early one. Path runs from the source clock pin"
puts $report "to the D pin, as set_max_delay -ignore_clock_latency measures it, and total adds the capture clock"
puts $report "latency at the first-stage flop."
puts $report [format "Limits: bit-to-bit skew %.1f ns, launch to capture (total) %.1f ns" $skew_limit $launch_capture_limit]
puts $report ""
puts $report [format "%-36s %-8s %4s %8s %8s %8s %8s %8s   %s" bus capture flops early_ns late_ns skew_ns path_ns total_ns result]
puts $report [join $bus_rows \n]
puts $report ""
puts $report [format "%-36s %-58s %8s %8s %8s %8s %8s" bit first_stage launch early late path capture]
puts $report [join $stage_rows \n]
foreach failure $failures { puts $report "FAIL $failure" }
close $report
puts [exec cat $report_file]

if {[llength $failures]} {
  error "gray_report: [llength $failures] misses at $corner"
}
puts "gray_report: every Gray bus meets its limits at $corner"
