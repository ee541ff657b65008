# esc clock trees, then setup and hold repair in functional mode at both corners
source flow/common.tcl

read_stage $flow_build/4_place.odb
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters

# Root buffers
# Each clock pin gets a clkbuf_16 on the core edge beside it, locked there, and clk_core a
# clkinv_16, since five inverting levels follow it. Without it the port's driver sees the
# whole wire to the middle of its tree: 0.2 to 0.3 pF and about 1 ns of slew at the slow corner.
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set core [$block getCoreArea]
set root_nets {}
foreach port {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set master [expr {$port eq "clk_core" ? $inverter_master : $buffer_master}]
  set buffer [odb::dbInst_create $block $master clock_root_$port]
  set root [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm [expr {$port eq "clk_core" ? "Y" : "X"}]] connect $root
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend root_nets ${port}_root
}
detailed_placement
foreach port {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  [$block findInst clock_root_$port] setPlacementStatus LOCKED
}

# Clock gates
# Every gate becomes an sdlclkp_4. On the port clocks a gate with at most 8 registers drives
# them itself, since a tree below it would add about 0.4 ns to its registers alone; one with 9
# to 17 is cloned, and each copy drives half of them. In run 009 the receive buffers' gates drove
# 11 registers each, 0.05 pF with their wire, at 155 to 185 ps of slew at tt (limit 150); with
# a tree below them the receive clocks' skew at ss went from 0.25 to 0.63 ns (trial on run 010's
# placement). A gate with more registers gets a tree.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set core_gates {}
set port_gated_nets {}
set port_split_gates {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set registers [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
  if {[[[$inst findITerm CLK] getNet] getName] eq "clk_core_root"} {
    lappend core_gates $inst
  } elseif {$registers > 17} {
    lappend port_gated_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {$registers > 8} {
    lappend port_split_gates $inst
  }
}

# Tree building
# A load is {x y iterm}. Groups of loads are split along the longer side of their box, at the
# median, and each group is driven by a new cell at the mean of its loads.
proc place_cell {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min(round($x) - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(round($y) - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_load {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

proc split_loads {loads groups} {
  if {$groups <= 1 || [llength $loads] <= 1} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set first [expr {$groups / 2}]
  set cut [expr {max(1, round([llength $loads] * double($first) / $groups))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Halves a group until its pins and an estimated Steiner wire on met3 fit the budget in pF.
proc split_to_load {loads budget} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set count [llength $loads]
  set wire [expr {max($width + $height, 0.7 * sqrt($count * $width * $height))}]
  set pins [tcl::mathop::+ {*}[lmap load $loads {pin_cap [lindex $load 2]}]]
  if {$count <= 1 || $pins + 2.15e-4 * $wire <= $budget} { return [list $loads] }
  set halves [split_loads $loads 2]
  return [concat [split_to_load [lindex $halves 0] $budget] [split_to_load [lindex $halves 1] $budget]]
}

# Pin capacitance in pF, the unit that the kit's Liberty sets and get_property returns. Up to run
# 010 this divided by 1000 once more, so leaves were split on their wire alone: in run 009 a leaf
# drove up to 64 registers and 16 clkbuf_16 leaves broke 150 ps of slew at tt (0.13 to 0.23 pF).
proc pin_cap {iterm} {
  global pin_caps
  set mterm [$iterm getMTerm]
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![info exists pin_caps($key)]} {
    set lib_pin [get_lib_pins -quiet */[[$mterm getMaster] getName]/[$mterm getName]]
    set pin_caps($key) [expr {[llength $lib_pin] ? [get_property [lindex $lib_pin 0] capacitance] : 0.002}]
  }
  return $pin_caps($key)
}

proc drive_groups {groups master name} {
  global block
  set output [expr {[string match *clkinv* [$master getName]] ? "Y" : "X"}]
  set inputs {}
  foreach group $groups {
    set index [llength $inputs]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
    set cell [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$cell findITerm $output] connect $net
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    place_cell $cell $x $y
    lappend inputs [list $x $y [$cell findITerm A]]
  }
  return $inputs
}

# Splits the loads level by level, into as many groups as the level's entry in splits, and puts
# a clkinv_16 at every node, at the mean of what it drives. A load is {x y iterm depth} and hangs
# on the node of its own depth on its way up.
proc build_tree {loads depth splits name} {
  global inverter_master
  set own {}
  set deeper {}
  foreach load $loads {
    if {[lindex $load 3] > $depth && $depth < [llength $splits]} { lappend deeper $load } else { lappend own $load }
  }
  if {[llength $deeper]} {
    set count [expr {min([lindex $splits $depth], [llength $deeper])}]
    set suffix 0
    foreach group [split_loads $deeper $count] {
      lappend own [build_tree $group [expr {$depth + 1}] $splits ${name}_$suffix]
      incr suffix
    }
  }
  set input [lindex [drive_groups [list $own] $inverter_master $name] 0]
  return [concat $input [expr {$depth - 1}]]
}

set inverter_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
# Leaves carry at most 0.08 pF, so that a clkbuf_16 keeps the clock slew at tt under 150 ps.
# The H-tree halves the nodes twice, quarters them and halves them again, which gives 32 tips
# under a clkinv_16 root and five inverting levels.
set leaf_budget 0.08
set branch_budget 0.10
set splits {2 2 4 2}
set tip_depth [llength $splits]

# Gated branches of clk_core
# Each gate drives clkbuf_16 leaves at the middle of its register groups, through one more
# clkbuf_16 beside the gate when there are several leaves. A thread's gate can have registers
# 700 um apart, and the sdlclkp_4 alone took up to 1.2 ns on such wires at the slow corner.
set node_leaves [dict create]
set nodes {}
set copied_gates 0
set gate_copies 0
foreach gate $core_gates {
  set branch [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} continue
    pin_load $iterm
  }]
  set groups [split_to_load $sinks $leaf_budget]
  set name clock_gate[llength $nodes]
  set all_leaves [drive_groups $groups $buffer_master $name]
  # Gate copies
  # The leaves of one gate can lie far apart: thread[3]'s entry gate drove four leaves over
  # 825 um, through one clkbuf_16 beside the gate on 3.2 mm of wire, with 1.07 ns of slew and
  # 5.526 ns of insertion at its registers at ss on extracted parasitics, the latest of clk_core
  # (run 024). Balancing then holds every other node back to the latest one. Leaves over the
  # branch budget are therefore split into groups as the free registers' are: the group nearest
  # the gate stays on it, and every other group gets a copy of the gate (same clock, enable and
  # test enable) at its middle, which joins the tree as a node of its own. On run 024's placed
  # database, 23 gates got 41 copies; the balanced nodes went from 4.116 - 4.356 ns to 3.737 -
  # 3.978 ns on placement estimates with 536 delay cells in place of 742, and the register clock
  # pins from 4.128 - 5.143 ns to 3.876 - 4.576 ns on global-route parasitics (runs/025).
  set branch_groups [split_to_load $all_leaves $branch_budget]
  set nearest 0
  if {[llength $branch_groups] > 1} {
    lassign [[$gate findITerm GCLK] getAvgXY] found gx gy
    set best ""
    foreach group $branch_groups k [lsearch -all $branch_groups *] {
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      set d [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$best eq "" || $d < $best} { set best $d; set nearest $k }
    }
    incr copied_gates
  } else {
    set branch_groups [list $all_leaves]
  }
  foreach group $branch_groups k [lsearch -all $branch_groups *] {
    if {$k == $nearest} {
      set owner $gate
      set owner_net $branch
    } else {
      set owner [odb::dbInst_create $block $gate_master [$gate getName]_copy$k]
      set owner_net [odb::dbNet_create $block [$branch getName]_copy$k]
      $owner_net setSigType CLOCK
      foreach pin {CLK GATE SCE} { [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$owner findITerm GCLK] connect $owner_net
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      place_cell $owner $cx $cy
      incr gate_copies
    }
    set leaves $group
    dict set node_leaves $owner [lmap leaf $leaves {[[lindex $leaf 2] getInst] getName}]
    if {[llength $leaves] > 1} {
      lassign [[$owner findITerm GCLK] getAvgXY] found x y
      set driver [lindex [drive_groups [list $leaves] $buffer_master ${name}_${k}_driver] 0]
      place_cell [[lindex $driver 2] getInst] $x $y
      set leaves [list $driver]
    }
    foreach leaf $leaves { [lindex $leaf 2] connect $owner_net }
    lappend nodes [concat [pin_load [$owner findITerm CLK]] $tip_depth]
  }
}
puts "cts: $copied_gates clk_core gates with leaves over the branch budget, $gate_copies gate copies"

# Free registers of clk_core
# They get the same three stages as a gated branch: a clkbuf_2 where the gate would be, a
# clkbuf_16 branch buffer, and clkbuf_16 leaves.
set sinks {}
foreach iterm [[$block findNet clk_core_root] getITerms] {
  if {[$iterm isOutputSignal] || [string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} continue
  lappend sinks [pin_load $iterm]
}
set leaves [drive_groups [split_to_load $sinks $leaf_budget] $buffer_master clock_leaf]
set groups [split_to_load $leaves $branch_budget]
set branches [drive_groups $groups $buffer_master clock_branch]
set delays [drive_groups [lmap branch $branches {list $branch}] [$db findMaster sky130_fd_sc_hd__clkbuf_2] clock_branch_delay]
foreach group $groups delay $delays {
  set inst [[lindex $delay 2] getInst]
  dict set node_leaves $inst [lmap leaf $group {[[lindex $leaf 2] getInst] getName}]
  lappend nodes [concat $delay $tip_depth]
}
detailed_placement

# clk_core H-tree
set top [build_tree $nodes 0 $splits clock_tree]
[lindex $top 2] connect [$block findNet clk_core_root]
puts "cts: clk_core tree over [llength $core_gates] gates and [llength $branches] branch buffers, [dict size $node_leaves] nodes"

# Trunk repeaters
# Every trunk wire longer than the repeater spacing gets clkbuf_16 repeaters along its L-shaped
# path, east-west first on met3, then north-south on met4. In run 011 the root and top nets
# were unrepeated wires of 1.2 and 2 x 0.77 mm that global routing stretched to 3.2 and 5.6 mm
# round the crowded central band; their inverters drove 0.58 and 1.13 pF, and the top three
# levels took 2.1 ns of the 5.8 ns insertion at ss on extracted parasitics.
set repeater_spacing $::env(FLOW_CLOCK_REPEATER_SPACING)
set repeater_master $buffer_master
set repeaters 0
proc repeat_load {net driver_xy iterm count} {
  global block repeater_master repeaters
  lassign $driver_xy x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set dx [expr {($x1 - $x0) / 1000.0}]
  set dy [expr {($y1 - $y0) / 1000.0}]
  set length [expr {abs($dx) + abs($dy)}]
  set source $net
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -1 : 1) * $along * 1000}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx)) * 1000}]
    }
    set cell [odb::dbInst_create $block $repeater_master clock_repeater_$repeaters]
    set next [odb::dbNet_create $block clock_repeater_${repeaters}_net]
    $next setSigType CLOCK
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $next
    place_cell $cell $x $y
    set source $next
    incr repeaters
  }
  $iterm disconnect
  $iterm connect $source
}

