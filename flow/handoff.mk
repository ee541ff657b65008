# Hand-off views of the final database

FLOW_FINAL_ODB ?= $(FLOW_BUILD)/6_final.odb
FLOW_FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds
# Another database, such as the placed one for early views, can be named here; it is then taken
# as it stands, and the flow is not run for it.
HANDOFF_ODB ?= $(FLOW_FINAL_ODB)
HANDOFF_GDS ?= $(FLOW_FINAL_GDS)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
# extracted from the routing, or placement for early views of a placed database
HANDOFF_PARASITICS ?= extracted
# 1 propagates the clocks through the tree; 0 times a placed database with ideal clocks
HANDOFF_CLOCK_TREE ?= 1
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 2
export HANDOFF_ODB HANDOFF_DIR HANDOFF_WORK HANDOFF_PARASITICS HANDOFF_CLOCK_TREE

# Extraction rules: max RC at ss, min at ff, nominal at tt
handoff_rc_ss := max
handoff_rc_ff := min
handoff_rc_tt := nom
handoff_rules = $(firstword $(wildcard $(foreach dir,$(PDK_ROOT)/sky130A/libs.tech/openlane $(FLOW_HOME)/platforms/sky130hd,\
  $(dir)/rules.openrcx.sky130A.$(handoff_rc_$(1)).calibre)))

HANDOFF_VIEWS := $(HANDOFF_DIR)/esc.lef $(HANDOFF_DIR)/esc.v $(HANDOFF_DIR)/esc_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/esc_$(corner).lib $(HANDOFF_DIR)/esc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/esc_$(mode).sdc) \
  $(HANDOFF_DIR)/esc_timing.rpt
handoff_parasitics_extracted := extracted from the routing by OpenRCX with the kit's rules, max RC at ss and min at ff
handoff_parasitics_placement := estimated from placement by estimate_parasitics, not extracted
handoff_clocks_1 := propagated through the clock tree
handoff_clocks_0 := ideal, no clock tree
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(HANDOFF_WORK)/timing_$(mode)_$(corner).tsv))

.PHONY: handoff handoff-views
.PRECIOUS: $(HANDOFF_WORK)/corner_%.stamp $(HANDOFF_WORK)/timing_%.stamp $(HANDOFF_WORK)/sdc_%.stamp
handoff: $(HANDOFF_DIR)/esc.gds handoff-views
handoff-views: $(HANDOFF_VIEWS)

# Runs one OpenROAD session of the hand-off with its log: $(1) name, $(2) script, $(3) settings,
# $(4) the files it writes, each of which must exist afterwards.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(4)
	@echo "handoff $(1): log in $(HANDOFF_WORK)/$(1).log"
	@$(3) $(FLOW_TIME) -o $(HANDOFF_WORK)/$(1).time $(HANDOFF_OPENROAD) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).log; rm -f $(4); exit 1; }
	@python3 flow/log_check.py $(HANDOFF_WORK)/$(1).log || { rm -f $(4); exit 1; }
	@for file in $(4); do test -s $$file || { echo "handoff $(1): $$file was not written"; rm -f $(4); exit 1; }; done
	@echo "handoff $(1): $$(cat $(HANDOFF_WORK)/$(1).time)"
endef

# database
$(HANDOFF_WORK)/database.stamp: FORCE | $(filter $(FLOW_FINAL_ODB),$(HANDOFF_ODB))
	@python3 flow/stamp.py $@ $(HANDOFF_ODB) $(FLOW_VIEW_FILES) text=parasitics=$(HANDOFF_PARASITICS) \
	  text=clock_tree=$(HANDOFF_CLOCK_TREE)

# GDS
$(HANDOFF_DIR)/esc.gds: $(filter $(FLOW_FINAL_GDS),$(HANDOFF_GDS))
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@
	@test "$$(head -c 4 $@ | od -An -tx1 | tr -d ' \n')" = 00060002 \
	  || { echo "handoff: $(HANDOFF_GDS) does not begin with a GDS header"; rm -f $@; exit 1; }

