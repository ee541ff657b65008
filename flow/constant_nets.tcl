# Constant nets of esc, sourced by the placement and ECO stages with $block set

# Units are synthesized one at a time, so a constant output of one unit leaves it through a buffer
# fed by a tie cell and runs as a wire to the units that read it. repair_design leaves constant
# nets alone: in run 011 ecat_event_irq[10] kept a buf_4 driving 1,400 um to the four threads,
# at 4.1 ns of slew. The buffer comes out and its loads join the tie cell's net, so that
# repair_tie_fanout gives each load a tie cell of its own beside it. The SRAM pin drivers stay.
set tie_buffers 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__buf_* $master] && ![string match sky130_fd_sc_hd__clkbuf_* $master]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getBTermCount] > 0} continue
    if {[$inst isDoNotTouch] || [$input isDoNotTouch] || [$output isDoNotTouch]} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr tie_buffers
    set changed 1
  }
}
puts "constant nets: $tie_buffers buffers fed by tie cells taken out"

# The resizer places each new tie cell through the legalizer, which must have been run once in
# the session (a floating-point exception in pointOffMacro otherwise).
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/HI
