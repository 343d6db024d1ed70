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

# Check of the metal-only kind on a routed level: tests/cases/eco_spare_link joins two spare cells of one group by a
# new net, routed on M4 and below, and the stage fails on any cell change or any other net's wiring changed
ECO_SPARE_LINK := tests/cases/eco_spare_link/change.tcl

.PHONY: $(foreach level,$(LEVELS),eco-spare-link-$(level))
$(foreach level,$(LEVELS),eco-spare-link-$(level)): eco-spare-link-%:
	@$(MAKE) --no-print-directory eco-$* ECO_CHANGE=$(ECO_SPARE_LINK) ECO_KIND=metal ECO_TOP_LAYER=M4
