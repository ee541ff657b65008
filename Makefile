# esc block: RTL to GDS and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/esc.toml
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci        checks run on every landing (bench, mutants, flow to placement, early sign-off, floorplan check)"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make model     Murphi models of the mailbox hand-over (outside CI)"
	@echo "make bench     signoff design and bench checks on the RTL"
	@echo "make place     flow through global and detailed placement"
	@echo "make final     flow to the routed database and GDS (cts, grt, route, final)"
	@echo "make handoff   GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode"
	@echo "make handoff-check  read the hand-off views back (handoff-check-faults: on planted faults)"
	@echo "make signoff   full rebuild and sign-off"

include flow/flow.mk
include flow/reports.mk
include flow/handoff.mk
include tb/gates/gates.mk

# reference model and cases
cases:
	python3 model/gen_cases.py

model-selftest:
	python3 model/esc_ref.py --self-test

# protocol models
model:
	$(MAKE) -C model model

# function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# constraints and taps on the globally placed database
early: gplace
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_GPLACE_ODB) --out build/signoff/early

# CI: the RTL's function checks, and the flow through global placement with its checks
ci: model-selftest cases-check gplace power-sources-check mutants early floorplan-check-gplace

# The grid's feed points in signoff/esc.toml must be those of the current floorplan.
power-sources-check: $(FLOW_FLOORPLAN_ODB)
	@grep '^sources\.' $(SIGNOFF_CONFIG) | diff -q - $(FLOW_BUILD)/power_sources.toml \
	  || { echo "power-sources-check: signoff/esc.toml has other feed points than the floorplan"; exit 1; }
	@echo "power-sources-check: $$(grep -o met5 $(FLOW_BUILD)/power_sources.toml | wc -l) feed points agree"

cases-check:
	python3 model/gen_cases.py --check

# Full sign-off: the flow to GDS, the hand-off views, the sign-off command and our own checks on
# the final layout. Every part runs; the target fails at the end if any of them failed. The run's
# figures go to runs/signoff.csv, which is committed with the run's record.
SIGNOFF_OUT := build/signoff/esc
SIGNOFF_OWN_CHECKS := gates reports reports-faults floorplan-check power-sources-check handoff-check handoff-check-faults
signoff: $(FLOW_FINAL_GDS) $(FLOW_RTL_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory handoff || { echo "signoff: hand-off views failed"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check REPORT_ODB=$(FLOW_FINAL_ODB) FLOW_CHECK_ODB=$(FLOW_FINAL_ODB) \
	    REPORT_SPEF_ss=$(HANDOFF_DIR)/esc_ss.spef REPORT_SPEF_ff=$(HANDOFF_DIR)/esc_ff.spef \
	    || { echo "signoff: own check $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: help cases model-selftest model bench mutants early ci cases-check power-sources-check signoff
