# Top level settings

# Synthesis
ralu_top.VERILOG_FILES = rtl/common/ralu_pkg.sv $(filter-out rtl/common/ralu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                         $(sort $(wildcard rtl/lane/*.sv rtl/slicer/*.sv rtl/top/*.sv))
ralu_top.SYNTH_BLACKBOXES = ralu_lane ralu_slicer
ralu_top.SYNTH_LIB_FILES = $(SYNTH_SLOW_LIB_FILES)
partition_libs = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_$(1).lib)
ralu_top.LIB_FILES = $(SLOW_LIB_FILES) $(call partition_libs,slow)
ralu_top.SLOW_LIB_FILES = $(SLOW_LIB_FILES) $(call partition_libs,slow)
ralu_top.FAST_LIB_FILES = $(FAST_LIB_FILES) $(call partition_libs,fast)

# Partition views
ralu_top.PARTITION_VIEWS = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
ralu_top.ADDITIONAL_LEFS = $(ralu_top.PARTITION_VIEWS)

# Floorplan
ralu_top.FLOORPLAN_LEVEL_TCL = flow/floorplan_ralu_top.tcl
ralu_top.FLOORPLAN_INPUTS = $(ralu_top.PARTITION_VIEWS)
ralu_top.EDGE_CHANNEL = 18.0
ralu_top.SLICER_CHANNEL = 8.0
# Port region for the ingress bus: port buffers and hold padding beside their own M5 pair, the buffers at four
# points across it
ralu_top.WEST_MARGIN = 12.0
# The block's outline is release 1.2's, which chip integration places. The SLICER of release 1.3 is 0.648 um
# narrower, since its cells fill 62% of a smaller core, and the west margin takes the difference, so that every
# LANE and the centre and east columns stay where they were (run 18, trial d). The ports follow the partitions'
# pins, which the SLICER's new netlist moved.
ralu_top.DIE_WIDTH = 383.616
ralu_top.KEEPOUT_SIZE = 45.0
ralu_top.KEEPOUT_HALO = 5.0
ralu_top.EAST_UTILIZATION = 62
# The scan and APB pins crowd beside the clock root, where M7 pins two tracks apart left a short on M6 at the die
# edge in run 9
ralu_top.PIN_MIN_DISTANCE = 4
ralu_top.MAX_ROUTING_LAYER = M7

# Placement
# Keep the port buffers through repair, which at the top replaced or removed most of them
ralu_top.KEEP_PORT_BUFFERS = 1
ralu_top.PORT_BUFFER_COLUMNS = 4
ralu_top.PLACE_INPUTS = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)_slow.lib) $(SPARE_SCRIPT)
ralu_top.PLACE_DENSITY = 0.72
ralu_top.SCAN_CHAIN_PLAN = clk SCAN_CHAINS_TOP_CORE apb_clk SCAN_CHAINS_TOP_APB
# Spare groups at the APB bridge, the registers, the result read-out and the egress packer, found by their registers.
# The first change expected is in the bridge, so its cells get groups at half the pitch.
ralu_top.SPARE_CONTROL = bridge {u_apb_bridge.*} registers {u_registers.*} \
                         readout {u_buffer.write_select* u_buffer.read_select* u_buffer.row_full* u_buffer.crd_valid* \
                                  u_capture.issue_* u_capture.stage_valid*} \
                         egress {u_egress.*valid* u_egress.*position* u_egress.*beat* u_egress.eg_last*}
ralu_top.SPARE_DENSE_CELLS = u_apb_bridge.*

# Power grid
ralu_top.PDN_TCL = flow/pdn.tcl
ralu_top.PDN_UPPER_GRID = 1
ralu_top.PDN_PINS_LAYER = M9
ralu_top.PDN_M5_PITCH = 8.64
# One M5 pair runs down the middle of the west margin, which holds the ingress port buffers and their hold padding
ralu_top.PDN_M5_OFFSET = 4.2
ralu_top.PDN_BUMP_PITCH = 40.0
# Straps from the 2.0% drop budget (specification, Power grid and IR drop): M7 at the kit's widest legal width
# (0.544 um), on two thirds of the M5 pitch, so that no M7 strap lies over an M5 strap and blocks its via stack
# to M8. M8 is as dense as the spacing rule for wide wires allows, since it carries the LANEs' current sideways to
# the bump columns.
ralu_top.PDN_M7_WIDTH = 0.544
ralu_top.PDN_M7_PITCH = 5.76
ralu_top.PDN_M8_WIDTH = 1.8
ralu_top.PDN_M8_SPACING = 1.0
ralu_top.PDN_M8_PITCH = 5.6
ralu_top.PDN_PAD_SIZE = 16.0
# The core clock has more scan flops than SCAN_CHAINS_TOP_CORE chains of 2,500 can hold. The chains are stitched
# over the package's count and the overrun is listed in scan_chains.txt until the package gives more chains.
ralu_top.SCAN_CHAIN_OVERRUN = report

# Clock tree and routing read both corners of the partition views; the GDS takes in the partitions' own
ralu_top.PARTITION_FIGURES = $(foreach p,$(PARTITIONS),$(p) $(BUILD)/$(p)/reports/$(call setting,$(p),VIEW_SOURCE)_figures.txt)
ralu_top.CTS_INPUTS = $(call partition_libs,slow) $(call partition_libs,fast) \
                      $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/reports/$(call setting,$(p),VIEW_SOURCE)_figures.txt)
ralu_top.GDS_INPUTS = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

# Clock trunk from the north root to the middle channel, with every flop of the hierarchy aimed at one arrival
ralu_top.TOP_CLOCK_PLAN = 1
ralu_top.ARRIVAL_TARGET = 480
# Useful skew at the grade (specification, Speed grade 1.15 GHz, lever 3). eg_ready arrives 475 ps after the
# reference register's clock at both grades and reaches the enables of the egress clock gates, which sit above
# subtrees of their own and are clocked about 110 ps before their registers. The tree stage reads the paths of each
# group below and derives its shift, at most the figure given (four delay cells), within the skew over the hierarchy
# and the port registers' window that bounded run 16's fixed shifts; reports/cts_useful_skew.txt shows what it read
# and chose. The groups are the egress row, prepared, quarter, beat and output gates, row_valid and the result
# buffer's read select, which had the failing ends or the slack beside them in run 15. The result buffer's row
# gates are a group too, so that the row gate can pull the rows that it reads along for hold (run 20).
ralu_top.CTS_USEFUL_SKEW = u_egress.u_row_gate.u_icg 80 u_egress.u_prepared_gate.u_icg 80 \
                           u_egress.g_quarter*.u_gate.u_icg 80 u_egress.u_beat_gate.u_icg 80 \
                           u_egress.u_output_gate.u_icg 80 u_egress.row_valid* 80 u_buffer.read_select* 80 \
                           u_buffer.g_row*.u_gate.u_icg 40
# Setup repair may rebuild cones of logic here, which shortens eg_ready's paths to the egress enables by about 20 ps
# (run 15, trial l); the top's equivalence check still ends in 9 s, since the top copies no clock gate (run 16)
ralu_top.SETUP_REBUILD_LOGIC = 1
# Global routing goes on past overflow, so that the top routes as far as it can
ralu_top.GRT_ALLOW_CONGESTION = 1
