# ARETE-RALU build

BUILD := build
LEVELS := ralu_lane ralu_slicer ralu_top
PARTITIONS := ralu_lane ralu_slicer

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON := python3
STAMP := $(PYTHON) flow/stamp.py

# Routed layout of a level that the checks read: its own build folder, unless LEVEL_FOLDER.LEVEL names another,
# such as a late change's folder
level_folder = $(or $(LEVEL_FOLDER.$(1)),$(BUILD)/$(1))

# Speed grades that judge the one layout, by their sign-off configurations' suffix and core period in ps: release
# 1.1's configurations (no suffix) at the requirements' 952 ps, and the 1.15 GHz grade's (_1150) at 869 ps
GRADES := 1050 1150
GRADE_PERIOD_PS.1050 := 952
GRADE_PERIOD_PS.1150 := 869
grade_suffix = $(if $(filter 1050,$(1)),,_$(1))

include flow/common.mk
include tools/tools.mk
include $(foreach level,$(LEVELS),flow/$(level).mk)

# Settings of a level: its own value where it has one, else the common one
setting = $(strip $(if $(filter undefined,$(origin $(1).$(2))),$($(2)),$($(1).$(2))))
environment = $(foreach name,$(2),$(name)='$(call setting,$(1),$(name))')
stamped = $(foreach name,$(2),$(if $(call setting,$(1),$(name)),$(name)='$(call setting,$(1),$(name))'))

# Constraints: the level's own file once it exists, else a scratch file under build/flow
sdc_file = $(firstword $(wildcard constraints/$(1)_func.sdc) $(BUILD)/flow/$(1)_func.sdc)

# Settings read by every stage
COMMON_VARS := DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF SITE LIB_FILES ADDITIONAL_LEFS \
               DONT_USE_CELLS SDC_FILE SDC_READ_DIR RESULTS_DIR REPORTS_DIR FLOW_DIR LAYOUT_HOOKS

# Settings by stage
SYNTH_VARS := SYNTH_CORE_PERIOD_PS VERILOG_FILES VERILOG_INCLUDE_DIRS SYNTH_BLACKBOXES SYNTH_EFFORT SYNTH_THREADS \
              SYNTH_DONT_USE_CELLS SYNTH_LIB_FILES SYNTH_LEFS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
FLOORPLAN_VARS := CORE_PERIOD_PS CLOCK_FLAVOR CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN FLOORPLAN_LEVEL_TCL MACRO_CHANNEL \
                  MACRO_GROUP_GAP MACRO_SIDE_MARGIN MACRO_HALO TAP_CELL_NAME TAPCELL_DISTANCE PIN_BAND \
                  IO_PLACER_H IO_PLACER_V SCAN_EXCLUDE MIDDLE_CHANNEL LANE_OUTLINE INGRESS_PIN_DENSITY \
                  EDGE_CHANNEL SLICER_CHANNEL WEST_MARGIN DIE_WIDTH KEEPOUT_SIZE KEEPOUT_HALO EAST_UTILIZATION \
                  CONTROL_HEIGHT PIN_MIN_DISTANCE
PDN_VARS := CORE_PERIOD_PS PDN_TCL PDN_UPPER_GRID PDN_PINS_LAYER PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH \
            PDN_M6_PITCH PDN_M6_OFFSET PDN_M7_WIDTH PDN_M7_SPACING PDN_M7_PITCH PDN_M7_OFFSET PDN_M8_WIDTH \
            PDN_M8_SPACING PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_WIDTH PDN_BUMP_PITCH PDN_BUMP_OFFSET PDN_PAD_SIZE \
            PDN_V6_CUT_PITCH PDN_V8_CUT_PITCH PDN_STACK_ROWS PARTITION_CELLS PARTITION_HALO
PLACE_VARS := SETUP_REBUILD_LOGIC SETUP_SLVT_CELLS CORE_PERIOD_PS TAP_CELL_NAME PLACE_DENSITY PORT_BUFFER_CELL PORT_BUFFER_COLUMNS KEEP_PORT_BUFFERS PLACE_SEED TNS_END_PERCENT SETUP_SLACK_MARGIN SCAN_PORT_OFFSET SCAN_CHAIN_PLAN \
              SCAN_CHAIN_LIMIT SCAN_CHAIN_OVERRUN SCAN_BAND_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
              MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT MAX_FANOUT TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
              PLACE_ROUTE_PROBE ROUTE_PROBE_FANOUT MACRO_HALO MACRO_CHANNEL SPARE_PITCH SPARE_CELLS SPARE_CONTROL SPARE_DENSE_CELLS \
              SPARE_CHANNEL_KINDS SPARE_CHANNEL_CLEARANCE
