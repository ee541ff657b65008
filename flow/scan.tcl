# Scan chains stitched by location: 13 chains, one clock each
# Eight chains take the clk_core flops, one each the flops of rx_clk0 to rx_clk3 and one the tx_clk
# flops, so no chain needs a lockup latch. scan_in[k] and scan_out[k] belong to chain k.

set block [ord::get_db_block]
set scan_clocks {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
set core_chains 8

# The port that clocks a flop, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      *__sdlclkp_* - *__dlclkp_* { set input CLK }
      *__clkbuf_* - *__buf_* - *__clkinv_* - *__inv_* - *__clkdlybuf* { set input A }
      default { return "" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

proc scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]
}

# Flops by clock
set flops_by_clock [dict create]
foreach clock $scan_clocks { dict set flops_by_clock $clock {} }
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', not from a clock port"
  }
  dict lappend flops_by_clock $clock $inst
}

# Synchronizer stages stay together
# A flop whose Q feeds only the D pin of a flop on the same clock is followed by that flop in
# its chain. Synchronizer stages then shift in order, and no chain ends on a first stage.
set follower [dict create]
set has_leader [dict create]
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] != 1} continue
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] ne "D" || ![scan_flop $next] || $next eq $inst} continue
    if {[clock_root [$next findITerm CLK]] ne $clock} continue
    dict set follower $inst $next
    dict set has_leader $next 1
  }
}

# Units: a flop with its followers, placed where the unit starts
proc units_of {flops} {
  global follower has_leader
  set units {}
  foreach inst $flops {
    if {[dict exists $has_leader $inst]} continue
    set members [list $inst]
    set current $inst
    while {[dict exists $follower $current] && [llength $members] < 16} {
      set current [dict get $follower $current]
      lappend members $current
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
  }
  return $units
}

# Serpentine order through horizontal strips, for short scan wires
proc serpentine {units} {
  set strip [ord::microns_to_dbu 30.0]
  set ordered {}
  foreach unit $units {
    lassign $unit x y members
    set row [expr {$y / $strip}]
    lappend ordered [list $row [expr {($row % 2) ? -$x : $x}] $members]
  }
  set members {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend members {*}[lindex $unit 2]
  }
  return $members
}

# clk_core flops split into eight bands of equal count, south to north
set core_units [lsort -integer -index 1 [units_of [dict get $flops_by_clock clk_core]]]
set total 0
foreach unit $core_units { incr total [llength [lindex $unit 2]] }
set chains {}
set band {}
set count 0
foreach unit $core_units {
  lappend band $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= $total * ([llength $chains] + 1) / $core_chains && [llength $chains] < $core_chains - 1} {
    lappend chains [serpentine $band]
    set band {}
  }
}
lappend chains [serpentine $band]
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  lappend chains [serpentine [units_of [dict get $flops_by_clock $clock]]]
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $flow_build/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} { error "scan: chain $chain has no flops" }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q.[$inst getName]"]
      $q connect $previous
    }
    puts $chain_file "$chain [$inst getName]"
  }

  # The RTL ties scan_out low until stitching; the tie cell goes with its net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match *__conb_1 [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain has [llength $members] flops"
}
close $chain_file
