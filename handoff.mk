# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
MODES := func shift
STA := sta -no_splash -exit

# Release 1.2 hands off one layout at every level, signed off at both speed grades. The GDS, LEF, Liberty, netlist,
# parasitics and clock budgets are the layout's own; the constraints, port tables, budgets and clock report come
# once for each grade, those of the 1.15 GHz grade with _1150 after the level's name (ralu_lane_1150_func_slow.sdc).
handoff_folder = $(call level_folder,$(1))
handoff_spef = $(call handoff_folder,$(1))/spef/$(1)_$(2).spef
handoff_name = $(1)$(call grade_suffix,$(2))

# The top's own timing views, with its partitions' views at each corner
ralu_top.TYPICAL_LIB_FILES = $(TYPICAL_LIB_FILES) $(call partition_libs,typical)
$(eval $(call view_rules,ralu_top))

# Extraction corners: max RC for the slow corner and min RC for the fast one. The kit's rules hold a single RC
# model, so both are the same extraction, as at sign-off for this kit.
RC_CORNERS := max min
rc_of.slow := max
rc_of.fast := min
spef_file = $(BUILD)/$(1)/spef/$(1)_$(2).spef

# Timing sessions read the flow's libraries of the level at a corner, the top's with its partitions' views
corner_libs = $(call setting,$(1),$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES)
sta_inputs = DESIGN_NAME=$(1) NETLIST=$(call handoff_folder,$(1))/final.v

# Parasitics of one level at one extraction corner, by the same extraction as the ECO stage's
define spef_rule
$(call spef_file,$(1),$(2)): $(BUILD)/$(1)/final.odb flow/extract_rc.tcl
	@echo "[$(1)] $(2) RC parasitics"
	@mkdir -p $(BUILD)/$(1)/spef
	@env $$(call environment,$(1),$(COMMON_VARS)) RC_DEF=$(BUILD)/$(1)/final.def RC_SPEF=$$@ \
	  $$(call timed,$(1),spef_$(2)) $(RC_EXTRACT) > $(BUILD)/$(1)/spef_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/spef_$(2).log; exit 1; }
endef

# Flat constraints of one level, grade, mode and corner from the timer, every port delay with its reference pin
# written out. Sign-off picks the reference pins in a session for each corner, so the hand-off has a file for each.
# sdc_rule LEVEL MODE CORNER GRADE
define sdc_rule
$(HANDOFF)/$(1)/$(call handoff_name,$(1),$(4))_$(2)_$(3).sdc: $(call handoff_folder,$(1))/final.odb \
  constraints/$(1)_$(2).sdc flow/handoff_sdc.tcl $(call handoff_spef,$(1),$(rc_of.$(3))) \
  $(if $(filter ralu_top,$(1)),$(call partition_libs,$(3)))
	@echo "[$(1)] $(2) hand-off constraints at the $(3) corner, $(GRADE_PERIOD_PS.$(4)) ps"
	@mkdir -p $(HANDOFF)/$(1)
	@env $(call sta_inputs,$(1)) MODE=$(2) CORNER=$(3) SDC_FILE=constraints/$(1)_$(2).sdc OUTPUT=$$@ \
	  CORE_PERIOD_PS=$(GRADE_PERIOD_PS.$(4)) LIB_FILES='$$(call corner_libs,$(1),$(3))' \
	  SPEF=$(call handoff_spef,$(1),$(rc_of.$(3))) $(STA) flow/handoff_sdc.tcl \
	  > $(call handoff_folder,$(1))/handoff$(call grade_suffix,$(4))_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(call handoff_folder,$(1))/handoff$(call grade_suffix,$(4))_$(2)_$(3).log; rm -f $$@; exit 1; }
	@tail -1 $(call handoff_folder,$(1))/handoff$(call grade_suffix,$(4))_$(2)_$(3).log
endef

# Slack at every port at one corner, under the committed constraints (signoff) or the hand-off ones (handoff), in a
# folder for each grade
# port_slack_rule LEVEL MODE CORNER KIND GRADE
port_folder = $(call handoff_folder,$(1))/ports$(call grade_suffix,$(2))
define port_slack_rule
$(call port_folder,$(1),$(5))/$(2)_$(3)_$(4).tsv: \
  $(if $(filter handoff,$(4)),$(HANDOFF)/$(1)/$(call handoff_name,$(1),$(5))_$(2)_$(3).sdc,constraints/$(1)_$(2).sdc) \
  flow/port_slack.tcl $(call handoff_spef,$(1),$(rc_of.$(3)))
	@echo "[$(1)] $(2) port slack at the $(3) corner, $(4) constraints, $(GRADE_PERIOD_PS.$(5)) ps"
	@mkdir -p $(call port_folder,$(1),$(5))
	@env $(call sta_inputs,$(1)) LIB_FILES='$$(call corner_libs,$(1),$(3))' SPEF=$(call handoff_spef,$(1),$(rc_of.$(3))) \
	  CORE_PERIOD_PS=$(GRADE_PERIOD_PS.$(5)) SDC_FILE=$$< OUTPUT=$$@ $(STA) flow/port_slack.tcl \
	  > $(call port_folder,$(1),$(5))/$(2)_$(3)_$(4).log 2>&1 \
	  || { tail -20 $(call port_folder,$(1),$(5))/$(2)_$(3)_$(4).log; rm -f $$@; exit 1; }
endef

port_tables = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(foreach kind,signoff handoff,\
  $(call port_folder,$(1),$(2))/$(mode)_$(corner)_$(kind).tsv)))
handoff_sdcs = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,slow fast,\
  $(HANDOFF)/$(1)/$(call handoff_name,$(1),$(grade))_$(mode)_$(corner).sdc)))

