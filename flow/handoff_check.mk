# Read-back of the hand-off views
# The abstract and each timing model are read in a one-instance top that places the block as a
# macro, and each mode's constraints on the hand-off netlist. The targets take the views as they
# stand in HANDOFF_CHECK_DIR and do not build them, so a missing view fails the check.

HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_WORK ?= $(HANDOFF_CHECK_DIR)/check
HANDOFF_CHECK_TOP := $(HANDOFF_CHECK_WORK)/esc_top.v
HANDOFF_CHECK_VIEWS := $(HANDOFF_CHECK_DIR)/esc.lef $(HANDOFF_CHECK_DIR)/esc.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/esc_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/esc_$(mode).sdc)

.PHONY: handoff-check handoff-check-faults handoff-check-inputs

handoff-check-inputs:
	@for view in $(HANDOFF_CHECK_VIEWS); do \
	  test -s $$view || { echo "handoff-check: $$view is missing or empty"; exit 1; }; done
	@mkdir -p $(HANDOFF_CHECK_WORK)
	@python3 flow/handoff_top.py --netlist $(HANDOFF_CHECK_DIR)/esc.v --out $(HANDOFF_CHECK_TOP)

# One read-back session in the shell: $(1) name, $(2) script, $(3) settings. It fails on a tool
# error, on a line that log_check finds, and on any other warning, since a clean read gives none.
handoff_check_run = $(3) $(FLOW_TIME) -o $(HANDOFF_CHECK_WORK)/$(1).time $(HANDOFF_OPENROAD) $(2) \
    > $(HANDOFF_CHECK_WORK)/$(1).log 2>&1 \
  && python3 flow/log_check.py $(HANDOFF_CHECK_WORK)/$(1).log \
  && ! grep -H '^\[WARNING' $(HANDOFF_CHECK_WORK)/$(1).log

handoff_check_abstract = HANDOFF_CHECK_LEF=$(1) HANDOFF_CHECK_LIB=$(2) HANDOFF_CHECK_TOP=$(HANDOFF_CHECK_TOP)
handoff_check_sdc = HANDOFF_CHECK_SDC=$(1) HANDOFF_CHECK_NETLIST=$(HANDOFF_CHECK_DIR)/esc.v

# Every session runs, and the target fails at the end if any of them failed.
handoff-check: handoff-check-inputs
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  if $(call handoff_check_run,abstract_$$corner,flow/handoff_check_abstract.tcl,\
	    $(call handoff_check_abstract,$(HANDOFF_CHECK_DIR)/esc.lef,$(HANDOFF_CHECK_DIR)/esc_$$corner.lib)); then \
	    echo "handoff-check: esc.lef with esc_$$corner.lib read back ($$(sed -n 's/^handoff_check: \(.* agree\)$$/\1/p' \
	      $(HANDOFF_CHECK_WORK)/abstract_$$corner.log)), $$(cat $(HANDOFF_CHECK_WORK)/abstract_$$corner.time)"; \
	  else tail -5 $(HANDOFF_CHECK_WORK)/abstract_$$corner.log; \
	    echo "handoff-check: esc.lef with esc_$$corner.lib failed, log in $(HANDOFF_CHECK_WORK)/abstract_$$corner.log"; status=1; fi; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  if $(call handoff_check_run,sdc_$$mode,flow/handoff_check_sdc.tcl,\
	    $(call handoff_check_sdc,$(HANDOFF_CHECK_DIR)/esc_$$mode.sdc)); then \
	    echo "handoff-check: esc_$$mode.sdc read back on esc.v ($$(sed -n 's/^handoff_check: .*: \(.* exceptions\)$$/\1/p' \
	      $(HANDOFF_CHECK_WORK)/sdc_$$mode.log)), $$(cat $(HANDOFF_CHECK_WORK)/sdc_$$mode.time)"; \
	  else tail -5 $(HANDOFF_CHECK_WORK)/sdc_$$mode.log; \
	    echo "handoff-check: esc_$$mode.sdc failed, log in $(HANDOFF_CHECK_WORK)/sdc_$$mode.log"; status=1; fi; \
	done; \
	exit $$status

