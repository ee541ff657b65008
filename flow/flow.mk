# esc implementation through placement: ORFS synthesis, then our own OpenROAD stages.
# A stage runs again only when the content of one of its inputs has changed: each
# stage's stamp holds the hashes of its inputs and is rewritten only when they differ.

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
# Technology mapping: prefix, lookahead, delay or stock (flow/config.mk)
FLOW_MAPPING ?= prefix
NUM_CORES := 8
# Placement target density. The DC unit's register read multiplexers need more room than the
# rest: in the trials of run 007 (global placement, then ten rounds of global routing) 0.70 left
# 8,784 tracks of overflow over the DC unit, 0.55 left 3,457 and 0.45 left 1,056, for 6% more wire.
# With the prefix netlist and port 0 turned to the band, 0.45 left 1,905 tracks between the bank
# gaps' mouths and 0.40 left 545, for -0.56 ns of placed setup against -0.50 (run 015).
FLOW_PLACE_DENSITY ?= 0.40
# Last detailed-routing round, counted from 0: of the main route, of the reroute after antenna
# repair, and of the ECO's reroute (none: no ECO stage). The router stops sooner once no marker is
# left. Fewer rounds give a time-boxed pass whose markers are listed, not a clean layout.
# FLOW_ANTENNA_ROUNDS above 0 adds an antenna repair and reroute after detailed routing; its repair
# frees the SRAM pin nets' dont_touch as flow/antenna.tcl and flow/eco.tcl do (without that, the
# antenna stage stopped at ODB-0373 in run 016). No run has used it since run 009.
FLOW_ROUTE_ROUNDS ?= 20
FLOW_ANTENNA_ROUNDS ?= 0
FLOW_ECO_ROUNDS ?= 20
# Rounds of antenna repair and reroute in the ECO stage, after its own reroute, and in the
# touch-up stage for the nets that the ECO stage left
FLOW_ECO_ANTENNA_ROUNDS ?= 5
FLOW_TOUCHUP_ANTENNA_ROUNDS ?= 6
FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# Functional ECO. With FLOW_BASE_PATCH set, the layout stages run on the netlist of the RTL with
# that patch applied (the RTL from which the layout was built), and the script FLOW_FUNCTIONAL_ECO
# brings the routed database to the RTL as it is. The netlist that sign-off simulates as the
# synthesized one, 1_synth_rtl.v, is always the RTL as it is. With both empty, the layout is built
# from the RTL as it is and 1_synth_rtl.v is a copy of 1_synth.v.
FLOW_BASE_PATCH ?= flow/eco/flush_at_limit.base.patch
FLOW_FUNCTIONAL_ECO ?= flow/eco/flush_at_limit.tcl
FLOW_BASE_RTL := $(FLOW_BUILD)/base_rtl
FLOW_LAYOUT_RTL = $(if $(FLOW_BASE_PATCH),$(addprefix $(FLOW_BASE_RTL)/,$(FLOW_RTL)),$(FLOW_RTL))
FLOW_SDC := constraints/func.sdc constraints/shift.sdc
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_VIEW_FILES := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
  $(FLOW_VIEWS)/$(macro).lef $(FLOW_VIEWS)/$(macro)_TT_1p8V_25C.lib)
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_NETLIST := $(FLOW_BUILD)/1_synth.v
FLOW_RTL_NETLIST := $(FLOW_BUILD)/1_synth_rtl.v
FLOW_FLOORPLAN_ODB := $(FLOW_BUILD)/2_floorplan.odb
FLOW_GPLACE_ODB := $(FLOW_BUILD)/3_gplace.odb
FLOW_PLACED_ODB := $(FLOW_BUILD)/4_place.odb
FLOW_CTS_ODB := $(FLOW_BUILD)/5_cts.odb
FLOW_GRT_ODB := $(FLOW_BUILD)/5_grt.odb
FLOW_ROUTED_ODB := $(FLOW_BUILD)/5_route.odb
FLOW_PATCH_ODB := $(FLOW_BUILD)/5_patch.odb
FLOW_ECO_ODB := $(FLOW_BUILD)/5_eco.odb
FLOW_TOUCHUP_ODB := $(FLOW_BUILD)/5_touchup.odb
FLOW_STRAIGHTEN_ODB := $(FLOW_BUILD)/5_straighten.odb
FLOW_DRIVE_ODB := $(FLOW_BUILD)/5_drive.odb
FLOW_SIZE_ODB := $(FLOW_BUILD)/5_size.odb
FLOW_FINAL_ODB := $(FLOW_BUILD)/6_final.odb
FLOW_FINAL_GDS := $(FLOW_BUILD)/6_final.gds
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_TIME := /usr/bin/time -f '%e s, %M kB'
OPENROAD_RUN := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# Longest clk_core trunk wire without a repeater, in um
FLOW_CLOCK_REPEATER_SPACING ?= 800
export FLOW_BUILD FLOW_VIEWS NUM_CORES FLOW_PLACE_DENSITY FLOW_ROUTE_ROUNDS FLOW_ANTENNA_ROUNDS FLOW_ECO_ROUNDS \
  FLOW_ECO_ANTENNA_ROUNDS FLOW_TOUCHUP_ANTENNA_ROUNDS FLOW_CLOCK_REPEATER_SPACING

