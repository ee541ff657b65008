# Global routes of the routed database for the ECO stage's reroutes. Sourced by flow/eco.tcl.
#
# The incremental global route plans each net that the ECO changed on the capacity that the other
# nets' guides leave, and the global route of this floorplan ends with overflow over the DC unit.
# On run 020's routed database it took nets whose driver had only been resized from a route within
# their pins' box to detours round that congestion: u_dc._04063_ went from 9 guides and 55.6 um of
# wire to 84 guides and 919.6 um after the first pass (mux2i_1 to mux2i_2), and u_dc._05824_ from
# 13 guides to 84 and 1,148.6 um after the second (o22ai_4 driving a buf_4, then a buf_6). Setup
# at ss went from +0.020 ns after the first pass's sizing to -2.44 ns on its extraction, and from
# -0.286 to -1.27 ns over the second (runs/021). A net that existed before the ECO was routed
# within its old guides by the detailed router, so those guides are taken back where the reroute
# gave it a detour and they still reach all its pins. The detailed router then joins a pin that
# moved by a few microns to the nearest guide itself. A detoured net that has no such guides gets
# guides over its pins' box (eco_guides_box below).

# A detour: guides that reach more than this far beyond the box of the net's cells (um)
set eco_guides_detour 20.0
# ... and further than the old guides by more than this (um)
set eco_guides_gain 10.0
# Every pin must lie within this distance of an old guide (um): about one routing cell
set eco_guides_reach 10.0
# A detoured net without compact old guides that reach its pins (a net that the repair made, one
# whose loads it split, or one that the first global route had sent round already) gets one guide
# a layer over the routing cells of its pins' box, li1 to met4, when that box is no wider or taller
# than this (um). The detailed router then finds its way inside the box on the real tracks, where
# the global router's overflow counts made it go round.
set eco_guides_box 150.0

# Guides of signal nets: a dict from net name to a list of {layer via_layer xl yl xh yh congested
# connected_to_term jumper}. With an empty list, all signal nets.
proc eco_guides_snapshot {block {nets {}}} {
  if {[llength $nets] == 0} { set nets [$block getNets] }
  set snapshot [dict create]
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} { dict set snapshot [$net getName] $guides }
  }
  return $snapshot
}

# Boxes of a net's pins: the instance box of each ITerm (as the ECO's detour report takes them),
# the pin shapes' box of each ITerm, and each BTerm's pin boxes
proc eco_guides_pins {net} {
  set cells {}
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $cells $pins]
}

# How far a list of guide boxes {xl yl xh yh} reaches beyond the box of a list of boxes, in dbu
proc eco_guides_over {boxes guides} {
  set xl {}; set yl {}; set xh {}; set yh {}
  foreach box $boxes { lassign $box a b c d; lappend xl $a; lappend yl $b; lappend xh $c; lappend yh $d }
  set gxl {}; set gyl {}; set gxh {}; set gyh {}
  foreach box $guides { lassign $box a b c d; lappend gxl $a; lappend gyl $b; lappend gxh $c; lappend gyh $d }
  return [tcl::mathfunc::max \
    [expr {[tcl::mathfunc::min {*}$xl] - [tcl::mathfunc::min {*}$gxl]}] \
    [expr {[tcl::mathfunc::max {*}$gxh] - [tcl::mathfunc::max {*}$xh]}] \
    [expr {[tcl::mathfunc::min {*}$yl] - [tcl::mathfunc::min {*}$gyl]}] \
    [expr {[tcl::mathfunc::max {*}$gyh] - [tcl::mathfunc::max {*}$yh]}]]
}

