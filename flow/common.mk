# Platform and libraries shared by every level

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SITE := asap7sc7p5t

# Threshold flavors: LVT first, RVT for leakage. Synthesis maps to LVT and RVT alone; layout adds SLVT, which setup
# repair takes on paths that miss their margin.
VT_FLAVORS := LVT RVT SLVT
SYNTH_VT_FLAVORS := LVT RVT
slow_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
fast_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
typical_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SLOW_LIB_FILES = $(call slow_libs,$(VT_FLAVORS))
SYNTH_SLOW_LIB_FILES = $(call slow_libs,$(SYNTH_VT_FLAVORS))
FAST_LIB_FILES = $(call fast_libs,$(VT_FLAVORS))
TYPICAL_LIB_FILES = $(call typical_libs,$(VT_FLAVORS))

# Stage of a partition that its views for the top are written from
VIEW_SOURCE := final

# Corners of the stages from the clock tree on; each has its own list of libraries, macros' views included
CORNERS := slow fast

# SRAM views; both are typical only
MACRO_NAMES := fakeregfile_128x64 fakeram7_64x28
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# Cells kept out of the netlist
# The platform bars SDF* and ICG*; layout frees them for scan flops and clock gates.
# Synthesis maps to DFFHQN, whose scan twin SDFH is swapped in after the floorplan. DFFHQx4
# has no scan twin, and the weak xp and x1p cells crowd the pins.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*
# Layout keeps to clock gates without the DC suffix, whose enable setup at the slow corner is twice as long
DONT_USE_CELLS += ICGx*DC_ASAP7*
# SLVT buffers, delay cells and clock gates are barred, so that hold repair, slew repair and the clock tree never
# use SLVT; setup repair may swap a logic cell or flop to its SLVT twin on the same footprint. A repair that finds
# SLVT barred swaps such cells back, so the other SLVT cells stay free at every stage. Setup repair alone may also
# take SLVT buffers (SETUP_SLVT_CELLS), since the top's port paths are chains of buffers.
DONT_USE_CELLS += BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
SETUP_SLVT_CELLS := BUF*_ASAP7_75t_SL

TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_R H
TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_R L
TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
# Fill of every flavor in use, since a row's well implant follows its cells
FILL_CELLS := $(foreach flavor,R L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor) DECAPx1_ASAP7_75t_$(flavor) \
                DECAPx2_ASAP7_75t_$(flavor) DECAPx4_ASAP7_75t_$(flavor) DECAPx6_ASAP7_75t_$(flavor) \
                DECAPx10_ASAP7_75t_$(flavor))

# Routing layers
MIN_ROUTING_LAYER := M2
MIN_CLK_ROUTING_LAYER := M4

# Die plan shared by the levels: the channel between the LANE pairs, and the band of data pins at the end of each
# partition edge that faces the die edge
MIDDLE_CHANNEL := 8.1
PIN_BAND := 30.0

# Layouts of the cells for the GDS merge; the SRAM views have none, so they stay empty cells
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# Clock tree cells, all of one threshold flavor (LVT), so that every branch scales alike between the corners
CLOCK_FLAVOR := L
CTS_ARGS := -root_buf BUFx16f_ASAP7_75t_L \
            -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
MACRO_CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_L
TRUNK_BUFFER := BUFx24_ASAP7_75t_L
TRUNK_DELAY_CELL := BUFx2_ASAP7_75t_L
CTS_SKEW_DELAY_CELL := BUFx2_ASAP7_75t_L
# Layout resizes clock gates within that flavor alone
DONT_USE_CELLS += ICGx*_ASAP7_75t_R

# Repair setup to a margin, since sign-off picks the budgets' reference pins in sessions of its own and read a few
# picoseconds from the flow in runs 6 and 8; repair hold on the extracted wires to a small margin for the same reason
SETUP_SLACK_MARGIN := 10
# Hold at FF reads about 3.5 ps better in the router's extraction than in the ECO's, which matches sign-off's (run 15)
ROUTED_HOLD_MARGIN := 6

# Hold repair takes buffers alone, no delay cells. At 0.869 ns a partition's port paths have a window of 26 to 60 ps
# between setup at SS and hold at FF (run 15), and a delay cell costs about three times at SS what it gives at FF,
# against about twice for a buffer.
HOLD_DELAY_CELLS := none

# Extraction as sign-off makes it, in OpenROAD, for the ECO stage and the hand-off parasitics
RC_EXTRACT := openroad -no_init -no_splash -threads 4 -exit flow/extract_rc.tcl

# Margins of the timing ECO on extracted wires, in ps; the specification derives them (section Timing ECO)
ECO_HOLD_MARGIN := 2
ECO_SETUP_MARGIN := 2

# Spare cells: a group of one cell of each kind and a tie cell, all RVT, on a square grid whose pitch is the
# farthest a logic cell may lie from a group (specification, Spare cells)
SPARE_PITCH := 13.0
SPARE_CELLS := inv INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R \
               aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
# Each level names the spare script among its placement inputs, so that a change to it places the level again
SPARE_SCRIPT := flow/spares.tcl
