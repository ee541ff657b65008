# Sign-off configuration of the esc block
include = "signoff/esc.limits.toml"
design = "design.json"
patience = 4

# Netlist of synthesis of the RTL as it is (flow/flow.mk), and the database and GDS of the finish stage
[files]
synth = "build/flow/1_synth_rtl.v"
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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["latch_in"]
to = ["u_dc.latch_synchronizer.stage"]
reason = "Latch inputs are asynchronous; two flops in clk_core, and the time stamp counts from the second."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx*_n", "rst_tx_n"]
modes = ["func"]
reason = "Each reset pin clears its own domain at once and is released through the two-flop reset_sync of that domain."

[[crossing]]
scheme = "synchroniser"
from = ["receive[*].u_buffer.write_gray", "transmit[*].u_buffer.write_gray", "transmit[*].u_buffer.read_gray",
        "transmit[*].u_mac.underrun_gray"]
stages = 3
reason = "Gray pointers and the Gray underrun count change one bit per step. They pass three flops, one more than the reset indications, so that a pointer cleared by a reset never arrives first."

[[crossing]]
scheme = "synchroniser"
from = ["receive[*].u_buffer.write_reset", "transmit[*].u_buffer.write_request", "transmit[*].u_buffer.read_acknowledge",
        "transmit[*].u_buffer.adopt", "transmit[*].u_mac.busy", "transmit[*].u_mac.sent_toggle",
        "transmit[*].u_mac.sent_whole"]
reason = "Reset handshakes between the two sides of each elastic buffer, the transmit MAC's busy flag, and its frame-sent toggle with the good-FCS flag set two tx_clk cycles before each toggle; each level holds for many cycles of the receiving clock."

[[crossing]]
scheme = "qualified"
from = ["receive[*].u_buffer.g_entry[*].value", "transmit[*].u_buffer.g_entry[*].value"]
reason = "An entry is read only after the Gray write pointer that covers it has passed its synchronizer. It is not written again before it has been read: a receive buffer holds at most two of its eight entries, and a transmit buffer's writer stores an entry only when the read pointer, back through its three flops, shows that entry read with one more of the sixteen still empty, and otherwise cuts or drops the frame."

