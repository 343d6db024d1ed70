# Layout checks of the routed levels

SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Hold buffers, SLVT share, keep-out, channels and chain lengths of one routed level. The check reads the level's
# final DEF as it stands and builds nothing, so run the flow to final-LEVEL first.
layout_check = $(PYTHON) scripts/check_layout.py $(1) --def $(BUILD)/$(1)/final.def \
  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(SLVT_LEF) $(MACRO_LEFS) $(call setting,$(1),ADDITIONAL_LEFS),--lef $(lef)) \
  --chains $(BUILD)/$(1)/scan_chains.txt --figures $(BUILD)/$(1)/reports/final_figures.txt \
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
