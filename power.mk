# Workload power by group of cells

# Sign-off runs whose power tables are grouped: one folder per configuration, both grades
POWER_RUNS := $(BUILD)/signoff
POWER_CONFIGS := $(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(level)$(call grade_suffix,$(grade))))

# power_breakdown RUN_FOLDER TABLE
power_breakdown = $(PYTHON) scripts/power_breakdown.py $(1) --out $(2) --liberty $(LIB_DIR) \
  $(foreach lef,$(SC_LEF),--lef $(lef))

# Every configuration to its own verdict, then the worst exit status. The top reads its partitions' runs from
# the same root.
.PHONY: power-breakdown
power-breakdown:
	@status=0; \
	$(foreach config,$(POWER_CONFIGS),$(call power_breakdown,$(POWER_RUNS)/$(config),$(BUILD)/power/$(config).rst) \
	  || status=1;) \
	exit $$status

# Bad inputs, each with the line that the script must fail with
POWER_BAD_FOLDER := tests/cases/power_breakdown
POWER_BAD_CASES := unknown_cell dangling_gate
POWER_BAD_LINE.unknown_cell := cannot group u_parse.mystery (cell MYSTERYx1_ASAP7_75t_R): the cell has no Liberty
POWER_BAD_LINE.dangling_gate := cannot group _104_: its fan-out reaches no flop, SRAM, partition or output port

.PHONY: power-breakdown-bad
power-breakdown-bad:
	@status=0; \
	$(foreach case,$(POWER_BAD_CASES), \
	  echo "power-breakdown-bad: $(case)"; \
	  if output=$$($(call power_breakdown,$(POWER_BAD_FOLDER)/$(case),$(BUILD)/power/bad/$(case).rst) 2>&1); then \
	    echo "  FAIL  the script passed"; status=1; \
	  elif grep -qF '$(POWER_BAD_LINE.$(case))' <<< "$$output"; then \
	    echo "  PASS  failed with: $(POWER_BAD_LINE.$(case))"; \
	  else \
	    echo "  FAIL  no line '$(POWER_BAD_LINE.$(case))' in the output:"; echo "$$output" | tail -5; status=1; \
	  fi;) \
	exit $$status
