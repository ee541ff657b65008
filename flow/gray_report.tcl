# Gray pointer buses at their first synchronizer stage in mode func, at one corner
source flow/report_setup.tcl

# Buses
# Synchronizers of each kind, the clock that captures them and the bus width. Every kind has one
# synchronizer per port.
set kinds {
  {receive[*].u_buffer.u_pointer_sync clk_core 3}
  {transmit[*].u_buffer.u_pointer_sync tx_clk 3}
  {transmit[*].u_buffer.u_read_sync clk_core 3}
  {transmit[*].u_buffer.u_underrun_sync clk_core 8}
}
set skew_limit 1.5
set launch_capture_limit 8.0
set failures {}

proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "is_register_clock==1"]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Source flops
# Synthesis leaves some pointer flops without their register name, so each bit is found from its
# first-stage D pin back through buffers and inverters to the flop that drives it. Where anything
# else drives the bit, the result is empty.
proc source_flop {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} { return {} }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { return {} }
    set cell [get_cells -of_objects $drivers]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {[llength [clock_pin $cell]] == 1} {
      return $cell
    }
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      return {}
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} { return {} }
  }
  return {}
}

# The first stage of a synchronizer of width w is stage[0] to stage[w-1]; later stages are skipped.
set buses {}
set broken {}
foreach kind $kinds {
  lassign $kind pattern capture width
  set found {}
  foreach cell [get_cells -quiet $pattern.stage*] {
    if {[llength [clock_pin $cell]] != 1} continue
    set name [get_full_name $cell]
    if {![regexp {^(.*)\.stage\[(\d+)\](\$.*)?$} $name -> sync bit]} {
      lappend failures "$name matches $pattern but has no stage index"
      continue
    }
    if {$bit < $width} { dict set found $sync $bit $cell }
  }
  if {[dict size $found] != 4} {
    lappend failures "$pattern gives [dict size $found] synchronizers, not 4"
  }
  foreach sync [lsort -dictionary [dict keys $found]] {
    set stages [dict get $found $sync]
    set bits [lsort -integer [dict keys $stages]]
    set expected {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend expected $bit }
    if {$bits ne $expected} {
      lappend failures "$sync has first-stage bits {$bits}, not 0 to [expr {$width - 1}]"
      dict set broken $sync 1
    }
    set sources {}
    foreach bit $bits {
      set stage [dict get $stages $bit]
      set data [get_pins -quiet -of_objects $stage -filter "lib_pin_name==D"]
      set source [expr {[llength $data] == 1 ? [source_flop $data] : ""}]
      if {$source eq ""} {
        lappend failures "$sync\[$bit\] has no source flop behind buffers and inverters at [get_full_name $stage]/D"
        dict set broken $sync 1
        continue
      }
      dict set sources $bit [list $stage $source]
    }
    set flops [lsort -unique [lmap {bit source} $sources {get_full_name [lindex $source 1]}]]
    if {[llength $flops] != [dict size $sources]} {
      lappend failures "$sync takes two bits from one flop"
      dict set broken $sync 1
    }
    lappend buses [list $sync $capture $sources]
  }
}

# Planted fault
# The make target that shows the report failing slows the clock to output of the top bit of
# the first bus fortyfold.
if {[info exists ::env(FLOW_FAULT)] && $::env(FLOW_FAULT) ne ""} {
  if {$::env(FLOW_FAULT) ne "late_bit"} { error "gray_report: unknown fault $::env(FLOW_FAULT)" }
  set sources [lindex $buses 0 2]
  set cell [lindex [dict get $sources [lindex [lsort -integer [dict keys $sources]] end]] 1]
  set_timing_derate -late -cell_delay 40.0 $cell
  puts "gray_report: planted fault, late cell delay of [get_full_name $cell] times 40"
}

