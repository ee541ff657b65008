# Gate-level checks: scan shift through every chain, and a four-state run after reset

# The targets do not build the netlist or the chain list, and a missing file fails the check.
# Each check also runs on a broken copy of the netlist, where it must fail.
GATES_BUILD ?= build/gates
GATES_NETLIST ?= build/flow/6_final.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_CUT_CHAIN ?= 9
XCHECK_FLOAT_RESET ?= reg_ack
GATES_TIME := /usr/bin/time -f '%e s, %M kB'

.PHONY: gates scan-sim scan-sim-broken xcheck xcheck-broken gates-netlist
gates: scan-sim scan-sim-broken xcheck xcheck-broken

# scan shift
scan-sim:
	$(GATES_TIME) python3 -B tb/gates/scan_sim.py --netlist $(GATES_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(GATES_BUILD)/scan

scan-sim-broken:
	$(GATES_TIME) python3 -B tb/gates/scan_sim.py --netlist $(GATES_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(GATES_BUILD)/scan_cut --cut-chain $(SCAN_CUT_CHAIN)

# four-state run after reset
xcheck:
	$(GATES_TIME) python3 -B tb/gates/xcheck.py --netlist $(GATES_NETLIST) --out $(GATES_BUILD)/xcheck

xcheck-broken:
	$(GATES_TIME) python3 -B tb/gates/xcheck.py --netlist $(GATES_NETLIST) \
	  --out $(GATES_BUILD)/xcheck_floating_reset --float-reset $(XCHECK_FLOAT_RESET)

# Netlist of an earlier stage's database, for the checks before the final netlist exists
GATES_ODB ?= build/flow/4_place.odb
gates-netlist:
	@mkdir -p $(GATES_BUILD)
	GATES_ODB=$(GATES_ODB) GATES_OUT=$(GATES_BUILD)/$(basename $(notdir $(GATES_ODB))).v \
	  openroad -no_init -no_splash -exit tb/gates/write_netlist.tcl
