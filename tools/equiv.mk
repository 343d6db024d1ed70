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
