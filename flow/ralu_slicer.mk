# SLICER partition settings

# Synthesis
ralu_slicer.VERILOG_FILES = rtl/common/ralu_pkg.sv $(filter-out rtl/common/ralu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                            $(sort $(wildcard rtl/slicer/*.sv))
ralu_slicer.LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_LIBS)
ralu_slicer.ADDITIONAL_LEFS = $(MACRO_LEFS)
ralu_slicer.SYNTH_LEFS = $(ralu_slicer.ADDITIONAL_LEFS)

# Floorplan
ralu_slicer.CORE_UTILIZATION = 62
ralu_slicer.INGRESS_PIN_DENSITY = 12.0
ralu_slicer.FLOORPLAN_LEVEL_TCL = flow/floorplan_ralu_slicer.tcl
ralu_slicer.FLOORPLAN_INPUTS = $(BUILD)/ralu_lane/floorplan.json
ralu_slicer.LANE_OUTLINE = $(BUILD)/ralu_lane/floorplan.json
ralu_slicer.MAX_ROUTING_LAYER = M6

# Power grid
ralu_slicer.PDN_TCL = flow/pdn.tcl

# Placement
ralu_slicer.PLACE_DENSITY = 0.60
ralu_slicer.SCAN_CHAIN_PLAN = clk SCAN_CHAINS_SLICER
