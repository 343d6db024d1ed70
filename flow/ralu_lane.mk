# LANE partition settings

# Synthesis
ralu_lane.VERILOG_FILES = rtl/common/ralu_pkg.sv $(filter-out rtl/common/ralu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                          $(sort $(wildcard rtl/lane/*.sv))
ralu_lane.MACRO_LIB_FILES = $(LIB_DIR)/fakeregfile_128x64.lib
ralu_lane.LIB_FILES = $(SLOW_LIB_FILES) $(ralu_lane.MACRO_LIB_FILES)
ralu_lane.SYNTH_LIB_FILES = $(SYNTH_SLOW_LIB_FILES) $(ralu_lane.MACRO_LIB_FILES)
ralu_lane.SLOW_LIB_FILES = $(SLOW_LIB_FILES) $(ralu_lane.MACRO_LIB_FILES)
ralu_lane.FAST_LIB_FILES = $(FAST_LIB_FILES) $(ralu_lane.MACRO_LIB_FILES)
ralu_lane.TYPICAL_LIB_FILES = $(TYPICAL_LIB_FILES) $(ralu_lane.MACRO_LIB_FILES)
ralu_lane.ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ralu_lane.SYNTH_LEFS = $(ralu_lane.ADDITIONAL_LEFS)

# Floorplan
ralu_lane.CORE_UTILIZATION = 62
ralu_lane.CORE_ASPECT_RATIO = 1.0
ralu_lane.FLOORPLAN_LEVEL_TCL = flow/floorplan_ralu_lane.tcl
ralu_lane.MACRO_CHANNEL = 10.0
ralu_lane.MACRO_GROUP_GAP = 2.16
# Side pins on M4 alone, so that the mirrored copies keep them on the top's tracks
ralu_lane.IO_PLACER_H = M4
ralu_lane.MAX_ROUTING_LAYER = M6

# Power grid
ralu_lane.PDN_TCL = flow/pdn.tcl
ralu_lane.PDN_M5_PITCH = 4.32
ralu_lane.PDN_M6_PITCH = 4.32

# Placement
# Keep the port buffers through repair: without, the SRAM pin wires came out differently in run 8 and left six
# router markers at a register file's pins, which run 7 with kept buffers did not have
ralu_lane.KEEP_PORT_BUFFERS = 1
ralu_lane.PLACE_DENSITY = 0.60
ralu_lane.SCAN_CHAIN_PLAN = clk SCAN_CHAINS_LANE
# Spare groups at the row control, the forwarding selects and the write enables, found by their registers
ralu_lane.SPARE_CONTROL = rows {stage?_row*} forwarding {stage2_forward[$$]* stage3_select_forward*} \
                          writes {staging_write_valid* staging_write_slot* stage2_read_* stage7_valid* stage7_last*}
ralu_lane.PLACE_INPUTS = $(SPARE_SCRIPT)

# Clock tree
# Copies of a clock gate each drive fewer flops, so that they sit lower in the tree, and their enables that come
# straight from a port keep the budget's time.
ralu_lane.CTS_CLONE_GATES = 1
# The staging registers that capture the decoded input are clocked within a skew of 15 ps, for the same reason as the
# SLICER's ingress entries
ralu_lane.CTS_MAX_SKEW = 15

# Setup repair keeps to LVT and RVT buffers: SLVT buffers on the port paths shortened their hold side at FF, and
# the SLICER's timing ECO then ended 1.2 ps short of its hold margin (run 15)
ralu_lane.SETUP_SLVT_CELLS =