.PHONY: synth floorplan gplace place cts grt route patch eco touchup straighten drive size final floorplan-check FORCE
synth: $(FLOW_NETLIST) $(FLOW_RTL_NETLIST)
floorplan: $(FLOW_FLOORPLAN_ODB)
gplace: $(FLOW_GPLACE_ODB)
place: $(FLOW_PLACED_ODB)
cts: $(FLOW_CTS_ODB)
grt: $(FLOW_GRT_ODB)
route: $(FLOW_ROUTED_ODB)
patch: $(FLOW_PATCH_ODB)
eco: $(FLOW_ECO_ODB)
touchup: $(FLOW_TOUCHUP_ODB)
straighten: $(FLOW_STRAIGHTEN_ODB)
drive: $(FLOW_DRIVE_ODB)
size: $(FLOW_SIZE_ODB)
final: $(FLOW_FINAL_GDS)

# run-time SRAM views
$(FLOW_BUILD)/views.stamp: FORCE
	@python3 flow/stamp.py $@ flow/views.py \
	  $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef) \
	  $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib)

$(FLOW_VIEW_FILES) &: $(FLOW_BUILD)/views.stamp
	python3 flow/views.py --out $(FLOW_VIEWS)

# synthesis: ORFS's Yosys script in work folder $(1), of the RTL files $(2), flattened into $(3)
define flow_synth
	rm -rf $(1) && mkdir -p $(FLOW_LOGS)
	$(FLOW_TIME) -o $(FLOW_LOGS)/$(4).time $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(NUM_CORES) \
	  ESC_RTL="$(abspath $(2))" ESC_VIEWS=$(CURDIR)/$(FLOW_VIEWS) ESC_SDC=$(CURDIR)/constraints/func.sdc \
	  ESC_MAPPING=$(FLOW_MAPPING) \
	  $(CURDIR)/$(1)/results/sky130hd/esc/base/1_2_yosys.v > $(FLOW_LOGS)/$(4).log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/$(4).log; exit 1; }
	FLATTEN_IN=$(1)/results/sky130hd/esc/base/1_2_yosys.v FLATTEN_OUT=$(3).part \
	  FLATTEN_STAT=$(basename $(3))_stat.txt \
	  FLATTEN_LIBS="$(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(filter %.lib,$(FLOW_VIEW_FILES))" \
	  yosys -q -c flow/flatten.tcl > $(FLOW_LOGS)/$(4)_flatten.log 2>&1 || { tail -20 $(FLOW_LOGS)/$(4)_flatten.log; exit 1; }
	mv $(3).part $(3)
	@echo "$(4): $$(cat $(FLOW_LOGS)/$(4).time)"
endef

