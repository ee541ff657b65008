# Sign-off configuration of the esc block
include = "signoff/esc.limits.toml"
design = "design.json"
patience = 4

# The flow ends at placement for now; the routed database and GDS will come from the finish stage.
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time copies made by flow/views.py: the kit's LEF with an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["bank[*].u_bank.u_sram/addr0", "bank[*].u_bank.u_sram/addr1", "bank[*].u_bank.u_sram/wmask0",
        "u_write_mailbox_ram.u_sram/addr0", "u_write_mailbox_ram.u_sram/addr1", "u_write_mailbox_ram.u_sram/wmask0",
        "u_read_mailbox_ram.u_sram/addr0", "u_read_mailbox_ram.u_sram/addr1", "u_read_mailbox_ram.u_sram/wmask0"]
reason = "The Liberty limits address and mask slew to 0.04 ns, which no sky130hd cell meets at the slow corner; each pin has its own buf_8 placed at it and is held to the design's 0.75 ns limit."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "Scan flops replace every flop after the floorplan and are stitched into 13 chains after global placement; the RTL holds the scan ports with scan_out tied low."