CTS_VARS := SETUP_REBUILD_LOGIC SETUP_SLVT_CELLS HOLD_DELAY_CELLS CORE_PERIOD_PS KEEP_PORT_BUFFERS CORNERS SLOW_LIB_FILES FAST_LIB_FILES CTS_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_ARGS CTS_CLONE_GATES CTS_USEFUL_SKEW CTS_SKEW_DELAY_CELL CTS_SKEW_TOLERANCE CTS_SKEW_MAX_CELLS CTS_SLVT_GATES \
            MACRO_CLOCK_EARLY MACRO_CLOCK_SETUP_RESERVE MACRO_CLOCK_HOLD_RESERVE MACRO_CLOCK_GUARD \
            MACRO_CLOCK_TOLERANCE MACRO_CLOCK_DELAY_CELL MACRO_CLOCK_BUFFER MACRO_CLOCK_GATE_DRIVE \
            MACRO_CLOCK_TAP_REACH HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT MIN_ROUTING_LAYER \
            MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER TOP_CLOCK_PLAN ARRIVAL_TARGET PARTITION_FIGURES \
            PARTITION_CELLS TRUNK_PITCH TRUNK_BUFFER TRUNK_TOLERANCE TRUNK_DELAY_CELL TRUNK_MAX_DELAY_CELLS \
            SCAN_PORT_OFFSET SCAN_CHAIN_PLAN SCAN_CHAIN_LIMIT SCAN_CHAIN_OVERRUN SCAN_BAND_HEIGHT
GRT_VARS := SETUP_REBUILD_LOGIC SETUP_SLVT_CELLS HOLD_DELAY_CELLS CORE_PERIOD_PS CORNERS SLOW_LIB_FILES FAST_LIB_FILES CTS_WIRE_LAYER HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
            TNS_END_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT \
            GRT_ALLOW_CONGESTION GRT_REPAIR_HOLD
ROUTE_VARS := SETUP_REBUILD_LOGIC CORE_PERIOD_PS CORNERS SLOW_LIB_FILES FAST_LIB_FILES CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN \
              MIN_CLK_ROUTING_LAYER DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_TIME_LIMIT ROUTED_REPAIR_ROUNDS FILL_CELLS \
              ROUTE_RETRIES ROUTE_RETRY_REACH ROUTE_RETRY_LIMIT ROUTED_HOLD_MARGIN
ECO_VARS := PNR_AREA_PER_PERIOD SETUP_REBUILD_LOGIC SETUP_SLVT_CELLS CORE_PERIOD_PS CORNERS SLOW_LIB_FILES FAST_LIB_FILES CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
            DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_TIME_LIMIT FILL_CELLS HOLD_DELAY_CELLS RC_EXTRACT SPARE_PREFIX \
            ECO_KIND ECO_START ECO_CHANGE ECO_ROUNDS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_TOP_LAYER ECO_SDC_FILES
FINAL_VARS := CORE_PERIOD_PS CORNERS SLOW_LIB_FILES FAST_LIB_FILES CTS_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
              MIN_CLK_ROUTING_LAYER FILL_CELLS TAP_CELL_NAME
VIEWS_VARS := CORE_PERIOD_PS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES CTS_WIRE_LAYER VIEW_SOURCE TOP_CLOCK_PLAN

SDC_READ_DIR := /opt/signoff
# Core period of the layout, in ps: one layout at every level, closed at the 1.15 GHz grade's 0.869 ns and signed off
# at both grades (specification, section Speed grade 1.15 GHz). Synthesis keeps the requirements' 0.952 ns, so that
# its netlist fits the 62% start in the release 1.1 outlines, and the rest is closed after the floorplan.
CORE_PERIOD_PS := 869
SYNTH_CORE_PERIOD_PS := 952
FLOW_DIR := flow
SYNTH_EFFORT := medium

.PHONY: all synth place cts grt route views FORCE
.DELETE_ON_ERROR:
all: place