# The layout's RTL: a copy of the RTL with FLOW_BASE_PATCH applied, written afresh at each call;
# the stamp follows its content
$(FLOW_BUILD)/synth.stamp: FORCE | $(FLOW_VIEW_FILES)
ifneq ($(FLOW_BASE_PATCH),)
	@rm -rf $(FLOW_BASE_RTL) && mkdir -p $(FLOW_BASE_RTL) && cp --parents $(FLOW_RTL) $(FLOW_BASE_RTL)/ \
	  && patch --quiet --forward --batch -p1 -d $(FLOW_BASE_RTL) < $(FLOW_BASE_PATCH)
endif
	@python3 flow/stamp.py $@ $(FLOW_LAYOUT_RTL) flow/config.mk flow/flatten.tcl $(FLOW_VIEW_FILES) text=mapping=$(FLOW_MAPPING)

$(FLOW_NETLIST): $(FLOW_BUILD)/synth.stamp
	$(call flow_synth,$(FLOW_ORFS),$(FLOW_LAYOUT_RTL),$@,1_synth)

$(FLOW_BUILD)/synth_rtl.stamp: FORCE | $(FLOW_VIEW_FILES)
	@python3 flow/stamp.py $@ $(FLOW_RTL) flow/config.mk flow/flatten.tcl $(FLOW_VIEW_FILES) text=mapping=$(FLOW_MAPPING) \
	  text=base=$(FLOW_BASE_PATCH)

ifneq ($(FLOW_BASE_PATCH),)
$(FLOW_RTL_NETLIST): $(FLOW_BUILD)/synth_rtl.stamp
	$(call flow_synth,$(FLOW_BUILD)/orfs_rtl,$(FLOW_RTL),$@,1_synth_rtl)
else
$(FLOW_RTL_NETLIST): $(FLOW_BUILD)/synth_rtl.stamp $(FLOW_NETLIST)
	cp $(FLOW_NETLIST) $@
endif

# floorplan: core, macros, pins, fences, scan flops, SRAM pin drivers, taps, grid
$(FLOW_BUILD)/floorplan.stamp: FORCE | $(FLOW_NETLIST)
	@python3 flow/stamp.py $@ $(FLOW_NETLIST) $(FLOW_VIEW_FILES) constraints/func.sdc \
	  flow/common.tcl flow/floorplan.tcl flow/pdn.tcl

$(FLOW_FLOORPLAN_ODB): $(FLOW_BUILD)/floorplan.stamp
	$(call flow_stage,2_floorplan,flow/floorplan.tcl)

# Runs one OpenROAD stage with its log, with settings $(3); the stage fails on a constraint that
# matches nothing.
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "$(1): log in $(FLOW_LOGS)/$(1).log"
	@$(3) $(FLOW_TIME) -o $(FLOW_LOGS)/$(1).time $(OPENROAD_RUN) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/$(1).log; rm -f $@; exit 1; }
	@python3 flow/log_check.py $(FLOW_LOGS)/$(1).log || { rm -f $@; exit 1; }
	@echo "$(1): $$(cat $(FLOW_LOGS)/$(1).time)"
endef

# global placement and scan stitching
$(FLOW_BUILD)/gplace.stamp: FORCE | $(FLOW_FLOORPLAN_ODB)
	@python3 flow/stamp.py $@ $(FLOW_FLOORPLAN_ODB) constraints/func.sdc flow/common.tcl flow/gplace.tcl flow/scan.tcl \
	  text=density=$(FLOW_PLACE_DENSITY)

$(FLOW_GPLACE_ODB): $(FLOW_BUILD)/gplace.stamp
	$(call flow_stage,3_gplace,flow/gplace.tcl)

# repair and detailed placement, then the placed timing of both modes
$(FLOW_BUILD)/place.stamp: FORCE | $(FLOW_GPLACE_ODB)
	@python3 flow/stamp.py $@ $(FLOW_GPLACE_ODB) $(FLOW_SDC) flow/common.tcl flow/place.tcl flow/constant_nets.tcl flow/report.tcl \
	  flow/layout_picture.py