# First stages
# A first stage is a register of another clock that a source bit reaches without a register
# between. Its data arrival includes the launch clock latency.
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
  lassign $entry bus planned sources
  set measured {}
  set launch_clocks {}
  dict for {bit source} $sources {
    lassign $source first_stage cell
    lappend launch_clocks [clock_names [clock_pin $cell]]
    set launch [get_property [clock_pin $cell] arrival_max_rise]
    set stages [first_stages $cell]
    if {$launch eq "" || ![dict exists $stages $planned]} {
      lappend failures "$bus\[$bit\] reaches no $planned register, or has no clock arrival"
      dict set broken $bus 1
    } elseif {"[get_full_name $first_stage]/D" ni [lmap {pin clock} [dict get $stages $planned] {get_full_name $pin}]} {
      lappend failures "$bus\[$bit\] source [get_full_name $cell] does not reach [get_full_name $first_stage]"
      dict set broken $bus 1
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
          dict set broken $bus 1
          continue
        }
        dict lappend measured $capture [list $early $late $path [expr {$path + $capture_latency}]]
        lappend stage_rows [format "%-40s %-48s %-58s %8.3f %8.3f %8.3f %8.3f %8.3f" "$bus\[$bit\]" \
          [get_full_name $cell] [get_full_name $pin] $launch $early $late $path $capture_latency]
      }
    }
  }
  if {[llength [lsort -unique $launch_clocks]] > 1} {
    lappend failures "$bus is launched by [join [lsort -unique $launch_clocks] { and }]"
    dict set broken $bus 1
  }
  if {![dict size $measured]} {
    lappend failures "$bus has no bit measured"
    lappend bus_rows [format "%-38s %-8s %4d %8s %8s %8s %8s %8s   %s" $bus $planned 0 - - - - - fail]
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
    set verdict [expr {[dict exists $broken $bus] ? "fail" : "pass"}]
    if {$skew > $skew_limit} {
      lappend failures [format "%s into %s bit-to-bit skew %.3f ns over %.1f ns" $bus $capture $skew $skew_limit]
      set verdict fail
    }
    if {$worst > $launch_capture_limit} {
      lappend failures [format "%s into %s launch to capture %.3f ns over %.1f ns" $bus $capture $worst \
        $launch_capture_limit]
      set verdict fail
    }
    lappend bus_rows [format "%-38s %-8s %4d %8.3f %8.3f %8.3f %8.3f %8.3f   %s" $bus $capture [llength $bits] \
      $earliest $latest $skew $worst_path $worst $verdict]
  }
}

# Report
set report [open $report_file w]
puts $report "Gray buses of $odb, mode func, corner $corner, parasitics $parasitics"
puts $report "A bus is named by its synchronizer. Its source flops are traced from the first-stage D pins back"
puts $report "through buffers and inverters, and every register of another clock that they reach is a first stage."
puts $report "Early and late are the data arrivals at the first-stage D pins, launch clock latency included, and"
puts $report "skew is the latest late arrival less the earliest early one. Path runs from the source clock pin"
puts $report "to the D pin, as set_max_delay -ignore_clock_latency measures it, and total adds the capture clock"
puts $report "latency at the first-stage flop."
puts $report [format "Limits: bit-to-bit skew %.1f ns, launch to capture (total) %.1f ns" $skew_limit $launch_capture_limit]
puts $report ""
puts $report [format "%-38s %-8s %4s %8s %8s %8s %8s %8s   %s" bus capture flops early_ns late_ns skew_ns path_ns total_ns result]
puts $report [join $bus_rows \n]
puts $report ""
puts $report [format "%-40s %-48s %-58s %8s %8s %8s %8s %8s" bit source first_stage launch early late path capture]
puts $report [join $stage_rows \n]
foreach failure $failures { puts $report "FAIL $failure" }
close $report
puts [exec cat $report_file]

if {[llength $failures]} {
  error "gray_report: [llength $failures] misses at $corner"
}
puts "gray_report: every Gray bus meets its limits at $corner"