# Define the stages of one level
define level_rules
$(1).DESIGN_NAME := $(1)
$(1).RESULTS_DIR := $(BUILD)/$(1)
$(1).REPORTS_DIR := $(BUILD)/$(1)/reports
$(1).SDC_FILE = $$(call sdc_file,$(1))
$(1).ECO_SDC_FILES = $$(call sdc_file,$(1)) constraints/$(1)_shift.sdc
$(1).ECO_KIND := timing
$(1).ECO_START :=
$(1).ECO_CHANGE :=

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-stage-$(1) final-$(1) gds-$(1) \
        views-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
cts-$(1): $(BUILD)/$(1)/cts.odb
grt-$(1): $(BUILD)/$(1)/grt.odb
route-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
eco-stage-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds

# Synthesis
$(BUILD)/$(1)/synth.sig: FORCE
	@$(STAMP) $$@ tools/synth.tcl $$(call setting,$(1),VERILOG_FILES) $$(call setting,$(1),SDC_FILE) \
	  -- $$(call stamped,$(1),$(COMMON_VARS) $(SYNTH_VARS))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	@echo "[$(1)] synthesis"
	@mkdir -p $(BUILD)/$(1)/reports
	@env $$(call environment,$(1),$(COMMON_VARS) $(SYNTH_VARS)) $$(call synth_run,$(1)) \
	  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@$(PYTHON) flow/synth_summary.py $(1) $(BUILD)/$(1) | tee $(BUILD)/$(1)/reports/synth_summary.txt

# Floorplan, scan swap and taps
$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.v $$($(1).FLOORPLAN_INPUTS) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/synth.v flow/common.tcl $(LAYOUT_HOOKS) flow/floorplan.tcl flow/scan_swap.tcl \
	  $$(call setting,$(1),FLOORPLAN_LEVEL_TCL) $$(call setting,$(1),SDC_FILE) $$($(1).FLOORPLAN_INPUTS) \
	  -- $$(call stamped,$(1),$(COMMON_VARS) $(FLOORPLAN_VARS))
$(BUILD)/$(1)/floorplan.json: $(BUILD)/$(1)/floorplan.odb ;
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sig
	@echo "[$(1)] floorplan"
	@env $$(call environment,$(1),$(COMMON_VARS) $(FLOORPLAN_VARS)) \
	  $$(call layout_run,$(1),floorplan,flow/floorplan.tcl) \
	  || { tail -20 $(BUILD)/$(1)/floorplan.log; exit 1; }

# Power grid
$(BUILD)/$(1)/pdn.sig: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/floorplan.odb flow/common.tcl $(LAYOUT_HOOKS) $$(call setting,$(1),PDN_TCL) \
	  -- $$(call stamped,$(1),$(COMMON_VARS) $(PDN_VARS))
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.sig
	@echo "[$(1)] power grid"
	@env $$(call environment,$(1),$(COMMON_VARS) $(PDN_VARS)) \
	  $$(call layout_run,$(1),pdn,$$(call setting,$(1),PDN_TCL)) \
	  || { tail -20 $(BUILD)/$(1)/pdn.log; exit 1; }

# Placement, scan stitching and repair
$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/pdn.odb $$($(1).PLACE_INPUTS) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/pdn.odb flow/common.tcl $(LAYOUT_HOOKS) flow/place.tcl flow/scan_stitch.tcl rtl/common/ralu_pkg.sv \
	  $$(call setting,$(1),SDC_FILE) $$($(1).PLACE_INPUTS) \
	  -- $$(call stamped,$(1),$(COMMON_VARS) $(PLACE_VARS))
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sig
	@echo "[$(1)] placement"
	@env $$(call environment,$(1),$(COMMON_VARS) $(PLACE_VARS)) \
	  $$(call layout_run,$(1),place,flow/place.tcl) \
	  || { tail -20 $(BUILD)/$(1)/place.log; exit 1; }
	@$(PYTHON) flow/place_summary.py $(1) $(BUILD)/$(1) | tee $(BUILD)/$(1)/reports/place_summary.txt

# Clock tree, global routing, detailed routing, the timing ECO and the final database, each on the one before
$(call stage_rules,$(1),cts,place,flow/cts.tcl,$(CTS_VARS),flow/macro_clocks.tcl flow/top_clocks.tcl flow/useful_skew.tcl $$($(1).CTS_INPUTS))
$(call stage_rules,$(1),grt,cts,flow/grt.tcl,$(GRT_VARS),$$($(1).CTS_INPUTS))
$(call stage_rules,$(1),route,grt,flow/route.tcl,$(ROUTE_VARS),$$($(1).CTS_INPUTS))
$(call stage_rules,$(1),eco,route,flow/eco.tcl,$(ECO_VARS),flow/extract_rc.tcl signoff/pending $$(call setting,$(1),ECO_SDC_FILES) $$($(1).CTS_INPUTS))
$(call stage_rules,$(1),final,eco,flow/final.tcl,$(FINAL_VARS),$$($(1).CTS_INPUTS))