$(FLOW_PLACED_ODB): $(FLOW_BUILD)/place.stamp
	$(call flow_stage,4_place,flow/place.tcl)
	$(foreach mode,func shift,$(call flow_report,$(mode)))
	@rm -f $(FLOW_BUILD)/4_place.png
	@klayout -zz -r flow/layout_picture.py -rd layout_def=$(FLOW_BUILD)/4_place.def \
	  -rd picture=$(FLOW_BUILD)/4_place.png > $(FLOW_LOGS)/4_place_picture.log 2>&1 \
	  && test -s $(FLOW_BUILD)/4_place.png || { tail -5 $(FLOW_LOGS)/4_place_picture.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/cts.stamp: FORCE | $(FLOW_PLACED_ODB)
	@python3 flow/stamp.py $@ $(FLOW_PLACED_ODB) $(FLOW_SDC) flow/common.tcl flow/cts.tcl flow/shift_hold.tcl \
	  text=repeaters=$(FLOW_CLOCK_REPEATER_SPACING)

$(FLOW_CTS_ODB): $(FLOW_BUILD)/cts.stamp
	$(call flow_stage,5_1_cts,flow/cts.tcl)
	$(call flow_stage,5_2_shift_hold,flow/shift_hold.tcl)

# global routing and repair on its parasitics, then antenna repair in a process of its own
$(FLOW_BUILD)/grt.stamp: FORCE | $(FLOW_CTS_ODB)
	@python3 flow/stamp.py $@ $(FLOW_CTS_ODB) $(FLOW_SDC) flow/common.tcl flow/routing.tcl flow/grt.tcl flow/antenna.tcl

$(FLOW_GRT_ODB): $(FLOW_BUILD)/grt.stamp
	$(call flow_stage,5_1_grt,flow/grt.tcl)
	$(call flow_stage,5_2_antenna,flow/antenna.tcl)

# detailed routing
$(FLOW_BUILD)/route.stamp: FORCE | $(FLOW_GRT_ODB)
	@python3 flow/stamp.py $@ $(FLOW_GRT_ODB) $(FLOW_SDC) flow/common.tcl flow/route.tcl flow/trunk_guides.tcl \
	  text=rounds=$(FLOW_ROUTE_ROUNDS),$(FLOW_ANTENNA_ROUNDS)

$(FLOW_ROUTED_ODB): $(FLOW_BUILD)/route.stamp
	$(call flow_stage,5_route,flow/route.tcl)

# functional ECO on the routed database (FLOW_FUNCTIONAL_ECO), when the layout was built from an
# earlier RTL; the ECO stage then starts from its database
FLOW_ECO_IN := $(if $(FLOW_FUNCTIONAL_ECO),$(FLOW_PATCH_ODB),$(FLOW_ROUTED_ODB))
FLOW_ECO_IN_DRC := $(FLOW_BUILD)/$(if $(FLOW_FUNCTIONAL_ECO),5_patch_drc.rpt,5_route_drc.rpt)
$(FLOW_BUILD)/patch.stamp: FORCE | $(FLOW_ROUTED_ODB)
	@python3 flow/stamp.py $@ $(FLOW_ROUTED_ODB) flow/common.tcl flow/routing.tcl flow/antenna_rounds.tcl \
	  flow/eco_guides.tcl $(FLOW_FUNCTIONAL_ECO) text=rounds=$(FLOW_ECO_ROUNDS),$(FLOW_ECO_ANTENNA_ROUNDS)

$(FLOW_PATCH_ODB): $(FLOW_BUILD)/patch.stamp
	$(call flow_stage,5_patch,$(FLOW_FUNCTIONAL_ECO),PATCH_IN=$(FLOW_ROUTED_ODB) PATCH_OUT=$@ \
	  PATCH_DRC=$(FLOW_BUILD)/5_patch_drc.rpt)

# timing repair on extracted parasitics, and routing of what it changed
$(FLOW_BUILD)/eco.stamp: FORCE | $(FLOW_ECO_IN)
	@python3 flow/stamp.py $@ $(FLOW_ECO_IN) $(FLOW_SDC) flow/common.tcl flow/routing.tcl flow/antenna_rounds.tcl flow/constant_nets.tcl flow/constant_gates.tcl flow/eco_guides.tcl flow/eco.tcl \
	  flow/eco_extract.tcl \
	  text=rules=$(call handoff_rules,ss),$(call handoff_rules,ff) text=rounds=$(FLOW_ECO_ROUNDS),$(FLOW_ECO_ANTENNA_ROUNDS)

# Extraction before, between and after the two repair passes runs in processes of its own, since
# OpenRCX rewrites the wires of the database that it extracts. The second pass repairs on a new
# extraction what the first pass's reroute changed.
ECO_EXTRACT_RULES = ECO_RULES_ss=$(call handoff_rules,ss) ECO_RULES_ff=$(call handoff_rules,ff)

# FLOW_ECO_ROUNDS=none skips the stage for a time-boxed pass: the routed database is taken as it is.
# The first pass is a target of its own, so that a build stopped in the second pass resumes there.
FLOW_ECO_1_ODB := $(FLOW_BUILD)/5_eco_1.odb
ifeq ($(FLOW_ECO_ROUNDS),none)
$(FLOW_ECO_ODB): $(FLOW_BUILD)/eco.stamp
	@mkdir -p $(FLOW_LOGS)
	cp $(FLOW_ECO_IN) $@
	@echo "5_eco: skipped (FLOW_ECO_ROUNDS=none), the routed database taken as it is" | tee $(FLOW_LOGS)/5_eco.log
else
$(FLOW_ECO_1_ODB): $(FLOW_BUILD)/eco.stamp
	$(call flow_stage,5_eco_before,flow/eco_extract.tcl,$(ECO_EXTRACT_RULES) ECO_EXTRACT_ODB=$(FLOW_ECO_IN) ECO_EXTRACT_NAME=5_eco_before)
	$(call flow_stage,5_eco_1,flow/eco.tcl,ECO_IN=$(FLOW_ECO_IN) ECO_PARASITICS=5_eco_before ECO_NAME=5_eco_1 \
	  ECO_DRC=$(FLOW_ECO_IN_DRC) \
	  ECO_OUT=$@)

$(FLOW_ECO_ODB): $(FLOW_ECO_1_ODB) $(FLOW_BUILD)/eco.stamp
	$(call flow_stage,5_eco_mid,flow/eco_extract.tcl,$(ECO_EXTRACT_RULES) ECO_EXTRACT_ODB=$(FLOW_ECO_1_ODB) \
	  ECO_EXTRACT_NAME=5_eco_mid)
	$(call flow_stage,5_eco_2,flow/eco.tcl,ECO_IN=$(FLOW_ECO_1_ODB) ECO_PARASITICS=5_eco_mid ECO_NAME=5_eco_2 \
	  ECO_DRC=$(FLOW_BUILD)/5_eco_1_drc.rpt \
	  ECO_OUT=$@)
	$(call flow_stage,5_eco_after,flow/eco_extract.tcl,$(ECO_EXTRACT_RULES) ECO_EXTRACT_ODB=$@ ECO_EXTRACT_NAME=5_eco_after)
endif

# last routing violations: a cell at each moves along its row and its nets are routed again
# and the slew misses on the ECO stage's last extraction (none without an ECO stage)
TOUCHUP_DRC := $(if $(filter none,$(FLOW_ECO_ROUNDS)),$(FLOW_ECO_IN_DRC),$(FLOW_BUILD)/5_eco_2_drc.rpt)
TOUCHUP_ELECTRICAL := $(if $(filter none,$(FLOW_ECO_ROUNDS)),none,$(FLOW_BUILD)/5_eco_after_electrical.rpt)
$(FLOW_BUILD)/touchup.stamp: FORCE | $(FLOW_ECO_ODB)
	@python3 flow/stamp.py $@ $(FLOW_ECO_ODB) $(TOUCHUP_DRC) $(filter-out none,$(TOUCHUP_ELECTRICAL)) \
	  flow/common.tcl flow/routing.tcl flow/antenna_rounds.tcl flow/touchup.tcl \
	  text=rounds=$(FLOW_ROUTE_ROUNDS),$(FLOW_TOUCHUP_ANTENNA_ROUNDS)

$(FLOW_TOUCHUP_ODB): $(FLOW_BUILD)/touchup.stamp
	$(call flow_stage,5_touchup,flow/touchup.tcl,TOUCHUP_DRC=$(TOUCHUP_DRC) TOUCHUP_ELECTRICAL=$(TOUCHUP_ELECTRICAL))

# repeater chains of the near-critical paths back on the line between their ends, on a new extraction
$(FLOW_BUILD)/straighten.stamp: FORCE | $(FLOW_TOUCHUP_ODB)
	@python3 flow/stamp.py $@ $(FLOW_TOUCHUP_ODB) $(FLOW_SDC) flow/common.tcl flow/routing.tcl flow/antenna_rounds.tcl \
	  flow/eco_guides.tcl flow/eco_extract.tcl flow/straighten.tcl \
	  text=rules=$(call handoff_rules,ss),$(call handoff_rules,ff) text=rounds=$(FLOW_ROUTE_ROUNDS),$(FLOW_TOUCHUP_ANTENNA_ROUNDS)

$(FLOW_STRAIGHTEN_ODB): $(FLOW_BUILD)/straighten.stamp
	$(call flow_stage,5_straighten_before,flow/eco_extract.tcl,$(ECO_EXTRACT_RULES) ECO_EXTRACT_ODB=$(FLOW_TOUCHUP_ODB) ECO_EXTRACT_NAME=5_straighten_before)
	$(call flow_stage,5_straighten,flow/straighten.tcl)

# stronger drivers for the nets that are still over the slew limit, on a new extraction
$(FLOW_BUILD)/drive.stamp: FORCE | $(FLOW_STRAIGHTEN_ODB)
	@python3 flow/stamp.py $@ $(FLOW_STRAIGHTEN_ODB) $(FLOW_SDC) flow/common.tcl flow/routing.tcl flow/antenna_rounds.tcl \
	  flow/eco_guides.tcl flow/eco_extract.tcl flow/drive.tcl \
	  text=rules=$(call handoff_rules,ss),$(call handoff_rules,ff) text=rounds=$(FLOW_ROUTE_ROUNDS),$(FLOW_TOUCHUP_ANTENNA_ROUNDS)

$(FLOW_DRIVE_ODB): $(FLOW_BUILD)/drive.stamp
	$(call flow_stage,5_drive_before,flow/eco_extract.tcl,$(ECO_EXTRACT_RULES) ECO_EXTRACT_ODB=$(FLOW_STRAIGHTEN_ODB) ECO_EXTRACT_NAME=5_drive_before)
	$(call flow_stage,5_drive,flow/drive.tcl)
	$(call flow_stage,5_drive_after,flow/eco_extract.tcl,$(ECO_EXTRACT_RULES) ECO_EXTRACT_ODB=$@ ECO_EXTRACT_NAME=5_drive_after)

# cells of the paths that still fail setup sized up on the drive stage's last extraction, and a
# new extraction
$(FLOW_BUILD)/size.stamp: FORCE | $(FLOW_DRIVE_ODB)
	@python3 flow/stamp.py $@ $(FLOW_DRIVE_ODB) $(FLOW_BUILD)/5_drive_after_ss.spef $(FLOW_BUILD)/5_drive_after_ff.spef \
	  $(FLOW_SDC) flow/common.tcl flow/routing.tcl flow/antenna_rounds.tcl flow/eco_guides.tcl flow/eco_extract.tcl flow/size.tcl \
	  text=rules=$(call handoff_rules,ss),$(call handoff_rules,ff) text=rounds=$(FLOW_ROUTE_ROUNDS),$(FLOW_TOUCHUP_ANTENNA_ROUNDS)

$(FLOW_SIZE_ODB): $(FLOW_BUILD)/size.stamp
	$(call flow_stage,5_size,flow/size.tcl)
	$(call flow_stage,5_size_after,flow/eco_extract.tcl,$(ECO_EXTRACT_RULES) ECO_EXTRACT_ODB=$@ ECO_EXTRACT_NAME=5_size_after)

# fill, final database, DEF, netlist and GDS
FLOW_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
FLOW_SRAM_GDS := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
$(FLOW_BUILD)/final.stamp: FORCE | $(FLOW_SIZE_ODB)
	@python3 flow/stamp.py $@ $(FLOW_SIZE_ODB) flow/common.tcl flow/finish.tcl

$(FLOW_FINAL_ODB): $(FLOW_BUILD)/final.stamp
	$(call flow_stage,6_final,flow/finish.tcl)

# The layout's LEF paths count from the DEF's folder, so the technology file is written there.
$(FLOW_FINAL_GDS): $(FLOW_FINAL_ODB)
	$$PYTHON_EXE $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sky130hd.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) \
	  --lef-files $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  $(filter %.lef,$(FLOW_VIEW_FILES))
	$(FLOW_TIME) -o $(FLOW_LOGS)/6_gds.time klayout -zz -rd design_name=esc -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(FLOW_SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(FLOW_BUILD)/6_final.part.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; }
	@if grep -qiE 'error|warning' $(FLOW_LOGS)/6_gds.log; then grep -iE 'error|warning' $(FLOW_LOGS)/6_gds.log | head; exit 1; fi
	mv $(FLOW_BUILD)/6_final.part.gds $@
	@echo "6_gds: $$(cat $(FLOW_LOGS)/6_gds.time)"