# Power grid feed points: both ends of every met5 strap, on the west and east die edges. The
# lines below are written by flow/floorplan.tcl (build/flow/power_sources.toml) and pasted
# here; make power-sources-check compares the two.
[power]
sources.VDD = [["met5", 0.00, 1708.16], ["met5", 2572.32, 1708.16], ["met5", 0.00, 1680.96], ["met5", 2572.32, 1680.96], ["met5", 0.00, 1653.76], ["met5", 2572.32, 1653.76], ["met5", 0.00, 1626.56], ["met5", 2572.32, 1626.56], ["met5", 0.00, 1599.36], ["met5", 2572.32, 1599.36], ["met5", 0.00, 1572.16], ["met5", 2572.32, 1572.16], ["met5", 0.00, 1544.96], ["met5", 2572.32, 1544.96], ["met5", 0.00, 1517.76], ["met5", 2572.32, 1517.76], ["met5", 0.00, 1490.56], ["met5", 2572.32, 1490.56], ["met5", 0.00, 1463.36], ["met5", 2572.32, 1463.36], ["met5", 0.00, 1436.16], ["met5", 2572.32, 1436.16], ["met5", 0.00, 1408.96], ["met5", 2572.32, 1408.96], ["met5", 0.00, 1381.76], ["met5", 2572.32, 1381.76], ["met5", 0.00, 1354.56], ["met5", 2572.32, 1354.56], ["met5", 0.00, 1327.36], ["met5", 2572.32, 1327.36], ["met5", 0.00, 1300.16], ["met5", 2572.32, 1300.16], ["met5", 0.00, 1272.96], ["met5", 2572.32, 1272.96], ["met5", 0.00, 1245.76], ["met5", 2572.32, 1245.76], ["met5", 0.00, 1218.56], ["met5", 2572.32, 1218.56], ["met5", 0.00, 1191.36], ["met5", 2572.32, 1191.36], ["met5", 0.00, 1164.16], ["met5", 2572.32, 1164.16], ["met5", 0.00, 1136.96], ["met5", 2572.32, 1136.96], ["met5", 0.00, 1109.76], ["met5", 2572.32, 1109.76], ["met5", 0.00, 1082.56], ["met5", 2572.32, 1082.56], ["met5", 0.00, 1055.36], ["met5", 2572.32, 1055.36], ["met5", 0.00, 1028.16], ["met5", 2572.32, 1028.16], ["met5", 0.00, 1000.96], ["met5", 2572.32, 1000.96], ["met5", 0.00, 973.76], ["met5", 2572.32, 973.76], ["met5", 0.00, 946.56], ["met5", 2572.32, 946.56], ["met5", 0.00, 919.36], ["met5", 2572.32, 919.36], ["met5", 0.00, 892.16], ["met5", 2572.32, 892.16], ["met5", 0.00, 864.96], ["met5", 2572.32, 864.96], ["met5", 0.00, 837.76], ["met5", 2572.32, 837.76], ["met5", 0.00, 810.56], ["met5", 2572.32, 810.56], ["met5", 0.00, 783.36], ["met5", 2572.32, 783.36], ["met5", 0.00, 756.16], ["met5", 2572.32, 756.16], ["met5", 0.00, 728.96], ["met5", 2572.32, 728.96], ["met5", 0.00, 701.76], ["met5", 2572.32, 701.76], ["met5", 0.00, 674.56], ["met5", 2572.32, 674.56], ["met5", 0.00, 647.36], ["met5", 2572.32, 647.36], ["met5", 0.00, 620.16], ["met5", 2572.32, 620.16], ["met5", 0.00, 592.96], ["met5", 2572.32, 592.96], ["met5", 0.00, 565.76], ["met5", 2572.32, 565.76], ["met5", 0.00, 538.56], ["met5", 2572.32, 538.56], ["met5", 0.00, 511.36], ["met5", 2572.32, 511.36], ["met5", 0.00, 484.16], ["met5", 2572.32, 484.16], ["met5", 0.00, 456.96], ["met5", 2572.32, 456.96], ["met5", 0.00, 429.76], ["met5", 2572.32, 429.76], ["met5", 0.00, 402.56], ["met5", 2572.32, 402.56], ["met5", 0.00, 375.36], ["met5", 2572.32, 375.36], ["met5", 0.00, 348.16], ["met5", 2572.32, 348.16], ["met5", 0.00, 320.96], ["met5", 2572.32, 320.96], ["met5", 0.00, 293.76], ["met5", 2572.32, 293.76], ["met5", 0.00, 266.56], ["met5", 2572.32, 266.56], ["met5", 0.00, 239.36], ["met5", 2572.32, 239.36], ["met5", 0.00, 212.16], ["met5", 2572.32, 212.16], ["met5", 0.00, 184.96], ["met5", 2572.32, 184.96], ["met5", 0.00, 157.76], ["met5", 2572.32, 157.76], ["met5", 0.00, 130.56], ["met5", 2572.32, 130.56], ["met5", 0.00, 103.36], ["met5", 2572.32, 103.36], ["met5", 0.00, 76.16], ["met5", 2572.32, 76.16], ["met5", 0.00, 48.96], ["met5", 2572.32, 48.96]]
sources.VSS = [["met5", 0.00, 1694.56], ["met5", 2572.32, 1694.56], ["met5", 0.00, 1667.36], ["met5", 2572.32, 1667.36], ["met5", 0.00, 1640.16], ["met5", 2572.32, 1640.16], ["met5", 0.00, 1612.96], ["met5", 2572.32, 1612.96], ["met5", 0.00, 1585.76], ["met5", 2572.32, 1585.76], ["met5", 0.00, 1558.56], ["met5", 2572.32, 1558.56], ["met5", 0.00, 1531.36], ["met5", 2572.32, 1531.36], ["met5", 0.00, 1504.16], ["met5", 2572.32, 1504.16], ["met5", 0.00, 1476.96], ["met5", 2572.32, 1476.96], ["met5", 0.00, 1449.76], ["met5", 2572.32, 1449.76], ["met5", 0.00, 1422.56], ["met5", 2572.32, 1422.56], ["met5", 0.00, 1395.36], ["met5", 2572.32, 1395.36], ["met5", 0.00, 1368.16], ["met5", 2572.32, 1368.16], ["met5", 0.00, 1340.96], ["met5", 2572.32, 1340.96], ["met5", 0.00, 1313.76], ["met5", 2572.32, 1313.76], ["met5", 0.00, 1286.56], ["met5", 2572.32, 1286.56], ["met5", 0.00, 1259.36], ["met5", 2572.32, 1259.36], ["met5", 0.00, 1232.16], ["met5", 2572.32, 1232.16], ["met5", 0.00, 1204.96], ["met5", 2572.32, 1204.96], ["met5", 0.00, 1177.76], ["met5", 2572.32, 1177.76], ["met5", 0.00, 1150.56], ["met5", 2572.32, 1150.56], ["met5", 0.00, 1123.36], ["met5", 2572.32, 1123.36], ["met5", 0.00, 1096.16], ["met5", 2572.32, 1096.16], ["met5", 0.00, 1068.96], ["met5", 2572.32, 1068.96], ["met5", 0.00, 1041.76], ["met5", 2572.32, 1041.76], ["met5", 0.00, 1014.56], ["met5", 2572.32, 1014.56], ["met5", 0.00, 987.36], ["met5", 2572.32, 987.36], ["met5", 0.00, 960.16], ["met5", 2572.32, 960.16], ["met5", 0.00, 932.96], ["met5", 2572.32, 932.96], ["met5", 0.00, 905.76], ["met5", 2572.32, 905.76], ["met5", 0.00, 878.56], ["met5", 2572.32, 878.56], ["met5", 0.00, 851.36], ["met5", 2572.32, 851.36], ["met5", 0.00, 824.16], ["met5", 2572.32, 824.16], ["met5", 0.00, 796.96], ["met5", 2572.32, 796.96], ["met5", 0.00, 769.76], ["met5", 2572.32, 769.76], ["met5", 0.00, 742.56], ["met5", 2572.32, 742.56], ["met5", 0.00, 715.36], ["met5", 2572.32, 715.36], ["met5", 0.00, 688.16], ["met5", 2572.32, 688.16], ["met5", 0.00, 660.96], ["met5", 2572.32, 660.96], ["met5", 0.00, 633.76], ["met5", 2572.32, 633.76], ["met5", 0.00, 606.56], ["met5", 2572.32, 606.56], ["met5", 0.00, 579.36], ["met5", 2572.32, 579.36], ["met5", 0.00, 552.16], ["met5", 2572.32, 552.16], ["met5", 0.00, 524.96], ["met5", 2572.32, 524.96], ["met5", 0.00, 497.76], ["met5", 2572.32, 497.76], ["met5", 0.00, 470.56], ["met5", 2572.32, 470.56], ["met5", 0.00, 443.36], ["met5", 2572.32, 443.36], ["met5", 0.00, 416.16], ["met5", 2572.32, 416.16], ["met5", 0.00, 388.96], ["met5", 2572.32, 388.96], ["met5", 0.00, 361.76], ["met5", 2572.32, 361.76], ["met5", 0.00, 334.56], ["met5", 2572.32, 334.56], ["met5", 0.00, 307.36], ["met5", 2572.32, 307.36], ["met5", 0.00, 280.16], ["met5", 2572.32, 280.16], ["met5", 0.00, 252.96], ["met5", 2572.32, 252.96], ["met5", 0.00, 225.76], ["met5", 2572.32, 225.76], ["met5", 0.00, 198.56], ["met5", 2572.32, 198.56], ["met5", 0.00, 171.36], ["met5", 2572.32, 171.36], ["met5", 0.00, 144.16], ["met5", 2572.32, 144.16], ["met5", 0.00, 116.96], ["met5", 2572.32, 116.96], ["met5", 0.00, 89.76], ["met5", 2572.32, 89.76], ["met5", 0.00, 62.56], ["met5", 2572.32, 62.56], ["met5", 0.00, 35.36], ["met5", 2572.32, 35.36]]
