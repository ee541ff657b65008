# Own reports on a database: clock trees, Gray buses, outline and utilization

REPORT_ODB ?= $(FLOW_CTS_ODB)
REPORT_STAGE = $(basename $(notdir $(REPORT_ODB)))
REPORT_DIR ?= $(FLOW_BUILD)
REPORT_LOGS ?= $(REPORT_DIR)/logs
# Extracted parasitics per corner, for example the hand-off SPEF; without them the reports
# estimate parasitics from global routing or placement.
REPORT_SPEF_ss ?=
REPORT_SPEF_ff ?=
REPORT_CORNERS := ss ff
REPORT_THREADS ?= 2
REPORT_OPENROAD := openroad -no_init -no_splash -exit -threads $(REPORT_THREADS)
# Cells and macros over the core: the floorplan starts at 46%, and the floorplan check allows
# placement up to 60%.
UTILIZATION_MIN ?= 0.45
UTILIZATION_MAX ?= 0.60

report_file = $(REPORT_DIR)/$(REPORT_STAGE)_$(1)
report_log = $(REPORT_LOGS)/$(REPORT_STAGE)_$(1).log

.PHONY: reports reports-faults clock-report gray-report utilization-report \
  clock-report-fault gray-report-fault utilization-report-fault
# Every report runs, even after another has missed a limit.
reports:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k clock-report gray-report utilization-report

reports-faults:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k clock-report-fault gray-report-fault utilization-report-fault

# One OpenROAD session of a report script at one corner: $(1) script, $(2) report name,
# $(3) corner, $(4) settings. The old report goes first, so that a crash leaves none.
report_session = rm -f $(call report_file,$(2).txt); \
  FLOW_ODB=$(REPORT_ODB) FLOW_CORNER=$(3) FLOW_SPEF_$(3)=$(REPORT_SPEF_$(3)) \
  FLOW_REPORT=$(call report_file,$(2).txt) $(4) \
  $(REPORT_OPENROAD) flow/$(1).tcl > $(call report_log,$(2)) 2>&1

# One run of the utilization script: $(1) report name, $(2) options
utilization_run = openroad -python -exit flow/utilization.py $(REPORT_ODB) --report $(call report_file,$(1).txt) \
  $(2) > $(call report_log,$(1)) 2>&1

# The clean sessions of a report at both corners: $(1) script, $(2) report name. Both corners
# run, and the target fails when either misses a limit or leaves a log problem.
define report_corners
	@mkdir -p $(REPORT_LOGS); status=0; \
	$(foreach corner,$(REPORT_CORNERS),\
	  { $(call report_session,$(1),$(2)_$(corner),$(corner)) && python3 flow/log_check.py $(call report_log,$(2)_$(corner)); } \
	    || status=1; \
	  if [ -f $(call report_file,$(2)_$(corner).txt) ]; then sed '/^bit /,/^FAIL/{/^FAIL/!d}' $(call report_file,$(2)_$(corner).txt); \
	  else tail -20 $(call report_log,$(2)_$(corner)); fi; echo;) \
	exit $$status
endef

clock-report: $(REPORT_ODB) $(REPORT_SPEF_ss) $(REPORT_SPEF_ff)
	$(call report_corners,clock_report,clock_tree)

gray-report: $(REPORT_ODB) $(REPORT_SPEF_ss) $(REPORT_SPEF_ff)
	$(call report_corners,gray_report,gray)

utilization-report: $(REPORT_ODB)
	@mkdir -p $(REPORT_LOGS)
	@rm -f $(call report_file,utilization.txt)
	@$(call utilization_run,utilization,--min $(UTILIZATION_MIN) --max $(UTILIZATION_MAX)); status=$$?; \
	  cat $(call report_file,utilization.txt) 2>/dev/null || tail -20 $(call report_log,utilization); \
	  exit $$status

# Planted faults
# A faulted session runs beside a clean one at ss. It must fail, and for every pattern its
# report must hold a FAIL line that matches and that the clean report lacks.
# $(1) clean report name, $(2) faulted report name, $(3) patterns
report_caught = \
  if [ ! -f $(call report_file,$(1).txt) ]; then echo "$(1): no clean report"; tail -20 $(call report_log,$(1)); exit 1; fi; \
  if [ $$fault_status -eq 0 ]; then echo "$(2): the planted fault passed"; exit 1; fi; \
  grep '^FAIL' $(call report_file,$(1).txt) > $(REPORT_LOGS)/$(REPORT_STAGE)_$(1).fails; \
  for pattern in $(3); do \
    caught=$$(grep '^FAIL' $(call report_file,$(2).txt) | grep -vxF -f $(REPORT_LOGS)/$(REPORT_STAGE)_$(1).fails \
      | grep -F "$$pattern" | head -1); \
    if [ -z "$$caught" ]; then echo "$(2): the planted fault gave no new FAIL line on '$$pattern'"; exit 1; fi; \
    echo "$(2): planted fault caught: $$caught"; \
  done

# The driver of one tx_clk register's clock pin is slowed.
clock-report-fault: $(REPORT_ODB) $(REPORT_SPEF_ss)
	@mkdir -p $(REPORT_LOGS)
	@$(call report_session,clock_report,clock_tree_ss_clean,ss) & \
	$(call report_session,clock_report,clock_tree_ss_fault,ss,FLOW_FAULT=late_sink); fault_status=$$?; wait; \
	$(call report_caught,clock_tree_ss_clean,clock_tree_ss_fault,'tx_clk insertion delay' 'tx_clk skew')

# The clock to output of one bit of the first bus is slowed.
gray-report-fault: $(REPORT_ODB) $(REPORT_SPEF_ss)
	@mkdir -p $(REPORT_LOGS)
	@$(call report_session,gray_report,gray_ss_clean,ss) & \
	$(call report_session,gray_report,gray_ss_fault,ss,FLOW_FAULT=late_bit); fault_status=$$?; wait; \
	$(call report_caught,gray_ss_clean,gray_ss_fault,'bit-to-bit skew' 'launch to capture')

# The outline is squared, and separately the utilization limits are tightened to 0 to 10%.
utilization-report-fault: $(REPORT_ODB)
	@mkdir -p $(REPORT_LOGS)
	@$(call utilization_run,utilization_clean,--min $(UTILIZATION_MIN) --max $(UTILIZATION_MAX)); \
	$(call utilization_run,utilization_aspect_fault,--min $(UTILIZATION_MIN) --max $(UTILIZATION_MAX) --mutate aspect); \
	fault_status=$$?; \
	$(call report_caught,utilization_clean,utilization_aspect_fault,'die aspect ratio' 'core aspect ratio'); \
	$(call utilization_run,utilization_limit_fault,--min 0.0 --max 0.10); fault_status=$$?; \
	$(call report_caught,utilization_clean,utilization_limit_fault,'utilization')
