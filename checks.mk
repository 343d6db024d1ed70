# Layout checks of the routed levels

SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Hold buffers, SLVT share, the flavors of hold, spare and clock cells, keep-out, channels and scan chains of one
# routed level. The check reads the level's final DEF as it stands and builds nothing, so run the flow to
# final-LEVEL first.
layout_check = $(PYTHON) scripts/check_layout.py $(1) --def $(BUILD)/$(1)/final.def \
  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(SLVT_LEF) $(MACRO_LEFS) $(call setting,$(1),ADDITIONAL_LEFS),--lef $(lef)) \
  --chains $(BUILD)/$(1)/scan_chains.txt --figures $(BUILD)/$(1)/reports/final_figures.txt \
  --spares $(BUILD)/$(1)/spares.txt \
  $(if $(filter ralu_top,$(1)),$(foreach partition,$(PARTITIONS),--partition $(partition)=$(BUILD)/$(partition)/final.def)) \
  --pending signoff/pending

.PHONY: check-layout $(foreach level,$(LEVELS),check-layout-$(level))
$(foreach level,$(LEVELS),check-layout-$(level)): check-layout-%:
	$(call layout_check,$*)

# Every level to its own verdict, then the worst exit status
check-layout:
	@status=0; \
	$(foreach level,$(LEVELS),$(call layout_check,$(level)) || { code=$$?; [ $$code -gt $$status ] && status=$$code; };) \
	exit $$status

# The sign-off configuration's bump feed points against the top's grid as built
.PHONY: check-bumps
check-bumps: $(BUILD)/ralu_top/pdn.odb
	$(PYTHON) scripts/bump_sources.py $(BUILD)/ralu_top/power_sources.txt signoff/ralu_top.bumps.toml --check

# Drop estimate of the top's grid at the grid stage, each partition charged at its run 8 workload power (W) at
# 952 ps. Another grade scales the figures with its frequency, an upper bound, because the SRAMs' 1.5 mW is fixed.
GRID_DROP_POWER := ralu_lane 0.0441 ralu_slicer 0.0136
GRID_DROP_TOP_POWER := 0.0156

# grid_drop_run SUFFIX SCALE
grid_drop_run = scale=$$(awk 'BEGIN { print $(2) }'); \
  partition_power=$$(echo '$(GRID_DROP_POWER)' \
    | awk -v scale=$$scale '{ for (i = 2; i <= NF; i += 2) $$i *= scale; print }'); \
  top_power=$$(awk -v scale=$$scale 'BEGIN { print $(GRID_DROP_TOP_POWER) * scale }'); \
  echo "grid-drop$(1): partitions charged at $$partition_power, the top at $$top_power W"; \
  for net in VDD VSS; do \
    env TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' PARTITION_LEFS='$(ralu_top.PARTITION_VIEWS)' \
      GRID_DEF=$(BUILD)/ralu_top/pdn.def SUPPLY_VOLTS=0.7 PARTITION_POWER="$$partition_power" \
      TOP_POWER=$$top_power TAP_CELL_NAME=$(TAP_CELL_NAME) NET=$$net \
      SOURCES=$(BUILD)/ralu_top/power_sources.txt VOLTAGE_FILE=$(BUILD)/ralu_top/reports/grid_drop$(1)_$$net.csv \
      openroad -no_splash -no_init -threads 2 -exit flow/grid_drop.tcl > $(BUILD)/ralu_top/grid_drop$(1)_$$net.log 2>&1 \
      || { tail -5 $(BUILD)/ralu_top/grid_drop$(1)_$$net.log; exit 1; }; \
    grep -q "Percentage drop" $(BUILD)/ralu_top/grid_drop$(1)_$$net.log || { echo "grid-drop$(1): no figure for $$net"; exit 1; }; \
    echo "grid-drop$(1) $$net: $$(grep 'Worstcase IR drop' $(BUILD)/ralu_top/grid_drop$(1)_$$net.log | sed 's/.*: //'), $$(grep 'Percentage drop' $(BUILD)/ralu_top/grid_drop$(1)_$$net.log | sed 's/.*: //')"; \
  done

.PHONY: grid-drop $(foreach grade,$(filter-out 1050,$(GRADES)),grid-drop-$(grade))
grid-drop: $(BUILD)/ralu_top/pdn.odb
	@$(call grid_drop_run,,1)
$(foreach grade,$(filter-out 1050,$(GRADES)),grid-drop-$(grade)): grid-drop-%: $(BUILD)/ralu_top/pdn.odb
	@$(call grid_drop_run,-$*,$(GRADE_PERIOD_PS.1050)/$(GRADE_PERIOD_PS.$*))

# Parasitics of each routed level against the sign-off command's extraction of the same layout, within 1% of total
# capacitance (specification, section Timing ECO). Run it after the sign-off command, whose folder holds its SPEF.
# extraction_check NAME SIGNOFF_FOLDER SPEF
extraction_check = echo "[$(1)] extraction against sign-off's"; \
  $(PYTHON) scripts/spef_compare.py $(2)/parasitics/SS.spef $(3) --max-cap-pct 1

.PHONY: check-extraction
check-extraction:
	@status=0; \
	$(foreach level,$(LEVELS),$(call extraction_check,$(level),$(BUILD)/signoff/$(level),$(BUILD)/$(level)/final.spef) \
	  || status=1;) \
	exit $$status
