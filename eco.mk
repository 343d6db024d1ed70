# Late changes on a routed level

# A change file edits the routed and filled database of a level, which stays as it was and is not rebuilt, even
# where settings on the command line differ from its own. The result goes to a build folder of its own, with its
# database, netlist, parasitics, GDS and, for a partition, its views:
#   make eco-ralu_top ECO_CHANGE=eco/NAME.tcl ECO_KIND=metal
# ECO_KIND is metal (spare cells and pin swaps only) or timing (cells may be added, resized and placed).
ECO_NAME = $(if $(filter eco/,$(dir $(ECO_CHANGE))),$(basename $(notdir $(ECO_CHANGE))),$(notdir $(patsubst %/,%,$(dir $(ECO_CHANGE)))))
eco_folder = $(BUILD)/eco/$(1)/$(2)

# eco_steps NAME LEVEL CHANGE KIND TOP_LAYER: the ECO, its final database, GDS, parasitics and views
define eco_steps
	@mkdir -p $(call eco_folder,$(1),$(2))/reports
	@echo "[$(2)] $(4) ECO $(1)"
	@env $(call environment,$(2),$(COMMON_VARS) $(ECO_VARS)) ECO_KIND=$(4) ECO_CHANGE=$(3) ECO_TOP_LAYER=$(5) \
	  ECO_START=$(BUILD)/$(2)/final.odb RESULTS_DIR=$(call eco_folder,$(1),$(2)) \
	  REPORTS_DIR=$(call eco_folder,$(1),$(2))/reports \
	  $(call layout_run,eco/$(1)/$(2),eco,flow/eco.tcl) \
	  || { tail -20 $(call eco_folder,$(1),$(2))/eco.log; exit 1; }
	@echo "[$(2)] final database of ECO $(1)"
	@test ! -f $(BUILD)/$(2)/reports/clock_budget.tsv || cp $(BUILD)/$(2)/reports/clock_budget.tsv \
	  $(call eco_folder,$(1),$(2))/reports/
	@env $(call environment,$(2),$(COMMON_VARS) $(FINAL_VARS)) \
	  RESULTS_DIR=$(call eco_folder,$(1),$(2)) REPORTS_DIR=$(call eco_folder,$(1),$(2))/reports \
	  $(call layout_run,eco/$(1)/$(2),final,flow/final.tcl) \
	  || { tail -20 $(call eco_folder,$(1),$(2))/final.log; exit 1; }
	@echo "[$(2)] GDS of ECO $(1)"
	@klayout -zz -r flow/gds_merge.py -rd def=$(call eco_folder,$(1),$(2))/final.def \
	  -rd output=$(call eco_folder,$(1),$(2))/final.gds -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(TECH_LEF) $(SC_LEF) $(call setting,$(2),ADDITIONAL_LEFS)' \
	  -rd cells='$(CELL_GDS) $($(2).GDS_INPUTS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(call eco_folder,$(1),$(2))/gds.log 2>&1 || { tail -20 $(call eco_folder,$(1),$(2))/gds.log; exit 1; }
	@mkdir -p $(call eco_folder,$(1),$(2))/spef
	@$(foreach rc,$(RC_CORNERS),cp $(call eco_folder,$(1),$(2))/final.spef $(call eco_folder,$(1),$(2))/spef/$(2)_$(rc).spef;)
	@$(if $(filter $(2),$(PARTITIONS)),$(foreach corner,$(VIEW_CORNERS),\
	  env $(call environment,$(2),$(COMMON_VARS) $(VIEWS_VARS)) VIEW_CORNER=$(corner) VIEW_SOURCE=final \
	  RESULTS_DIR=$(call eco_folder,$(1),$(2)) REPORTS_DIR=$(call eco_folder,$(1),$(2))/reports \
	  $(call layout_run,eco/$(1)/$(2),views_$(corner),flow/views.tcl) \
	  || { tail -20 $(call eco_folder,$(1),$(2))/views_$(corner).log; exit 1; };),true)
	@echo "[$(2)] ECO $(1) written to $(call eco_folder,$(1),$(2))"
endef

# A trial change on any routed level, run again at each call
define eco_rules
.PHONY: eco-$(1)
eco-$(1):
	@test -f $(BUILD)/$(1)/final.odb || { echo "no routed $(1) in $(BUILD): run make route-$(1) first"; exit 1; }
	@test -f "$(ECO_CHANGE)" || { echo "ECO_CHANGE names no change file: '$(ECO_CHANGE)'"; exit 1; }
	@test "$(ECO_KIND)" = metal -o "$(ECO_KIND)" = timing || { echo "ECO_KIND must be metal or timing"; exit 1; }
	$$(call eco_steps,$$(ECO_NAME),$(1),$(ECO_CHANGE),$(ECO_KIND),$(ECO_TOP_LAYER))
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Sources of a late change: the locked RTL, bench, test inputs and model, copied with the change's patches applied
ECO_SOURCE_DIRS := rtl tb tests model
ECO_CHANGES := $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard eco/*/change.tcl eco/*/*.patch)))))
ECO_LAYOUT_CHANGES := $(notdir $(patsubst %/,%,$(dir $(wildcard eco/*/change.tcl))))
include $(wildcard eco/*/settings.mk)
eco_source = $(BUILD)/eco/$(1)/source
eco_patches = $(sort $(wildcard eco/$(1)/*.patch))

define eco_source_rules
.PHONY: eco-source-$(1)
eco-source-$(1): $(call eco_source,$(1))/applied
$(call eco_source,$(1)).sig: FORCE
	@mkdir -p $(BUILD)/eco/$(1)
	@$(STAMP) $$@ $$(call eco_patches,$(1)) $$(shell git ls-files $(ECO_SOURCE_DIRS))
$(call eco_source,$(1))/applied: $(call eco_source,$(1)).sig
	@echo "[$(1)] patched sources"
	@rm -rf $(call eco_source,$(1))
	@mkdir -p $(call eco_source,$(1))
	@tar -cf - $$(shell git ls-files $(ECO_SOURCE_DIRS)) | tar -xf - -C $(call eco_source,$(1))
	@$$(foreach patch,$$(call eco_patches,$(1)),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(call eco_source,$(1)) < $$(patch) || exit 1;)
	@touch $$@
endef

$(foreach change,$(ECO_CHANGES),$(eval $(call eco_source_rules,$(change))))

# Trials of a late change: its bench run (NAME.TRIAL_RUN in its settings) must fail on release 1.1's RTL and on
# each partial RTL patch under eco/NAME/trials, and pass on the change's own patched sources

# The SRAM and clock gate models are listed here, because the sign-off command adds its own.
ECO_TRIAL_FILES = $(ralu_top.VERILOG_FILES) $(sort $(wildcard rtl/macros/*.sv)) tb/models/ICGx1_ASAP7_75t_R.sv \
                  tb/ralu_tb.sv
ECO_TRIAL_CHANGES := $(patsubst eco/%/trials/,%,$(wildcard eco/*/trials/))

define eco_trial_rules
.PHONY: eco-trials-$(1)
eco-trials-$(1): $(call eco_source,$(1))/applied
	@$(PYTHON) scripts/eco_trials.py $(1) --run '$($(1).TRIAL_RUN)' --files $(ECO_TRIAL_FILES) \
	  --source $(call eco_source,$(1)) --out $(BUILD)/eco/$(1)/trials --simulate '$(rtl_bench_command)'
endef

$(foreach change,$(ECO_TRIAL_CHANGES),$(eval $(call eco_trial_rules,$(change))))

# A committed change, eco/NAME: its level, kind and top routing layer in eco/NAME/settings.mk, its netlist change in
# eco/NAME/change.tcl and its RTL, bench and test changes in eco/NAME/*.patch. make eco-NAME synthesizes the
# patched RTL with the base's script and settings, for the equivalence checks, and runs the change on the base's
# routed level. Both steps run again only when their inputs change. The top's clock budgets are among the change's
# inputs, because its final stage sets the change's extracted port arrivals beside them.
define eco_change_rules
$(1).FOLDER := $(BUILD)/eco/$(1)/$$($(1).LEVEL)
$(1).VERILOG_FILES = $$(patsubst %,$(call eco_source,$(1))/%,$$(call setting,$$($(1).LEVEL),VERILOG_FILES))

.PHONY: eco-$(1) eco-synth-$(1) equiv-eco-$(1)
eco-$(1): $$($(1).FOLDER)/final.gds $$($(1).FOLDER)/synth.v
eco-synth-$(1): $$($(1).FOLDER)/synth.v

# Synthesis of the patched RTL
$$($(1).FOLDER)/synth.sig: $(call eco_source,$(1))/applied FORCE
	@mkdir -p $$($(1).FOLDER)/reports
	@$(STAMP) $$@ tools/synth.tcl $$($(1).VERILOG_FILES) $$(call setting,$$($(1).LEVEL),SDC_FILE) \
	  -- $$(call stamped,$$($(1).LEVEL),$(COMMON_VARS) $(SYNTH_VARS))
$$($(1).FOLDER)/synth.v: $$($(1).FOLDER)/synth.sig
	@echo "[$(1)] synthesis of the patched RTL"
	@env $$(call environment,$$($(1).LEVEL),$(COMMON_VARS) $(SYNTH_VARS)) VERILOG_FILES='$$($(1).VERILOG_FILES)' \
	  RESULTS_DIR=$$($(1).FOLDER) REPORTS_DIR=$$($(1).FOLDER)/reports $$(call synth_run,eco/$(1)/$$($(1).LEVEL)) \
	  || { tail -20 $$($(1).FOLDER)/synth.log; exit 1; }
	@$(PYTHON) flow/synth_summary.py $$($(1).LEVEL) $$($(1).FOLDER) | tee $$($(1).FOLDER)/reports/synth_summary.txt

# The change on the base's routed database
$$($(1).FOLDER)/eco.sig: $(BUILD)/$$($(1).LEVEL)/final.odb FORCE
	@mkdir -p $$($(1).FOLDER)
	@$(STAMP) $$@ $(BUILD)/$$($(1).LEVEL)/final.odb eco/$(1)/change.tcl eco/$(1)/settings.mk flow/common.tcl \
	  $(LAYOUT_HOOKS) flow/eco.tcl flow/eco_wiring.py flow/extract_rc.tcl flow/final.tcl flow/gds_merge.py \
	  $$(call setting,$$($(1).LEVEL),SDC_FILE) \
	  $$(if $$(call setting,$$($(1).LEVEL),TOP_CLOCK_PLAN),$(BUILD)/$$($(1).LEVEL)/reports/clock_budget.tsv) \
	  -- $$(call stamped,$$($(1).LEVEL),$(COMMON_VARS) $(ECO_VARS) $(FINAL_VARS))
$(1).OUTPUTS = $$(addprefix $$($(1).FOLDER)/,final.odb final.def final.v final.spef final.gds \
                $$(foreach rc,$(RC_CORNERS),spef/$$($(1).LEVEL)_$$(rc).spef))
$$($(1).OUTPUTS) &: $$($(1).FOLDER)/eco.sig
	$$(call eco_steps,$(1),$$($(1).LEVEL),eco/$(1)/change.tcl,$$($(1).KIND),$$($(1).TOP_LAYER))
endef

$(foreach change,$(ECO_LAYOUT_CHANGES),$(eval $(call eco_change_rules,$(change))))

$(foreach change,$(ECO_LAYOUT_CHANGES),$(eval $(call equiv_eco_rule,$(change))))

# The same proofs on a late change's patched sources: a copy of the project whose rtl, tb, tests and model are the
# patched ones, with a build folder of its own
.PHONY: $(foreach change,$(ECO_CHANGES),proofs-eco-$(change))
$(foreach change,$(ECO_CHANGES),proofs-eco-$(change)): proofs-eco-%: eco-source-%
	@echo "[$*] proofs on the patched sources"
	@rm -rf $(BUILD)/eco/$*/proofs
	@mkdir -p $(BUILD)/eco/$*/proofs
	@for entry in $$(git ls-files | cut -d/ -f1 | sort -u); do \
	  case $$entry in rtl|tb|tests|model) source=$(abspath $(call eco_source,$*))/$$entry ;; *) source=$(CURDIR)/$$entry ;; esac; \
	  ln -s $$source $(BUILD)/eco/$*/proofs/$$entry; done
	@$(MAKE) --no-print-directory -C $(BUILD)/eco/$*/proofs proofs

# The project's own checks of a committed change: flat timing and the latency table, scan shift, the four-state
# reset on the patched sources and the extraction against the sign-off command's. The changed level is read from
# the change's folder and every other level from its own, and the results go to build/eco/NAME/timing and
# build/eco/NAME/verify. The extraction reads the SPEF of the sign-off run of the change's configuration, in
# build/signoff/LEVEL_NAME unless SIGNOFF_FOLDER names another folder.
ECO_CHECKS := flat-timing latency-table scan-shift xprop extraction

define eco_check_rules
$(1).CHECK_SETTINGS = LEVEL_FOLDER.$$($(1).LEVEL)=$$($(1).FOLDER) TIMING_DIR=$(BUILD)/eco/$(1)/timing \
  VERIFY_DIR=$(BUILD)/eco/$(1)/verify SOURCE_DIR=$(call eco_source,$(1))
$(1).SIGNOFF_FOLDER = $$(or $$(SIGNOFF_FOLDER),$(BUILD)/signoff/$$($(1).LEVEL)_$(1))

.PHONY: eco-checks-$(1) $(foreach check,$(ECO_CHECKS),eco-$(check)-$(1))
eco-flat-timing-$(1) eco-latency-table-$(1): eco-%-$(1): $$($(1).FOLDER)/final.gds
	@$$(MAKE) --no-print-directory $$($(1).CHECK_SETTINGS) $$*

# Shift through the top, whose chains run through every partition instance
eco-scan-shift-$(1): $$($(1).FOLDER)/final.gds $(call eco_source,$(1))/applied
	@$$(MAKE) --no-print-directory $$($(1).CHECK_SETTINGS) $$(addprefix scan-shift-,$$(sort $$($(1).LEVEL) ralu_top))

eco-xprop-$(1): $$($(1).FOLDER)/final.gds $(call eco_source,$(1))/applied
	@$$(MAKE) --no-print-directory $$($(1).CHECK_SETTINGS) xprop

eco-extraction-$(1): $$($(1).FOLDER)/final.gds
	@test -f $$($(1).SIGNOFF_FOLDER)/parasitics/SS.spef \
	  || { echo "[$(1)] no sign-off SPEF in $$($(1).SIGNOFF_FOLDER): run the sign-off command first"; exit 1; }
	@$$(call extraction_check,$(1),$$($(1).SIGNOFF_FOLDER),$$($(1).FOLDER)/final.spef)

# Every check, then a failure if any failed
eco-checks-$(1): $$($(1).FOLDER)/final.gds $(call eco_source,$(1))/applied
	@failed=; \
	for check in $(ECO_CHECKS); do \
	  $$(MAKE) --no-print-directory eco-$$$$check-$(1) || failed="$$$$failed $$$$check"; \
	done; \
	echo "[$(1)] checks failed:$$$${failed:- none}"; \
	test -z "$$$$failed"
endef

$(foreach change,$(ECO_LAYOUT_CHANGES),$(eval $(call eco_check_rules,$(change))))
