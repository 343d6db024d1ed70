# SLICER partition settings

# Synthesis
ralu_slicer.VERILOG_FILES = rtl/common/ralu_pkg.sv $(filter-out rtl/common/ralu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                            $(sort $(wildcard rtl/slicer/*.sv))
ralu_slicer.MACRO_LIB_FILES = $(MACRO_LIBS)
ralu_slicer.LIB_FILES = $(SLOW_LIB_FILES) $(ralu_slicer.MACRO_LIB_FILES)
ralu_slicer.SYNTH_LIB_FILES = $(SYNTH_SLOW_LIB_FILES) $(ralu_slicer.MACRO_LIB_FILES)
ralu_slicer.SLOW_LIB_FILES = $(SLOW_LIB_FILES) $(ralu_slicer.MACRO_LIB_FILES)
ralu_slicer.FAST_LIB_FILES = $(FAST_LIB_FILES) $(ralu_slicer.MACRO_LIB_FILES)
ralu_slicer.TYPICAL_LIB_FILES = $(TYPICAL_LIB_FILES) $(ralu_slicer.MACRO_LIB_FILES)
ralu_slicer.ADDITIONAL_LEFS = $(MACRO_LEFS)
ralu_slicer.SYNTH_LEFS = $(ralu_slicer.ADDITIONAL_LEFS)

# Floorplan
ralu_slicer.CORE_UTILIZATION = 62
# The three ingress entries fill about 125 um of the column. In a centred region of 88 um (12 pins a micron) the input
# nets climbed out of the pin span to reach them, and global routing overflowed by 675 tracks at its north end in
# run 8. In a region of 133 um (8 pins a micron) the pin placer puts the pins level with the entries, and the nets
# run across the column.
ralu_slicer.INGRESS_PIN_DENSITY = 8.0
ralu_slicer.FLOORPLAN_LEVEL_TCL = flow/floorplan_ralu_slicer.tcl
ralu_slicer.FLOORPLAN_INPUTS = $(BUILD)/ralu_lane/floorplan.json
ralu_slicer.LANE_OUTLINE = $(BUILD)/ralu_lane/floorplan.json
# Pin channel east of the memories, whose pins all face the logic
ralu_slicer.MACRO_CHANNEL = 10.0
ralu_slicer.MAX_ROUTING_LAYER = M6

# Power grid
ralu_slicer.PDN_TCL = flow/pdn.tcl

# Placement
ralu_slicer.PLACE_DENSITY = 0.60
# Repair setup to twice the common margin at every stage. Behind the tree and at global routing the estimates read
# the ingress paths up to 30 ps better than the extracted wires, and the routed repair stops short of a larger gap.
ralu_slicer.SETUP_SLACK_MARGIN = 20
# Setup repair may rebuild cones of logic here (the LANE and the top keep it from doing so). Without it more ingress
# paths needed hold buffers, 7.57% of the cell area against under 7%; with it 6.68%, and the equivalence check of
# the routed netlist ended in 35 s (run 16)
ralu_slicer.SETUP_REBUILD_LOGIC = 1
# Every beat crosses the narrow column to both ends, so global routing takes the tracks with less held back for the
# detailed router than elsewhere; at 0.25 half of the column overflowed at placement, at 0.1 a tenth of it
ralu_slicer.ROUTING_LAYER_ADJUSTMENT = 0.10
ralu_slicer.SCAN_CHAIN_PLAN = clk SCAN_CHAINS_SLICER
# Spare groups at parse, the issue window and the time-slicer's issue decision, found by their registers
ralu_slicer.SPARE_CONTROL = parse {u_parse.*} window {u_issue.g_packet* u_issue.progress_q*} \
                            slicer {u_issue.history_* u_issue.iss_* u_issue.credit_* u_issue.queue_*}
ralu_slicer.PLACE_INPUTS = $(SPARE_SCRIPT)

# Clock tree
# Clock gates are not copied. The ingress and job gates drive 32 and 20 flops, a load that needs no copy, and with
# copies allowed the tree made 385 of them: the 563 gates drew 0.80 mW, against 0.19 mW for the 175 without copies
# (run 18, trials s4 and s5).
ralu_slicer.CTS_CLONE_GATES = 0
# The queue and context SRAMs are outside the accumulate loop, so an early clock buys them little. Their pins aim at
# 25 ps before the flops' mean, within 4 ps, and land about 10 ps later once routed. With the LANE's window of 60 ps
# the queue's write clock was the earliest pin of the hierarchy in run 8.
ralu_slicer.MACRO_CLOCK_EARLY = 40
ralu_slicer.MACRO_CLOCK_TOLERANCE = 4

# The ingress entries' flops, which share each port's input buffer, are clocked within a skew of 15 ps, since a late
# flop of one entry needs hold delay that an early flop of another then misses setup by (run 15)
ralu_slicer.CTS_MAX_SKEW = 15

# Global routing
# Hold is not repaired on the global routes, whose clock estimate padded the ingress paths past their setup margin
ralu_slicer.GRT_REPAIR_HOLD = 0

# Setup repair keeps to LVT and RVT buffers: SLVT buffers on the port paths shortened their hold side at FF, and
# the SLICER's timing ECO then ended 1.2 ps short of its hold margin (run 15)
ralu_slicer.SETUP_SLVT_CELLS =

# The timing ECO may size cells up at a higher price in area. The SLICER's ingress and dec_data port paths keep
# little room inside the partition under their budgets. In run 20 (trial h) the price alone changed nothing at
# +1.97 ps, and the ECO's trade of hold cells for setup made the margin (trial i); the layout of release 1.3.1 is
# built with both.
ralu_slicer.PNR_AREA_PER_PERIOD = 10