# Planted faults
# Each read-back runs on a copy of a view with one fault: the abstract without the pin
# HANDOFF_CHECK_PIN, the slow model without it, and the functional constraints with a delay on
# the port HANDOFF_CHECK_MISSING_PORT, which the block lacks. Each session must fail with a log
# line that names the object.
HANDOFF_CHECK_PIN ?= reg_ack
HANDOFF_CHECK_MISSING_PORT ?= reg_request
HANDOFF_FAULT_LEF := $(HANDOFF_CHECK_WORK)/fault_lef_pin.lef
HANDOFF_FAULT_LIB := $(HANDOFF_CHECK_WORK)/fault_lib_pin.lib
HANDOFF_FAULT_SDC := $(HANDOFF_CHECK_WORK)/fault_sdc_port.sdc

# $(1) fault name, $(2) faulted copy, $(3) its original, $(4) script, $(5) settings, $(6) object
handoff_check_fault = \
  if cmp -s $(2) $(3); then echo "handoff-check: the fault $(1) could not be planted in $(2)"; status=1; \
  elif { $(call handoff_check_run,$(1),$(4),$(5)); } > /dev/null 2>&1; then \
    echo "handoff-check: the planted fault $(1) passed"; status=1; \
  else caught=$$(grep -h -E '^(handoff_check: |\[WARNING|\[ERROR|Error: ).*\b$(6)\b' $(HANDOFF_CHECK_WORK)/$(1).log | head -1); \
    if [ -z "$$caught" ]; then echo "handoff-check: the planted fault $(1) failed without naming $(6)"; status=1; \
    else echo "handoff-check: planted fault $(1) caught: $$caught"; fi; \
  fi;

handoff-check-faults: handoff-check-inputs
	@awk '/^  PIN $(HANDOFF_CHECK_PIN)$$/,/^  END $(HANDOFF_CHECK_PIN)$$/ {next} {print}' \
	  $(HANDOFF_CHECK_DIR)/esc.lef > $(HANDOFF_FAULT_LEF)
	@awk '/^    pin\("$(HANDOFF_CHECK_PIN)"\) \{/ {skip = 1} skip && /^    \}/ {skip = 0; next} !skip {print}' \
	  $(HANDOFF_CHECK_DIR)/esc_ss.lib > $(HANDOFF_FAULT_LIB)
	@{ cat $(HANDOFF_CHECK_DIR)/esc_func.sdc; \
	  echo 'set_input_delay 1.0 -clock [get_clocks {clk_core}] [get_ports {$(HANDOFF_CHECK_MISSING_PORT)}]'; } \
	  > $(HANDOFF_FAULT_SDC)
	@status=0; \
	$(call handoff_check_fault,fault_lef_pin,$(HANDOFF_FAULT_LEF),$(HANDOFF_CHECK_DIR)/esc.lef,\
	  flow/handoff_check_abstract.tcl,$(call handoff_check_abstract,$(HANDOFF_FAULT_LEF),$(HANDOFF_CHECK_DIR)/esc_ss.lib),$(HANDOFF_CHECK_PIN)) \
	$(call handoff_check_fault,fault_lib_pin,$(HANDOFF_FAULT_LIB),$(HANDOFF_CHECK_DIR)/esc_ss.lib,\
	  flow/handoff_check_abstract.tcl,$(call handoff_check_abstract,$(HANDOFF_CHECK_DIR)/esc.lef,$(HANDOFF_FAULT_LIB)),$(HANDOFF_CHECK_PIN)) \
	$(call handoff_check_fault,fault_sdc_port,$(HANDOFF_FAULT_SDC),$(HANDOFF_CHECK_DIR)/esc_func.sdc,\
	  flow/handoff_check_sdc.tcl,$(call handoff_check_sdc,$(HANDOFF_FAULT_SDC)),$(HANDOFF_CHECK_MISSING_PORT)) \
	exit $$status
