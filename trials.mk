# Trials of the bench on wrong forms of the RTL

# The APB run must pass on the RTL and fail on each patch under tests/cases/apb_trials, which takes the bridge back
# to release 1.1's load or to one of six partial fixes. The SRAM and clock gate models are listed here, because
# the sign-off command adds its own.
APB_TRIALS := tests/cases/apb_trials
APB_TRIAL_FILES = $(ralu_top.VERILOG_FILES) $(sort $(wildcard rtl/macros/*.sv)) tb/models/ICGx1_ASAP7_75t_R.sv \
                  tb/ralu_tb.sv

.PHONY: apb-trials apb-trial-patches
apb-trials:
	@$(PYTHON) scripts/bench_trials.py apb --trials $(APB_TRIALS) --run +test=apb --files $(APB_TRIAL_FILES) \
	  --out $(BUILD)/trials/apb --simulate '$(rtl_bench_command)'

# Write the trial patches again from the RTL's bridge
apb-trial-patches:
	$(PYTHON) scripts/apb_trial_patches.py --out $(APB_TRIALS)
