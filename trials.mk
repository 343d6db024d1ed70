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

# The top bench's workload, formats and jobs64 runs and the LANE unit bench must pass on the RTL and fail on each
# patch under tests/cases/p1_trials, which drops accumulator writes of updates that are not last. The patches under
# lane_only drop writes that no run of the top bench reads again, so only the unit bench, which checks every write
# enable, must fail on them.
P1_TRIALS := tests/cases/p1_trials
P1_TRIAL_RUNS := workload formats jobs64
P1_TRIAL_FILES = $(APB_TRIAL_FILES)
LANE_BENCH_FILES = $(ralu_lane.VERILOG_FILES) rtl/macros/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
                   tb/unit/ralu_lane_skip_tb.sv

.PHONY: p1-trials p1-trial-patches lane-rule $(addprefix p1-trials-,$(P1_TRIAL_RUNS) lane lane-only)
p1-trials: $(addprefix p1-trials-,$(P1_TRIAL_RUNS) lane lane-only)

$(addprefix p1-trials-,$(P1_TRIAL_RUNS)): p1-trials-%:
	@$(PYTHON) scripts/bench_trials.py p1 --trials $(P1_TRIALS) --run +test=$* --files $(P1_TRIAL_FILES) \
	  --out $(BUILD)/trials/p1/$* --simulate '$(rtl_bench_command)'

p1-trials-lane:
	@$(PYTHON) scripts/bench_trials.py p1-lane --trials $(P1_TRIALS) --run +rule=kept --files $(LANE_BENCH_FILES) \
	  --out $(BUILD)/trials/p1/lane --simulate '$(lane_bench_command)'

p1-trials-lane-only:
	@$(PYTHON) scripts/bench_trials.py p1-lane-only --trials $(P1_TRIALS)/lane_only --run +rule=kept \
	  --files $(LANE_BENCH_FILES) --out $(BUILD)/trials/p1/lane_only --simulate '$(lane_bench_command)'

# Write the trial patches again from the RTL's LANE
p1-trial-patches:
	$(PYTHON) tb/unit/p1_trial_patches.py --out $(P1_TRIALS)

# The LANE unit bench passes with the last-update rule kept, and fails on the LANE's assertion alone with it broken
lane-rule:
	@$(PYTHON) tb/unit/lane_rule_runs.py --files $(LANE_BENCH_FILES) --out $(BUILD)/trials/lane_rule \
	  --simulate '$(lane_bench_command)' --assertion '$(assertion_failure)'

# The drop_reuse, window_move and last_order runs must pass on the RTL at both speed grades, and each must fail on
# the patch under tests/cases/order_trials that takes its part of the SLICER back to release 1.3: drop_reuse on
# staged_pointer, in which the time-slicer sees the staging write pointer, window_move on hold, in which a row
# waits only for older packets of its own job, and last_order on start_order, in which a last packet may start
# ahead of an older one. window_move and last_order run in the bench's backpressure mode, because their sequences
# are placed in that mode's eg_ready patterns.
ORDER_TRIALS := tests/cases/order_trials
ORDER_TRIAL_FILES = $(APB_TRIAL_FILES)
ORDER_GRADES := 0.952 0.869
order_run.drop_reuse := +test=drop_reuse
order_run.window_move := +test=backpressure +case=window_move
order_run.last_order := +test=backpressure +case=last_order
order_patch.drop_reuse := staged_pointer
order_patch.window_move := hold
order_patch.last_order := start_order
ORDER_RUNS := drop_reuse window_move last_order
ORDER_TARGETS := $(foreach run,$(ORDER_RUNS),$(foreach grade,$(ORDER_GRADES),order-trials-$(run)-$(grade)))

.PHONY: order-trials order-trial-patches $(ORDER_TARGETS)
order-trials: $(ORDER_TARGETS)

$(ORDER_TARGETS): order-trials-%:
	@$(PYTHON) scripts/bench_trials.py order-$* --trials $(ORDER_TRIALS) \
	  --patches $(order_patch.$(firstword $(subst -, ,$*))) \
	  --run '$(order_run.$(firstword $(subst -, ,$*))) +period_ns=$(lastword $(subst -, ,$*))' \
	  --files $(ORDER_TRIAL_FILES) --out $(BUILD)/trials/order/$* --simulate '$(rtl_bench_command)'

# Write the trial patches again from the RTL's SLICER
order-trial-patches:
	$(PYTHON) scripts/order_trial_patches.py --out $(ORDER_TRIALS)
