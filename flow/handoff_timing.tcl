# Timing of one mode at one corner, per clock, with the hand-off parasitics
source flow/common.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work_dir $::env(HANDOFF_WORK)
set spef $::env(HANDOFF_DIR)/esc_$corner.spef

read_stage $::env(HANDOFF_ODB) $corner
read_spef $spef
set ::clock_tree_built $::env(HANDOFF_CLOCK_TREE)
read_constraints $mode
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

# The capture clock of a path end, or '-' for none
proc clock_name {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL"} { return - }
  return [get_name $clock]
}

# Worst slack per endpoint
# Path groups are enumerated apart, so an endpoint can come back once for its clock and once
# for a set_max_delay; each endpoint counts once, with its worst slack.
proc endpoint_slacks {delay} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [clock_name $end]
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $clock $pin] || $slack < [dict get $slacks $clock $pin]} {
      dict set slacks $clock $pin $slack
    }
  }
  return $slacks
}

set fragment [open $work_dir/timing_${mode}_$corner.tsv w]
foreach check {setup hold} delay {max min} {
  set slacks [endpoint_slacks $delay]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set worst ""
    set total 0.0
    set failing 0
    set pins {}
    if {[dict exists $slacks $clock]} { set pins [dict get $slacks $clock] }
    dict for {pin slack} $pins {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne ""} { set worst [format %.3f $worst] } else { set worst - }
    puts $fragment [join [list slack $clock $check $worst [format %.3f $total] $failing [dict size $pins]] \t]
  }
}

# Crossings
# Every set_max_delay path, one per endpoint; an asynchronous input that ends on a gate
# disabled by case analysis has no capture clock and is listed under '-'.
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  if {![$end is_path_delay]} continue
  set clock [clock_name $end]
  puts $fragment [join [list crossing $clock [get_full_name [get_property $end startpoint]] \
    [get_full_name [$end pin]] [format %.3f [sta::time_sta_ui [$end data_arrival_time]]] \
    [format %.3f [sta::time_sta_ui [$end data_required_time]]] [format %.3f [sta::time_sta_ui [$end slack]]]] \t]
}
close $fragment

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $work_dir/paths_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $work_dir/paths_${mode}_${corner}_hold.txt
puts "handoff: wrote $work_dir/timing_${mode}_$corner.tsv"