# Distance in dbu from a box to the nearest of a list of boxes
proc eco_guides_distance {box boxes} {
  lassign $box xl yl xh yh
  set best ""
  foreach other $boxes {
    lassign $other gxl gyl gxh gyh
    set dx [tcl::mathfunc::max 0 [expr {$gxl - $xh}] [expr {$xl - $gxh}]]
    set dy [tcl::mathfunc::max 0 [expr {$gyl - $yh}] [expr {$yl - $gyh}]]
    set distance [tcl::mathfunc::max $dx $dy]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Puts the old guides back on each of the nets (a dict from name to dbNet) whose new guides make a
# detour that the old ones do not, and that the old ones still reach. Writes one line a net to
# $file and returns the number of nets.
proc eco_guides_restore {block snapshot nets file} {
  global eco_guides_detour eco_guides_gain eco_guides_reach eco_guides_box
  set units [$block getDbUnitsPerMicron]
  set restored {}
  set boxed {}
  set far 0
  set tech [[$block getDb] getTech]
  set layers [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  dict for {name net} $nets {
    unset -nocomplain old_boxes
    if {[$net getSigType] eq "CLOCK"} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    lassign [eco_guides_pins $net] cells pins
    if {[llength $cells] == 0} continue
    set new_boxes {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set new_over [expr {[eco_guides_over $cells $new_boxes] / double($units)}]
    if {$new_over <= $eco_guides_detour} continue
    # old guides: compact and reaching every pin, or at least shorter than the new detour
    set old ""
    if {[dict exists $snapshot $name]} {
      set old_boxes [lmap entry [dict get $snapshot $name] {lrange $entry 2 5}]
      set old_over [expr {[eco_guides_over $cells $old_boxes] / double($units)}]
      set reach 0
      foreach pin $pins {
        set reach [tcl::mathfunc::max $reach [eco_guides_distance $pin $old_boxes]]
      }
      set reach [expr {$reach / double($units)}]
      if {$reach <= $eco_guides_reach && $old_over <= $eco_guides_detour} {
        set old compact
      } elseif {$reach <= $eco_guides_reach && $old_over + $eco_guides_gain < $new_over} {
        set old shorter
      }
    }
    # the pins' box on the routing-cell grid
    set xs {}; set ys {}
    foreach pin $pins { lassign $pin a b c d; lappend xs $a $c; lappend ys $b $d }
    set xl [tcl::mathfunc::min {*}$xs]; set xh [tcl::mathfunc::max {*}$xs]
    set yl [tcl::mathfunc::min {*}$ys]; set yh [tcl::mathfunc::max {*}$ys]
    set small [expr {($xh - $xl) <= $eco_guides_box * $units && ($yh - $yl) <= $eco_guides_box * $units}]
    if {$old ne "compact" && !$small && $old eq ""} { incr far; continue }
    if {$old ne "compact" && $small} {
      set gxl [lindex $grid_x 0]; foreach x $grid_x { if {$x <= $xl} { set gxl $x } }
      set gyl [lindex $grid_y 0]; foreach y $grid_y { if {$y <= $yl} { set gyl $y } }
      set gxh ""; foreach x $grid_x { if {$x > $xh} { set gxh $x; break } }
      set gyh ""; foreach y $grid_y { if {$y > $yh} { set gyh $y; break } }
      if {$gxh eq ""} { set gxh [[$block getDieArea] xMax] }
      if {$gyh eq ""} { set gyh [[$block getDieArea] yMax] }
      foreach guide $guides { odb::dbGuide_destroy $guide }
      foreach layer $layers via_layer [lrange $layers 1 end] {
        if {$via_layer eq ""} { set via_layer $layer }
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gxl $gyl $gxh $gyh] 0]
        $guide setIsConnectedToTerm [expr {[$layer getName] eq "li1"}]
      }
      lappend boxed [list $name $new_over [expr {($gxh - $gxl) / double($units)}] [expr {($gyh - $gyl) / double($units)}] \
        [llength $new_boxes] [expr {[info exists old_boxes] ? [format %.1f $reach] : "none"}]]
      continue
    }
    foreach guide $guides { odb::dbGuide_destroy $guide }
    foreach entry [dict get $snapshot $name] {
      lassign $entry layer via_layer xl yl xh yh congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $xl $yl $xh $yh] $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    lappend restored [list $name $new_over $old_over [llength $new_boxes] [llength $old_boxes] $reach]
  }
  set restored [lsort -real -decreasing -index 1 $restored]
  set channel [open $file w]
  puts $channel [format "%-40s %10s %10s %7s %7s %9s" net "new (um)" "old (um)" guides "old" "pin (um)"]
  foreach entry $restored { puts $channel [format "%-40s %10.1f %10.1f %7d %7d %9.1f" {*}$entry] }
  puts $channel ""
  puts $channel [format "%-40s %10s %10s %10s %7s %9s" "net (guides over its pins' box)" "new (um)" "width" "height" guides "pin (um)"]
  set boxed [lsort -real -decreasing -index 1 $boxed]
  foreach entry $boxed { puts $channel [format "%-40s %10.1f %10.1f %10.1f %7d %9s" {*}$entry] }
  close $channel
  puts "eco: of the rerouted nets whose new guides reached over $eco_guides_detour um beyond their cells,\
    [llength $restored] took their old guides back, [llength $boxed] got guides over their pins' box and\
    $far kept the new ones (clock nets left as they are; $file)"
  return [expr {[llength $restored] + [llength $boxed]}]
}