# Layout of the routed level with every cell's own, merged by the open tool
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds_merge.py $$($(1).GDS_INPUTS)
	@echo "[$(1)] GDS"
	@$(call timed,$(1),gds) klayout -zz -r flow/gds_merge.py -rd def=$(BUILD)/$(1)/final.def -rd output=$$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(SC_LEF) $$(call setting,$(1),ADDITIONAL_LEFS)' \
	  -rd cells='$(CELL_GDS) $$($(1).GDS_INPUTS)' -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }
	@tail -3 $(BUILD)/$(1)/gds.log

# Pictures of the placement and of the routed level, drawn from the DEF by the open tool
$(call image_rules,$(1),place)
$(call image_rules,$(1),final)
endef

# One layout stage: LEVEL, STAGE, the stage it starts from, its script, its settings and its other inputs
define stage_rules
$(BUILD)/$(1)/$(2).sig: $(BUILD)/$(1)/$(3).odb $(6) FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/$(3).odb flow/common.tcl $(LAYOUT_HOOKS) $(4) $$(call setting,$(1),SDC_FILE) $(6) \
	  -- $$(call stamped,$(1),$(COMMON_VARS) $(5))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	@echo "[$(1)] $(2)"
	@env $$(call environment,$(1),$(COMMON_VARS) $(5)) \
	  $$(call layout_run,$(1),$(2),$(4)) \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@$$(PYTHON) flow/stage_summary.py $(1) $(2) $(BUILD)/$(1) | tee $(BUILD)/$(1)/reports/$(2)_summary.txt
endef

define image_rules
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/$(2).odb flow/image.tcl
	@echo "[$(1)] picture of $(2)"
	@env LEF_FILES='$$(TECH_LEF) $$(SC_LEF) $$(call setting,$(1),ADDITIONAL_LEFS)' \
	  DEF_FILE=$(BUILD)/$(1)/$(2).def \
	  IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/$(1)/image_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/image_$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Abstract and timing views of the partitions, for the top: from the routed partition (VIEW_SOURCE final), or
# from the placed one (VIEW_SOURCE place), which the views then name as their source. Each corner is written in a
# session of its own, because a session with several corners gives every view the slow clock-to-output.
VIEW_CORNERS := slow typical fast
define view_rules
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/views/$(1).lef
$(BUILD)/$(1)/views.sig: $(BUILD)/$(1)/$$(call setting,$(1),VIEW_SOURCE).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/$$(call setting,$(1),VIEW_SOURCE).odb flow/common.tcl $(LAYOUT_HOOKS) flow/views.tcl \
	  $$(call setting,$(1),SDC_FILE) -- $$(call stamped,$(1),$(COMMON_VARS) $(VIEWS_VARS))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rule,$(1),$(corner))))
endef

define view_corner_rule
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/views.sig
	@echo "[$(1)] $(2) views"
	@mkdir -p $(BUILD)/$(1)/views
	@env $$(call environment,$(1),$(COMMON_VARS) $(VIEWS_VARS)) VIEW_CORNER=$(2) \
	  $$(call layout_run,$(1),views_$(2),flow/views.tcl) \
	  || { tail -20 $(BUILD)/$(1)/views_$(2).log; exit 1; }
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
grt: $(foreach level,$(LEVELS),grt-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))

# Run a script of your own on a level, with that level's settings (make query-ralu_top SCRIPT=check.tcl)
query-%:
	@env $(call environment,$*,$(COMMON_VARS) $(sort $(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS))) $(call layout_run,$*,query,$(SCRIPT)) \
	  || { tail -20 $(BUILD)/$*/query.log; exit 1; }
	@cat $(BUILD)/$*/query.log

clean-%:
	rm -rf $(BUILD)/$*

FORCE:

include ci.mk
include pictures.mk
include handoff.mk
include checks.mk
include formal.mk
include eco.mk
include trials.mk
include power.mk
include bridge.mk
