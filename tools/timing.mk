# Flat timing across the hierarchy and the clock latency table

# Each level is read from its folder (level_folder), so a late change is timed with the other levels as built.
# The constraints are read at TIMING_PERIOD_PS, the requirements' 952 ps in build/timing; each other grade has a
# folder and targets of its own (build/timing_1150, make flat-timing-1150 and latency-table-1150).
TIMING_PERIOD_PS := $(GRADE_PERIOD_PS.1050)
TIMING_DIR := $(BUILD)/timing
TIMING_CORNERS := slow fast

# The specification's clock targets over the whole hierarchy, in ps
CLOCK_INSERTION_LIMIT := 646
CLOCK_SKEW_LIMIT := 120

# Budgets that the top's tree aimed at, with its own extracted port arrivals beside them
CLOCK_BUDGET = $(call level_folder,ralu_top)/reports/clock_budget_final.tsv

# The top's functional constraints time the whole hierarchy, since the partitions' own add no exception inside
FLAT_SDC := constraints/ralu_top_func.sdc

# Libraries of each corner, with the SRAMs' typical views
TIMING_LIBS.slow = $(SLOW_LIB_FILES) $(MACRO_LIBS)
TIMING_LIBS.fast = $(FAST_LIB_FILES) $(MACRO_LIBS)

# Each corner reads every level's parasitics of its own extraction corner: max RC at slow, min RC at fast
TIMING_RC.slow := max
TIMING_RC.fast := min
timing_inputs = $(foreach level,$(LEVELS),$(call level_folder,$(level))/final.v \
                  $(foreach rc,max min,$(call level_folder,$(level))/spef/$(level)_$(rc).spef)) \
                $(FLAT_SDC) flow/flat_timing.tcl flow/common.tcl
flat_settings = DESIGN_NAME=ralu_top FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' \
                SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(MACRO_LEFS)' MACRO_NAMES='$(MACRO_NAMES)' \
                SDC_FILE=$(FLAT_SDC) CORE_PERIOD_PS=$(TIMING_PERIOD_PS) TOP_FOLDER=$(call level_folder,ralu_top) \
                PARTITION_FOLDERS='$(foreach level,$(PARTITIONS),$(level) $(call level_folder,$(level)))' \
                RESULTS_DIR=$(TIMING_DIR) REPORTS_DIR=$(TIMING_DIR)

.PHONY: flat-timing latency-table

# Time again when the period changes
$(TIMING_DIR)/flat.sig: FORCE
	@mkdir -p $(TIMING_DIR)
	@$(STAMP) $@ -- CORE_PERIOD_PS=$(TIMING_PERIOD_PS)

# One layout session a corner, the slow one first and never two at once
$(TIMING_DIR)/flat_%_summary.txt: $(timing_inputs) $(TIMING_DIR)/flat.sig
	@echo "[flat] $* corner"
	@mkdir -p $(TIMING_DIR)
	@env $(flat_settings) TIMING_CORNER=$* RC_CORNER=$(TIMING_RC.$*) LIB_FILES='$(TIMING_LIBS.$*)' \
	  $(call layout_run,$(patsubst $(BUILD)/%,%,$(TIMING_DIR)),flat_$*,flow/flat_timing.tcl) \
	  || { tail -20 $(TIMING_DIR)/flat_$*.log; exit 1; }
$(TIMING_DIR)/flat_fast_summary.txt: | $(TIMING_DIR)/flat_slow_summary.txt

timing_summaries = $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/flat_$(corner)_summary.txt)

flat-timing: $(timing_summaries)
	@$(PYTHON) flow/timing_tables.py slack --folder $(TIMING_DIR) --corners $(TIMING_CORNERS) --period $(TIMING_PERIOD_PS)

# The committed clock reports, doc/clock_report.rst and doc/clock_report_1150.rst, describe the layout handed off
# and are written only where CLOCK_REPORT names them (make clock-report)
CLOCK_REPORT :=

latency-table: $(timing_summaries)
	@$(PYTHON) flow/timing_tables.py latency --folder $(TIMING_DIR) --corners $(TIMING_CORNERS) \
	  --period $(TIMING_PERIOD_PS) --budget $(CLOCK_BUDGET) --insertion-limit $(CLOCK_INSERTION_LIMIT) \
	  --skew-limit $(CLOCK_SKEW_LIMIT) $(if $(CLOCK_REPORT),--report $(CLOCK_REPORT))

# The same tables at each other grade's period
define grade_timing_rules
.PHONY: flat-timing-$(1) latency-table-$(1)
flat-timing-$(1) latency-table-$(1): %-$(1):
	@$$(MAKE) --no-print-directory TIMING_PERIOD_PS=$(GRADE_PERIOD_PS.$(1)) TIMING_DIR=$(BUILD)/timing_$(1) $$*
endef

$(foreach grade,$(filter-out 1050,$(GRADES)),$(eval $(call grade_timing_rules,$(grade))))