# The trunk nets of one level all get the same repeater count, so that the tree stays balanced.
# A driver sees the wires to all of its loads, so the count comes from the longest sum of a
# net's load wires in the level, not from its longest single wire: with the single wire, run
# 025's level-1 nets (two wires of 755 um behind one clkinv_16) fell under the spacing, kept no
# repeater and broke the slew limit at ss (1.18 ns at clock_tree_0_0/A on extraction), and a
# level-3 net of four wires reached 0.81 ns. Wires to the tips are counted one by one, since the
# delay cells in front of the tips balance those.
set levels [dict create]
set level_sums [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {$name eq "clk_core_root"} {
    set depth 0
  } elseif {[regexp {^clock_tree((?:_\d+)+)_net$} $name -> path]} {
    set depth [llength [regexp -all -inline {\d+} $path]]
  } else {
    continue
  }
  lassign [[[$net getFirstDriverInst] getFirstOutput] getAvgXY] found x y
  set sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x) + abs($y1 - $y)) / 1000.0}]
    dict lappend levels $depth [list $net [list $x $y] $iterm $length]
    set sum [expr {$sum + $length}]
  }
  dict lappend level_sums $depth $sum
}
set tip_level [tcl::mathfunc::max {*}[dict keys $levels]]
foreach depth [lsort -integer [dict keys $levels]] {
  set loads [dict get $levels $depth]
  set longest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 3}]]
  set widest [tcl::mathfunc::max {*}[dict get $level_sums $depth]]
  set count [expr {int(ceil($widest / $repeater_spacing)) - 1}]
  puts [format "cts: trunk level %d, %d wires up to %.0f um, up to %.0f um behind one driver, %d repeaters a wire" \
    $depth [llength $loads] $longest $widest [expr {$depth == $tip_level ? -1 : max($count, 0)}]]
  foreach load $loads {
    lassign $load net xy iterm length
    if {$depth == $tip_level} { set count [expr {int(ceil($length / $repeater_spacing)) - 1}] }
    if {$count > 0} { repeat_load $net $xy $iterm $count }
  }
}
detailed_placement
puts "cts: $repeaters trunk repeaters"

