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
	@echo "make signoff   full rebuild and sign-off"

include flow/flow.mk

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

# constraints and taps on the globally placed database
early: gplace
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_GPLACE_ODB) --out build/signoff/early

# CI: the RTL's function checks, and the flow through global placement with its checks
ci: model-selftest cases-check gplace mutants early floorplan-check-gplace

cases-check:
	python3 model/gen_cases.py --check

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: help cases model-selftest model bench mutants early ci cases-check signoff
