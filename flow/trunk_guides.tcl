# Clock trunk guides
# The global router drew the top of clk_core's tree round the crowded central band. In run 030
# the root wire, its repeater's wire and the level-1 wire took 3,934 um of routes for 2,120 um
# between their pins, and the tree's centre was reached 1.63 ns after the pin at ss, against
# 1.16 ns on placement estimates. Each trunk net of up to five pins is therefore routed within
# guides along an L from its driver to each load, one routing cell wide on li1 to met4, taking
# the L that crosses no macro. A net whose Ls all cross a macro keeps the global router's guides.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set grid [$block getGCellGrid]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set tech [[$block getDb] getTech]
set layers [lmap layer_name {li1 met1 met2 met3 met4} {$tech findLayer $layer_name}]

proc cell_span {grid value} {
  set low [lindex $grid 0]
  foreach origin $grid { if {$origin <= $value} { set low $origin } }
  set high [lindex $grid [expr {[lsearch -exact $grid $low] + 1}]]
  if {$high eq ""} { set high [expr {$low + ([lindex $grid 1] - [lindex $grid 0])}] }
  return [list $low $high]
}

proc crosses_macro {box} {
  global macro_boxes
  lassign $box x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
  }
  return 0
}

set trunk_nets 0
set trunk_kept 0
foreach net [$block getNets] {
  if {![regexp {^(clk_core_root|clock_repeater_\d+_net|clock_tree_[\d_]+_net)$} [$net getName]]} continue
  if {[$net getITermCount] > 5 || [$net getBTermCount] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  lassign [$driver getAvgXY] found ax ay
  lassign [cell_span $grid_x $ax] ax0 ax1
  lassign [cell_span $grid_y $ay] ay0 ay1
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found bx by
    lassign [cell_span $grid_x $bx] bx0 bx1
    lassign [cell_span $grid_y $by] by0 by1
    # east-west first, then north-south; or north-south first, then east-west
    set chosen ""
    foreach path [list \
      [list [list [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1] \
            [list $bx0 [expr {min($ay0, $by0)}] $bx1 [expr {max($ay1, $by1)}]]] \
      [list [list $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]] \
            [list [expr {min($ax0, $bx0)}] $by0 [expr {max($ax1, $bx1)}] $by1]]] {
      if {![crosses_macro [lindex $path 0]] && ![crosses_macro [lindex $path 1]]} {
        set chosen $path
        break
      }
    }
    if {$chosen eq ""} { set boxes ""; break }
    lappend boxes {*}$chosen
  }
  if {$boxes eq ""} {
    puts "route: [$net getName]: an L to a load crosses a macro, it keeps the global router's guides"
    incr trunk_kept
    continue
  }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach layer $layers via_layer [lrange $layers 1 end] {
      if {$via_layer eq ""} { set via_layer $layer }
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm [expr {[$layer getName] eq "li1"}]
    }
  }
  incr trunk_nets
}
puts "route: $trunk_nets clk_core trunk nets routed within L-shaped guides, $trunk_kept kept the global router's"
