# Gate-level simulations: scan shift through every chain, and the four-state reset check of the top

SIM_THREADS := 4
VERIFY_DIR := $(BUILD)/verify
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

# The simulator runs in four states from unknown, with the cells' timing paths and checks left out. The scripts
# fill in {files} and {top}.
simulate_command = poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top {top}

# Each level's routed netlist from its folder (level_folder), and the package, models and benches from SOURCE_DIR
# where it names a patched copy of the sources
SOURCE_DIR :=
routed_netlists = $(foreach level,$(LEVELS),--netlist $(level)=$(call level_folder,$(level))/final.v)
source_option = $(if $(SOURCE_DIR),--source $(SOURCE_DIR))

# The levels run one at a time, each on SIM_THREADS threads
.PHONY: scan-shift xprop $(foreach level,$(LEVELS),scan-shift-$(level))
.NOTPARALLEL: scan-shift
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	@mkdir -p $(VERIFY_DIR)/scan
	@$(PYTHON) scripts/scan_shift.py $* --build $(BUILD) --out $(VERIFY_DIR)/scan/$* --kit $(CELL_MODELS) \
	  $(routed_netlists) $(source_option) --simulate '$(simulate_command)' 2>&1 | tee $(VERIFY_DIR)/scan/$*.log

xprop:
	@mkdir -p $(VERIFY_DIR)/xprop
	@$(PYTHON) scripts/xprop_reset.py --build $(BUILD) --out $(VERIFY_DIR)/xprop --kit $(CELL_MODELS) \
	  $(routed_netlists) $(source_option) --simulate '$(simulate_command)' \
	  --rtl $(if $(SOURCE_DIR),$(addprefix $(SOURCE_DIR)/,$(ralu_top.VERILOG_FILES)),$(ralu_top.VERILOG_FILES)) \
	  2>&1 | tee $(VERIFY_DIR)/xprop/xprop.log

# The top's RTL bench in four states, for runs outside sign-off. The scripts fill in {files} and {plusargs}, and
# run it from the folder that holds the case files.
rtl_bench_command = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top ralu_tb {plusargs}

# The LANE unit bench for runs outside sign-off, and the start of the line with which the simulator reports a failed
# immediate assertion, with its message where it has one. The scripts fill in {files} and {plusargs}, and {file}
# and {line}.
lane_bench_command = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} --top ralu_lane_skip_tb \
                     {plusargs}
assertion_failure = ERROR: {file}:{line}:

# The APB bridge bench for runs outside sign-off. The rules fill in {files} and {plusargs}.
bridge_bench_command = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f {files} \
                       --top ralu_apb_bridge_tb {plusargs}
