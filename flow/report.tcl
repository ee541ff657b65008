# Placed timing of one mode: setup at ss and hold at ff, per clock, with placement parasitics
source flow/common.tcl

set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
read_stage $::env(FLOW_ODB)
read_constraints $mode
estimate_parasitics -placement

# Setup, hold and totals per clock
proc clock_slack {clock delay corner} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -scenes $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst eq ""} { return [list "-" 0.0 0] }
  return [list [format %.3f [sta::time_sta_ui $worst]] [sta::time_sta_ui $total] $count]
}

set report [open $flow_build/${stage}_timing_$mode.txt w]
puts $report [format "%-10s %-6s %-6s %10s %10s %10s" clock check corner wns_ns tns_ns failing]
foreach clock [lmap clock [all_clocks] {get_property $clock name}] {
  foreach {check delay corner} {setup max ss hold min ff} {
    lassign [clock_slack $clock $delay $corner] wns tns count
    puts $report [format "%-10s %-6s %-6s %10s %10.3f %10d" $clock $check $corner $wns $tns $count]
  }
}
close $report
puts [exec cat $flow_build/${stage}_timing_$mode.txt]

# Worst paths
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $flow_build/${stage}_paths_${mode}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -format full_clock_expanded > $flow_build/${stage}_paths_${mode}_hold.txt

# Unconstrained endpoints, unclocked registers and loops fail the report.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $flow_build/${stage}_check_setup_$mode.txt
set findings [string trim [exec cat $flow_build/${stage}_check_setup_$mode.txt]]
if {$findings ne ""} {
  puts $findings
  error "report: check_setup finds problems in $mode"
}