# Port clock gates with 9 to 17 registers: a copy of the gate, on the same clock, enable and
# test enable, takes the registers of one half, and each gate moves to the middle of its half.
foreach gate $port_split_gates {
  set branch [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} continue
    pin_load $iterm
  }]
  lassign [split_loads $sinks 2] own other
  set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy]
  set net [odb::dbNet_create $block [$branch getName]_copy]
  $net setSigType CLOCK
  foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  [$copy findITerm GCLK] connect $net
  foreach load $other {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $net
  }
  foreach cell [list $gate $copy] half [list $own $other] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 0}]] / double([llength $half])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half])}]
    place_cell $cell $x $y
  }
}
detailed_placement
puts "cts: [llength $port_split_gates] port clock gates split in two"

# Port clock trees
# The port clocks enter on the west edge inside the port strip, whose flops they alone reach.
# Sinks are clustered by 20 within 60 um.
clock_tree_synthesis \
  -clk_nets [join [concat [lrange $root_nets 1 end] $port_gated_nets] " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Port budgets follow the tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints func
detailed_placement
estimate_parasitics -placement

# Balancing
# A node of the clk_core tree is a gate or a free branch, and its arrival is that of its latest
# register at the slow corner. A node more than 0.6 ns later than the median moves two levels
# up the tree. Then every node more than 0.15 ns before the latest gets clkbuf_2 cells in front
# of it, in three rounds, each legalized and measured again.
proc late_arrival {name} {
  set pin [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set sinks [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
  return [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
}

proc node_arrivals {{groups ""}} {
  global node_leaves
  if {$groups eq ""} { set groups $node_leaves }
  set arrivals {}
  dict for {node leaves} $groups {
    dict set arrivals $node [tcl::mathfunc::max {*}[lmap leaf $leaves {late_arrival $leaf}]]
  }
  return $arrivals
}

proc node_input {node} {
  set pin [$node findITerm CLK]
  if {$pin eq "NULL"} { set pin [$node findITerm A] }
  return $pin
}

proc show_arrivals {label arrivals} {
  set times [lsort -real [dict values $arrivals]]
  puts [format "cts: %s, %d nodes from %.3f to %.3f ns, median %.3f ns" $label [llength $times] \
    [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 2}]]]
}

set arrivals [node_arrivals]
show_arrivals built $arrivals
set times [lsort -real [dict values $arrivals]]
set median [lindex $times [expr {[llength $times] / 2}]]
set moved 0
dict for {node arrival} $arrivals {
  if {$arrival <= $median + 0.6} continue
  set pin [node_input $node]
  set net [$pin getNet]
  foreach level {1 2} {
    while {[string match clock_repeater_* [[$net getFirstDriverInst] getName]]} {
      set net [[[$net getFirstDriverInst] findITerm A] getNet]
    }
    set net [[[$net getFirstDriverInst] findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $net
  incr moved
}
estimate_parasitics -placement
set arrivals [node_arrivals]
show_arrivals "$moved moved up" $arrivals

set delay_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set added 0
proc balance {groups arrivals label} {
  global block delay_master added
  set step 0.16
  foreach round {1 2 3} {
    set added_before $added
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {node arrival} $arrivals {
      set count [expr {int(($target - $arrival - 0.075) / $step)}]
      set pin [node_input $node]
      lassign [$pin getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        set cell [odb::dbInst_create $block $delay_master clock_delay_$added]
        set net [odb::dbNet_create $block clock_delay_${added}_net]
        $net setSigType CLOCK
        [$cell findITerm A] connect [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$cell findITerm X] connect $net
        place_cell $cell $x $y
        incr added
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [node_arrivals $groups]
    show_arrivals "$label round $round, $added delay cells" $arrivals
    # The next round uses the delay that this round's cells gave on average.
    set gain [expr {[tcl::mathop::+ {*}[dict values $arrivals]] - [tcl::mathop::+ {*}[dict values $before]]}]
    if {$added > $added_before} { set step [expr {max(0.05, $gain / ($added - $added_before))}] }
  }
}
balance $node_leaves $arrivals clk_core

# tx_clk leaves
# tx_clk reaches the four ports over the whole height of the port strip, and its tree's leaves
# spread over 0.55 ns at ss (run 011). Each leaf that drives only registers and gates is a node,
# balanced as above against the latest.
set tx_leaves [dict create]
set stubs 0
set pending [list [$block findNet tx_clk_root]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|sdlclkp)_} $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [$output getNet]
    lappend pending $below
    if {[string match *sdlclkp* $master]} continue
    set buffers {}
    set registers {}
    foreach load [$below getITerms] {
      if {[$load isOutputSignal]} continue
      if {[regexp {__(clkbuf|clkinv|buf)_} [[[$load getInst] getMaster] getName]]} {
        lappend buffers $load
      } else {
        lappend registers $load
      }
    }
    if {![llength $buffers]} {
      dict set tx_leaves $inst [list [$inst getName]]
      continue
    }
    # The tree builder hangs a few registers on inner buffers beside their leaves, about 0.5 ns
    # ahead of the rest: each gets a clkbuf_2 of its own, which is then balanced as a leaf.
    foreach load $registers {
      set stub [odb::dbInst_create $block $delay_master clock_tx_stub_$stubs]
      set net [odb::dbNet_create $block clock_tx_stub_${stubs}_net]
      $net setSigType CLOCK
      [$stub findITerm A] connect $below
      $load disconnect
      $load connect $net
      [$stub findITerm X] connect $net
      lassign [$load getAvgXY] found x y
      place_cell $stub $x $y
      dict set tx_leaves $stub [list [$stub getName]]
      incr stubs
    }
  }
}
if {$stubs} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $stubs tx_clk registers on inner buffers get a clkbuf_2 of their own"
set tx_arrivals [node_arrivals $tx_leaves]
show_arrivals "tx_clk leaves" $tx_arrivals
balance $tx_leaves $tx_arrivals tx_clk

foreach corner {ss ff} {
  report_clock_latency -scenes $corner
}
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns

# Repair
# Hold gets 0.1 ns of margin, because placement parasitics read the short hold paths
# optimistic against extraction.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
hold_port_units
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db $flow_build/5_cts_failed.odb
  error $message
}
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 1 -scenes ss
report_checks -path_delay min -format end -group_path_count 1 -scenes ff
report_tns
global_connect

stage_done cts $flow_build/5_1_cts.odb
