# esc: flatten the hierarchical synthesis netlist after mapping
#
# ORFS maps each unit on its own (SYNTH_HIERARCHICAL), so every mapped cell keeps its unit's
# instance path in its name; flattening here joins the units into the single module that the
# stages and sign-off read, with names such as u_dc._22965_. Environment: FLATTEN_IN, FLATTEN_OUT,
# FLATTEN_STAT and FLATTEN_LIBS (the Liberty files of the cells and macros).
foreach lib $::env(FLATTEN_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(FLATTEN_IN)
yosys hierarchy -check -top esc
# ORFS marks each kept unit keep_hierarchy, which flatten would honour.
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys opt_clean -purge
yosys check -assert -mapped
set liberty_args {}
foreach lib $::env(FLATTEN_LIBS) { lappend liberty_args -liberty $lib }
yosys tee -o $::env(FLATTEN_STAT) stat {*}$liberty_args
yosys write_verilog -noattr -nohex -nodec $::env(FLATTEN_OUT)