# Copy one level's layout, abstract, timing views with the notes that name their database, netlist and parasitics
# beside its constraints
handoff_views = $(call handoff_folder,$(1))/views/$(1).lef \
                $(foreach corner,$(VIEW_CORNERS),$(call handoff_folder,$(1))/views/$(1)_$(corner).lib)

define handoff_rule
.PHONY: handoff-$(1) handoff-ports-$(1)
handoff-$(1): $(call handoff_folder,$(1))/final.gds $(call handoff_views,$(1)) \
  $(foreach rc,$(RC_CORNERS),$(call handoff_spef,$(1),$(rc))) $(call handoff_sdcs,$(1))
	@mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_folder,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_views,$(1)) $(HANDOFF)/$(1)/
	cp $(call handoff_folder,$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(foreach rc,$(RC_CORNERS),$(call handoff_spef,$(1),$(rc))) $(HANDOFF)/$(1)/
	{ cat $(foreach corner,$(VIEW_CORNERS),$(call handoff_folder,$(1))/views/source_$(corner).txt); \
	  echo "$(1).gds from $(call handoff_folder,$(1))/final.gds"; \
	  echo "$(1).v from $(call handoff_folder,$(1))/final.v"; \
	  $(foreach rc,$(RC_CORNERS),echo "$(1)_$(rc).spef extracted from $(call handoff_folder,$(1))/final.def";) \
	} > $(HANDOFF)/$(1)/$(1)_sources.txt
	@echo "[$(1)] hand-off views in $(HANDOFF)/$(1), from $(call handoff_folder,$(1))"

# Compare the port slack of the two sets of constraints, at each grade
handoff-ports-$(1): $(foreach grade,$(GRADES),$(call port_tables,$(1),$(grade)))
	@mkdir -p $(HANDOFF)/$(1)
	@status=0; \
	$(foreach grade,$(GRADES),$(PYTHON) scripts/handoff_ports.py $(call handoff_name,$(1),$(grade)) \
	  --folder $(call port_folder,$(1),$(grade)) --modes $(MODES) --corners slow fast --limit 1.0 \
	  | tee $(HANDOFF)/$(1)/port_slack$(call grade_suffix,$(grade)).txt || status=1;) \
	exit $$$$status
endef

$(foreach level,$(LEVELS),\
  $(foreach rc,$(RC_CORNERS),$(eval $(call spef_rule,$(level),$(rc))))\
  $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,slow fast,\
    $(eval $(call sdc_rule,$(level),$(mode),$(corner),$(grade)))\
    $(foreach kind,signoff handoff,$(eval $(call port_slack_rule,$(level),$(mode),$(corner),$(kind),$(grade)))))))\
  $(eval $(call handoff_rule,$(level))))

# Budgets of every port and clock port at each grade, from that grade's hand-off constraints and the top's tree
define budget_rule
$(HANDOFF)/budgets$(call grade_suffix,$(1)).rst: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
  $(foreach corner,slow fast,$(HANDOFF)/$(level)/$(call handoff_name,$(level),$(1))_$(mode)_$(corner).sdc))) \
  $(call handoff_folder,ralu_top)/final.gds scripts/handoff_budgets.py
	$(PYTHON) scripts/handoff_budgets.py --handoff $(HANDOFF) --levels $(LEVELS) --modes $(MODES) \
	  --suffix '$(call grade_suffix,$(1))' --period $(GRADE_PERIOD_PS.$(1)) \
	  --clock-budget $(call handoff_folder,ralu_top)/reports/clock_budget_final.tsv --output $$@
endef

$(foreach grade,$(GRADES),$(eval $(call budget_rule,$(grade))))

# Clock report of each grade from its flat timing. The latency table's own step judges the targets, so a miss
# stands in the report and the hand-off goes on; a table that is not written stops it.
latency_target = latency-table$(if $(call grade_suffix,$(1)),-$(1))
define clock_report_rule
.PHONY: handoff-clock-report-$(1)
handoff-clock-report-$(1):
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/clock_report$(call grade_suffix,$(1)).rst
	@$(MAKE) --no-print-directory $(call latency_target,$(1)) \
	  CLOCK_REPORT=$(HANDOFF)/clock_report$(call grade_suffix,$(1)).rst \
	  || test -s $(HANDOFF)/clock_report$(call grade_suffix,$(1)).rst
endef

$(foreach grade,$(GRADES),$(eval $(call clock_report_rule,$(grade))))

.PHONY: handoff handoff-ports handoff-check clock-report
handoff: $(foreach level,$(LEVELS),handoff-$(level)) \
  $(foreach grade,$(GRADES),$(HANDOFF)/budgets$(call grade_suffix,$(grade)).rst handoff-clock-report-$(grade))
handoff-ports: $(foreach level,$(LEVELS),handoff-ports-$(level))

# The committed clock reports describe the layout handed off, from flat timing at each grade's period
clock-report:
	@status=0; \
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory $(call latency_target,$(grade)) \
	  CLOCK_REPORT=doc/clock_report$(call grade_suffix,$(grade)).rst || status=1;) \
	exit $$status

# Try the hand-off as chip integration would, at each grade: a fresh folder with the hand-off views and the
# installed tools
handoff-check: handoff
	@status=0; \
	$(foreach grade,$(GRADES),$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) \
	  --work $(BUILD)/handoff_check$(call grade_suffix,$(grade)) --pending signoff/pending \
	  --suffix '$(call grade_suffix,$(grade))' --period $(GRADE_PERIOD_PS.$(grade)) \
	  --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) || status=1;) \
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work $(BUILD)/handoff_check_bad --bad-inputs \
	  --suffix '$(call grade_suffix,1150)' --period $(GRADE_PERIOD_PS.1150) \
	  --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) || status=1; \
	exit $$status
