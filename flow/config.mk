# ORFS synthesis of esc; flow.mk passes ESC_RTL, ESC_VIEWS and ESC_SDC
export DESIGN_NAME = esc
export DESIGN_NICKNAME = esc
export PLATFORM = sky130hd

export VERILOG_FILES = $(ESC_RTL)
export SDC_FILE = $(ESC_SDC)
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(ESC_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(ESC_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(ESC_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(ESC_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Mapping
# prefix: every add and compare of 10 bits or more is kept as its own Kogge-Stone block, which
# ABC maps alone and cannot restructure. Under lookahead ABC rewrote the DC unit's 64-bit time
# add into a chain of 14 maj3 cells (0.7 ns each at ss), and placed setup was -1.77 ns there
# (run 011); with prefix the netlist has 25 maj3 cells in place of 310 and placed setup is
# -0.01 ns on another path (trial on the freeze netlist). Synthesis takes 19 minutes in place
# of 5, since ABC maps each block and unit apart.
# lookahead: the ORFS defaults (ABC's speed script), except that adders are not extracted into
# full-adder cells: they keep the carry-lookahead (Kogge-Stone) map, since ripple chains of
# full-adder cells miss 12 ns at the slow corner in the 64-bit time arithmetic and the 32-bit
# window compares. delay: the same adders, with a coarse synth without ABC and ABC's area script;
# it was the flow's mapping up to run 007 and gave 66,751 cells where lookahead gives 46,746, at
# about the same area and placed timing (run 008). stock: the ORFS defaults, full adders included.
ifeq ($(ESC_MAPPING),lookahead)
export ADDER_MAP_FILE =
else ifeq ($(ESC_MAPPING),prefix)
export ADDER_MAP_FILE =
export SYNTH_WRAPPED_OPERATORS = 1
export SYNTH_WRAPPED_ADDERS = KOGGE_STONE
else ifeq ($(ESC_MAPPING),delay)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
else ifneq ($(ESC_MAPPING),stock)
$(error ESC_MAPPING must be lookahead, prefix, delay or stock, not '$(ESC_MAPPING)')
endif
# Each unit is mapped on its own and keeps its instance path in its cells' names; flow.mk
# flattens the mapped netlist. Flat synthesis shared logic between units (the four threads'
# decodes and the register reads), and those shared gates pulled wires across the central band:
# in run 007 the same floorplan and placement overflowed 66,600 first-pass global-routing tracks
# from the flat netlist and 23,400 from this one.
export SYNTH_HIERARCHICAL = 1

# ABC's speed script has no delay target, so ABC_CLOCK_PERIOD_IN_PS, which reaches it only as
# abc -D, is left at the flow's value: 6,000 and 4,500 ps gave the same netlist (run 009).

# Every flop must have a scan twin of the same footprint; the enable flops' twin
# (sedfxtp) is 0.4 ns slower, so enables map to a mux ahead of a plain flop.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
                         sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__dfbbn_2