define flow_report
	@FLOW_MODE=$(1) FLOW_ODB=$@ FLOW_STAGE=4_place $(OPENROAD_RUN) flow/report.tcl > $(FLOW_LOGS)/4_place_report_$(1).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/4_place_report_$(1).log; rm -f $@; exit 1; }
	@python3 flow/log_check.py $(FLOW_LOGS)/4_place_report_$(1).log || { rm -f $@; exit 1; }
	@cat $(FLOW_BUILD)/4_place_timing_$(1).txt

endef

# floorplan and scan targets on a database, by default the placed one; CI checks the globally
# placed one. The check must also catch each planted fault.
FLOW_CHECK_ODB ?= $(FLOW_PLACED_ODB)
FLOW_FAULTS := macro_orientation macro_overlap keepout chain supply fence outline sram_load
FLOW_CHECK := openroad -python -exit flow/check_floorplan.py $(FLOW_CHECK_ODB) --stat $(FLOW_BUILD)/1_synth_stat.txt \
  $(FLOW_CHECK_ARGS)
.PHONY: floorplan-check-gplace
floorplan-check-gplace:
	@$(MAKE) --no-print-directory floorplan-check FLOW_CHECK_ODB=$(FLOW_GPLACE_ODB) FLOW_CHECK_ARGS=--global-placement

floorplan-check: $(FLOW_CHECK_ODB)
	@for fault in $(FLOW_FAULTS); do \
	  $(FLOW_CHECK) --mutate $$fault > $(FLOW_LOGS)/check_floorplan_$$fault.log 2>&1 & \
	done; \
	$(FLOW_CHECK) > $(FLOW_LOGS)/check_floorplan.log 2>&1; status=$$?; wait; \
	grep -E '^(check|FAIL)' $(FLOW_LOGS)/check_floorplan.log; \
	grep '^FAIL' $(FLOW_LOGS)/check_floorplan.log > $(FLOW_LOGS)/check_floorplan.fails; \
	for fault in $(FLOW_FAULTS); do \
	  caught=$$(grep '^FAIL' $(FLOW_LOGS)/check_floorplan_$$fault.log | grep -vxF -f $(FLOW_LOGS)/check_floorplan.fails | head -1); \
	  if [ -z "$$caught" ]; then \
	    echo "check_floorplan: the planted fault $$fault was not caught"; exit 1; fi; \
	  echo "check_floorplan: planted fault $$fault caught: $$caught"; \
	done; \
	exit $$status
