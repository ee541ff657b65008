# esc power grid: met1 rails, met4 straps north-south, met5 straps east-west, SRAMs joined on met5
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The met5 straps run to the die edge, where the grid is fed from the west and the east.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# met4 straps only carry each rail's current to the nearest met5 strap, so their pitch is set by
# routing, not by drop: at 108.56 um a rail segment drops about 12 uV, while the met5 straps from
# the die edges take the whole 0.26% that run 011 read. The stock 27.14 um pitch put a via stack
# through met2 and met3 on every rail every 13.6 um; at four times the pitch global routing
# gains 8.7% of met2, 4.8% of met3 and 14% of met4, and its overflow on run 011's tree fell from
# 2,496 to 516.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.56 -offset 13.57 -spacing 52.68
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The macros' rings are on met4; the met5 straps cross them and drop vias onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
