# Constant logic of esc, sourced by the ECO stage with $block set, after flow/constant_nets.tcl

# Units are synthesized one at a time, so a constant that one unit drives out reaches the logic
# of another unit, which synthesis could not fold. After flow/constant_nets.tcl has taken out the
# buffers behind the tie cells, that logic remains: on run 019's netlist 92 gates (37 or2_0, 10
# xor2_1, 10 nand2_1, 10 clkinv_1 and others) had a constant output for every input. repair_design
# leaves constant nets alone, so such a gate drove its wire as it was placed: in run 019 the or2_0
# _2183_ at the east edge drove 510 um to u_regs._5686_/B, 5.07 ns of slew at ss, the worst
# electrical pin of the sign-off. Each such gate comes out, and each of its loads gets a tie cell
# of its own beside it, as repair_tie_fanout would place it. A tie cell left without a load comes
# out too. The SRAM pin drivers (dont_touch nets), cells that drive a port and sequential cells
# stay. The values are read with test_mode and scan_en free, so that only the tie cells make a
# net constant; the mode's case values are set again after.

set constant_tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
unset_case_analysis [get_ports {test_mode scan_en}]
set constant_gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {[string match sky130_fd_sc_hd__conb_* [$master getName]]} continue
  set outputs {}
  set keep 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net isDoNotTouch] || [$net getBTermCount] > 0} { set keep 1; break }
    set value [sta::pin_sim_logic_value [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    if {$value ni {0 1}} { set keep 1; break }
    lappend outputs [list $iterm $value]
  }
  if {$keep || [llength $outputs] == 0} continue
  dict set constant_gates $inst $outputs
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Each load outside the set gets its own tie cell at its own cell's location; the legalizer
# places it, as it does every new cell of the stage.
set constant_ties 0
set constant_index 0
while {[$block findInst constant_tie_$constant_index] ne "NULL" || [$block findNet constant_net_$constant_index] ne "NULL"} {
  incr constant_index
}
dict for {inst outputs} $constant_gates {
  foreach output $outputs {
    lassign $output iterm value
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {$load eq $iterm || [dict exists $constant_gates [$load getInst]]} continue
      # a net named as its tie cell made the extracted SPEF ambiguous (STA-1652 on its nodes)
      set tie [odb::dbInst_create $block $constant_tie_master constant_tie_$constant_index]
      set tie_net [odb::dbNet_create $block constant_net_$constant_index]
      incr constant_index
      lassign [[$load getInst] getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $load disconnect
      $load connect $tie_net
      [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $tie_net
      incr constant_ties
    }
  }
}

# The gates come out, then their output nets, now without pins, and the nets that fed them where
# nothing is left on them but a tie cell or nothing at all.
set fed {}
set gate_nets {}
dict for {inst outputs} $constant_gates {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} { lappend gate_nets $net } else { lappend fed $net }
  }
}
dict for {inst outputs} $constant_gates { odb::dbInst_destroy $inst }
foreach net [lsort -unique $gate_nets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
}
set constant_unloaded 0
foreach net [lsort -unique $fed] {
  if {[lsearch -exact $gate_nets $net] >= 0} continue
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    } elseif {[string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$loads > 0 || [$net getBTermCount] > 0} continue
  if {$tie ne ""} {
    odb::dbInst_destroy $tie
    incr constant_unloaded
  }
  if {[$net getITermCount] == 0} { odb::dbNet_destroy $net }
}
puts "constant gates: [dict size $constant_gates] gates with a constant output taken out, $constant_ties tie\
  cells put in at their loads, $constant_unloaded tie cells left without a load taken out"
