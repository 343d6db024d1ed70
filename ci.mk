# Continuous integration targets

.PHONY: ci

# every check that CI runs, with a closing count
ci:
	@scripts/run_ci.sh

# Floorplan and scan targets of one placed level
define floorplan_check_rule
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(1) \
	  --floorplan $(BUILD)/$(1)/floorplan.def --placed $(BUILD)/$(1)/place.def \
	  $$(foreach lef,$(TECH_LEF) $(SC_LEF) $$(call setting,$(1),ADDITIONAL_LEFS),--lef $$(lef)) \
	  --set CORE_UTILIZATION=$$(call setting,$(1),CORE_UTILIZATION) \
	  --set MAX_ROUTING_LAYER=$$(call setting,$(1),MAX_ROUTING_LAYER) \
	  $$(if $$(call setting,$(1),MACRO_CHANNEL),--set MACRO_CHANNEL=$$(call setting,$(1),MACRO_CHANNEL)) \
	  --set SPARE_PITCH=$$(call setting,$(1),SPARE_PITCH) --set 'SPARE_CELLS=$$(call setting,$(1),SPARE_CELLS)' \
	  --set 'TIELO_CELL_AND_PORT=$$(call setting,$(1),TIELO_CELL_AND_PORT)' \
	  --pending signoff/pending
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rule,$(level))))

# Whole sign-off: every level rebuilt to GDS, the sign-off command on each, then the project's own checks
.PHONY: signoff
signoff:
	@scripts/run_signoff.sh