# abstract and netlists
$(HANDOFF_WORK)/layout.stamp: $(HANDOFF_WORK)/database.stamp FORCE
	@python3 flow/stamp.py $@ $< flow/common.tcl flow/handoff_layout.tcl flow/handoff_lef.py

$(HANDOFF_DIR)/esc.lef $(HANDOFF_DIR)/esc.v $(HANDOFF_DIR)/esc_pg.v &: $(HANDOFF_WORK)/layout.stamp
	$(call handoff_session,layout,flow/handoff_layout.tcl,,$(HANDOFF_DIR)/esc.lef $(HANDOFF_DIR)/esc.v $(HANDOFF_DIR)/esc_pg.v)
	@python3 flow/handoff_lef.py $(HANDOFF_DIR)/esc.lef || { rm -f $(HANDOFF_DIR)/esc.lef; exit 1; }

# parasitics and timing model, one session a corner
$(HANDOFF_WORK)/corner_%.stamp: $(HANDOFF_WORK)/database.stamp FORCE
	@python3 flow/stamp.py $@ $< constraints/func.sdc flow/common.tcl flow/handoff.tcl \
	  text=rules=$(call handoff_rules,$*)

# A pattern rule with two targets is run again for the second target whenever the stamp rule
# has run, so each corner gets an explicit rule.
define handoff_corner
$(HANDOFF_DIR)/esc_$(1).spef $(HANDOFF_DIR)/esc_$(1).lib &: $(HANDOFF_WORK)/corner_$(1).stamp
	$$(call handoff_session,corner_$(1),flow/handoff.tcl,\
	  HANDOFF_CORNER=$(1) HANDOFF_RULES=$(call handoff_rules,$(1)) HANDOFF_MODEL_SDC=constraints/func.sdc,\
	  $(HANDOFF_DIR)/esc_$(1).spef $(HANDOFF_DIR)/esc_$(1).lib)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# timing of each mode at ss and ff, from the hand-off parasitics
$(HANDOFF_WORK)/timing_%.stamp: $(HANDOFF_WORK)/database.stamp FORCE
	@python3 flow/stamp.py $@ $< constraints/$(firstword $(subst _, ,$*)).sdc flow/common.tcl flow/handoff_timing.tcl

$(HANDOFF_WORK)/timing_%.tsv: $(HANDOFF_WORK)/timing_%.stamp $(HANDOFF_DIR)/esc_ss.spef $(HANDOFF_DIR)/esc_ff.spef
	$(call handoff_session,timing_$*,flow/handoff_timing.tcl,\
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)),$@)

$(HANDOFF_DIR)/esc_timing.rpt: $(HANDOFF_TIMING) flow/handoff_report.py
	python3 flow/handoff_report.py --work $(HANDOFF_WORK) --modes $(HANDOFF_MODES) --corners ss ff \
	  --database $(HANDOFF_ODB) --stamp $(HANDOFF_WORK)/database.stamp \
	  --parasitics "$(handoff_parasitics_$(HANDOFF_PARASITICS))" --clocks "$(handoff_clocks_$(HANDOFF_CLOCK_TREE))" \
	  --out $@

# mode constraints after the clock tree
$(HANDOFF_WORK)/sdc_%.stamp: $(HANDOFF_WORK)/database.stamp FORCE
	@python3 flow/stamp.py $@ $< constraints/$*.sdc flow/common.tcl flow/handoff_sdc.tcl

$(HANDOFF_DIR)/esc_%.sdc: $(HANDOFF_WORK)/sdc_%.stamp $(HANDOFF_DIR)/esc_ss.spef $(HANDOFF_DIR)/esc_ff.spef
	$(call handoff_session,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE=$*,$@)

# read-back of the views
include flow/handoff_check.mk
