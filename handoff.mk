# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
MODES := func shift
STA := sta -no_splash -exit

# A level's hand-off is read from its folder here: its layout, netlist, parasitics, views and port tables.
handoff_folder = $(BUILD)/$(1)
handoff_spef = $(call handoff_folder,$(1))/spef/$(1)_$(2).spef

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

# Flat constraints of one level, mode and corner from the timer, every port delay with its reference pin written
# out. Sign-off picks the reference pins in a session for each corner, so the hand-off has a file for each.
define sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(call handoff_folder,$(1))/final.odb constraints/$(1)_$(2).sdc flow/handoff_sdc.tcl \
  $(call handoff_spef,$(1),$(rc_of.$(3))) $(if $(filter ralu_top,$(1)),$(call partition_libs,$(3)))
	@echo "[$(1)] $(2) hand-off constraints at the $(3) corner"
	@mkdir -p $(HANDOFF)/$(1)
	@env $(call sta_inputs,$(1)) MODE=$(2) CORNER=$(3) SDC_FILE=constraints/$(1)_$(2).sdc OUTPUT=$$@ \
	  LIB_FILES='$$(call corner_libs,$(1),$(3))' SPEF=$(call handoff_spef,$(1),$(rc_of.$(3))) \
	  $(STA) flow/handoff_sdc.tcl > $(call handoff_folder,$(1))/handoff_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(call handoff_folder,$(1))/handoff_$(2)_$(3).log; rm -f $$@; exit 1; }
	@tail -1 $(call handoff_folder,$(1))/handoff_$(2)_$(3).log
endef

# Slack at every port at one corner, under the committed constraints (signoff) or the hand-off ones (handoff)
define port_slack_rule
$(call handoff_folder,$(1))/ports/$(2)_$(3)_$(4).tsv: \
  $(if $(filter handoff,$(4)),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,constraints/$(1)_$(2).sdc) \
  flow/port_slack.tcl $(call handoff_spef,$(1),$(rc_of.$(3)))
	@echo "[$(1)] $(2) port slack at the $(3) corner, $(4) constraints"
	@mkdir -p $(call handoff_folder,$(1))/ports
	@env $(call sta_inputs,$(1)) LIB_FILES='$$(call corner_libs,$(1),$(3))' SPEF=$(call handoff_spef,$(1),$(rc_of.$(3))) \
	  SDC_FILE=$$< OUTPUT=$$@ $(STA) flow/port_slack.tcl > $(call handoff_folder,$(1))/ports/$(2)_$(3)_$(4).log 2>&1 \
	  || { tail -20 $(call handoff_folder,$(1))/ports/$(2)_$(3)_$(4).log; rm -f $$@; exit 1; }
endef

port_tables = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(foreach kind,signoff handoff,\
  $(call handoff_folder,$(1))/ports/$(mode)_$(corner)_$(kind).tsv)))

# Copy one level's layout, abstract, timing views, netlist and parasitics beside its constraints
handoff_views = $(call handoff_folder,$(1))/views/$(1).lef \
                $(foreach corner,$(VIEW_CORNERS),$(call handoff_folder,$(1))/views/$(1)_$(corner).lib)

define handoff_rule
.PHONY: handoff-$(1) handoff-ports-$(1)
handoff-$(1): $(call handoff_folder,$(1))/final.gds $(call handoff_views,$(1)) \
  $(foreach rc,$(RC_CORNERS),$(call handoff_spef,$(1),$(rc))) \
  $(foreach mode,$(MODES),$(foreach corner,slow fast,$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
	@mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_folder,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_views,$(1)) $(HANDOFF)/$(1)/
	cp $(call handoff_folder,$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(foreach rc,$(RC_CORNERS),$(call handoff_spef,$(1),$(rc))) $(HANDOFF)/$(1)/
	@echo "[$(1)] hand-off views in $(HANDOFF)/$(1), from $(call handoff_folder,$(1))"

# Compare the port slack of the two sets of constraints
handoff-ports-$(1): $(call port_tables,$(1))
	$(PYTHON) scripts/handoff_ports.py $(1) --folder $(call handoff_folder,$(1))/ports --modes $(MODES) \
	  --corners slow fast --limit 1.0 | tee $(HANDOFF)/$(1)/port_slack.txt
endef

$(foreach level,$(LEVELS),\
  $(foreach rc,$(RC_CORNERS),$(eval $(call spef_rule,$(level),$(rc))))\
  $(foreach mode,$(MODES),$(foreach corner,slow fast,$(eval $(call sdc_rule,$(level),$(mode),$(corner)))\
    $(foreach kind,signoff handoff,$(eval $(call port_slack_rule,$(level),$(mode),$(corner),$(kind))))))\
  $(eval $(call handoff_rule,$(level))))

# Budgets of every port and clock port, from the hand-off constraints and the hand-off top's tree
$(HANDOFF)/budgets.rst: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,slow fast,\
  $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc))) \
  $(call handoff_folder,ralu_top)/final.gds scripts/handoff_budgets.py
	$(PYTHON) scripts/handoff_budgets.py --handoff $(HANDOFF) --levels $(LEVELS) --modes $(MODES) \
	  --clock-budget $(call handoff_folder,ralu_top)/reports/clock_budget_final.tsv --output $@

.PHONY: handoff handoff-ports handoff-check clock-report
handoff: $(foreach level,$(LEVELS),handoff-$(level)) $(HANDOFF)/budgets.rst
handoff-ports: $(foreach level,$(LEVELS),handoff-ports-$(level))

# The committed clock report describes the hand-off top, so it is written from that top's flat timing
clock-report:
	@$(MAKE) --no-print-directory latency-table CLOCK_REPORT=doc/clock_report.rst

# Try the hand-off as chip integration would: a fresh folder with the hand-off views and the installed tools
handoff-check: handoff
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work $(BUILD)/handoff_check --pending signoff/pending \
	  --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES)
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work $(BUILD)/handoff_check_bad --bad-inputs \
	  --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES)
