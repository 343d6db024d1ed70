# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff

# The top's own timing views, with its partitions' views at each corner
ralu_top.TYPICAL_LIB_FILES = $(TYPICAL_LIB_FILES) $(call partition_libs,typical)
$(eval $(call view_rules,ralu_top))

# Copy one level's layout, abstract, timing views, netlist, parasitics and constraints
define handoff_rule
.PHONY: handoff-$(1)
handoff-$(1): $(BUILD)/$(1)/final.gds views-$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
	@echo "[$(1)] hand-off views in $(HANDOFF)/$(1)"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))
