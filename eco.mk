# Late changes on a routed level

# A change file under eco/ edits the routed and filled database of a level, which stays as it was and is not
# rebuilt, even where settings on the command line differ from its own. The result goes to a build folder of its
# own, with its database, netlist, parasitics, GDS and, for a partition, its views:
#   make eco-ralu_top ECO_CHANGE=eco/NAME.tcl ECO_KIND=metal
# ECO_KIND is metal (spare cells and pin swaps only) or timing (cells may be added, resized and placed).
ECO_NAME = $(if $(filter eco/,$(dir $(ECO_CHANGE))),$(basename $(notdir $(ECO_CHANGE))),$(notdir $(patsubst %/,%,$(dir $(ECO_CHANGE)))))
eco_folder = $(BUILD)/eco/$(ECO_NAME)/$(1)

define eco_rules
.PHONY: eco-$(1)
eco-$(1):
	@test -f $(BUILD)/$(1)/final.odb || { echo "no routed $(1) in $(BUILD): run make route-$(1) first"; exit 1; }
	@test -f "$(ECO_CHANGE)" || { echo "ECO_CHANGE names no change file: '$(ECO_CHANGE)'"; exit 1; }
	@test "$(ECO_KIND)" = metal -o "$(ECO_KIND)" = timing || { echo "ECO_KIND must be metal or timing"; exit 1; }
	@mkdir -p $$(call eco_folder,$(1))/reports
	@echo "[$(1)] $(ECO_KIND) ECO $$(ECO_NAME)"
	@env $$(call environment,$(1),$(COMMON_VARS) $(ECO_VARS)) ECO_KIND=$(ECO_KIND) ECO_CHANGE=$(ECO_CHANGE) \
	  ECO_START=$(BUILD)/$(1)/final.odb RESULTS_DIR=$$(call eco_folder,$(1)) REPORTS_DIR=$$(call eco_folder,$(1))/reports \
	  $$(call layout_run,eco/$$(ECO_NAME)/$(1),eco,flow/eco.tcl) \
	  || { tail -20 $$(call eco_folder,$(1))/eco.log; exit 1; }
	@echo "[$(1)] final database of ECO $$(ECO_NAME)"
	@env $$(call environment,$(1),$(COMMON_VARS) $(FINAL_VARS)) \
	  RESULTS_DIR=$$(call eco_folder,$(1)) REPORTS_DIR=$$(call eco_folder,$(1))/reports \
	  $$(call layout_run,eco/$$(ECO_NAME)/$(1),final,flow/final.tcl) \
	  || { tail -20 $$(call eco_folder,$(1))/final.log; exit 1; }
	@echo "[$(1)] GDS of ECO $$(ECO_NAME)"
	@klayout -zz -r flow/gds_merge.py -rd def=$$(call eco_folder,$(1))/final.def -rd output=$$(call eco_folder,$(1))/final.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(SC_LEF) $$(call setting,$(1),ADDITIONAL_LEFS)' \
	  -rd cells='$(CELL_GDS) $$($(1).GDS_INPUTS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $$(call eco_folder,$(1))/gds.log 2>&1 || { tail -20 $$(call eco_folder,$(1))/gds.log; exit 1; }
	@mkdir -p $$(call eco_folder,$(1))/spef
	@$(foreach rc,$(RC_CORNERS),cp $$(call eco_folder,$(1))/final.spef $$(call eco_folder,$(1))/spef/$(1)_$(rc).spef;)
	@$(if $(filter $(1),$(PARTITIONS)),$(foreach corner,$(VIEW_CORNERS),\
	  env $$(call environment,$(1),$(COMMON_VARS) $(VIEWS_VARS)) VIEW_CORNER=$(corner) VIEW_SOURCE=final \
	  RESULTS_DIR=$$(call eco_folder,$(1)) REPORTS_DIR=$$(call eco_folder,$(1))/reports \
	  $$(call layout_run,eco/$$(ECO_NAME)/$(1),views_$(corner),flow/views.tcl) \
	  || { tail -20 $$(call eco_folder,$(1))/views_$(corner).log; exit 1; };),true)
	@echo "[$(1)] ECO $$(ECO_NAME) written to $$(call eco_folder,$(1))"
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Sources of a late change: the locked RTL, bench, test inputs and model, copied with the change's patches applied
ECO_SOURCE_DIRS := rtl tb tests model
ECO_CHANGES := $(notdir $(patsubst %/,%,$(dir $(wildcard eco/*/change.tcl))))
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
