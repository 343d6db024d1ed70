# Equivalence of each level's last netlist with its RTL: the final netlist once the level is routed, else the placed one

EQUIV_BUDGET := 3600
EQUIV_THREADS := 8
equiv_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/place.v)
equiv_clocks = $(if $(filter ralu_top,$(1)),clk apb_clk,clk)
equiv_resets = $(if $(filter ralu_top,$(1)),rst_n=0 apb_rst_n=0,rst_n=0)
equiv_libs = $(SLOW_LIB_FILES) $($(1).MACRO_LIB_FILES)

.PHONY: equiv $(foreach level,$(LEVELS),equiv-$(level))
equiv: $(foreach level,$(LEVELS),equiv-$(level))
$(foreach level,$(LEVELS),equiv-$(level)): equiv-%:
	@echo "[$*] equivalence of $(call equiv_netlist,$*)"
	@$(PYTHON) tools/equiv.py $* --netlist $(call equiv_netlist,$*) --folder $(BUILD)/$* \
	  --stages $(BUILD)/$*/synth_stages --lib $(call equiv_libs,$*) --clock $(call equiv_clocks,$*) \
	  --reset $(call equiv_resets,$*) \
	  $(if $($*.SYNTH_BLACKBOXES),--blackbox $($*.SYNTH_BLACKBOXES)) --budget $(EQUIV_BUDGET) \
	  --threads $(EQUIV_THREADS) -- $($*.VERILOG_FILES)

# Equivalence of a late change's netlist with its patched RTL, on the patched synthesis's stages as hints
define equiv_eco_rule
.PHONY: equiv-eco-$(1)
equiv-eco-$(1): $$($(1).FOLDER)/final.gds $$($(1).FOLDER)/synth.v
	@echo "[$(1)] equivalence of $$($(1).FOLDER)/final.v with the patched RTL"
	@$(PYTHON) tools/equiv.py $$($(1).LEVEL) --netlist $$($(1).FOLDER)/final.v --folder $$($(1).FOLDER) \
	  --stages $$($(1).FOLDER)/synth_stages --lib $$(call equiv_libs,$$($(1).LEVEL)) \
	  --clock $$(call equiv_clocks,$$($(1).LEVEL)) --reset $$(call equiv_resets,$$($(1).LEVEL)) \
	  $$(if $$($$($(1).LEVEL).SYNTH_BLACKBOXES),--blackbox $$($$($(1).LEVEL).SYNTH_BLACKBOXES)) \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) -- $$($(1).VERILOG_FILES)
endef
