# ARETE-RALU top level at the 1.15 GHz speed grade
include = ["signoff/ralu_top_1150.limits.toml", "signoff/ralu_top.bumps.toml"]
design = "designs/ralu_top_1150.json"

# Build folder of the layouts under judgement (signoff run -D build=FOLDER)
[vars]
build = "build"
# Sign-off runs of the partitions' grade configurations, whose power and verdict the top takes (-D runs=FOLDER)
runs = "build/signoff"

[files]
synth = "$build/ralu_top/synth.v"
def = "$build/ralu_top/final.def"
gds = "$build/ralu_top/final.gds"

# The timing ECO, the last layout stage, may only resize and buffer the routed database that the route stage saved
[frozen]
start = "$build/ralu_top/route.def"
keep = ["logic", "ports", "pins", "outline"]
reason = "the timing ECO repairs hold and setup on extracted wires after detailed routing"

# Constraints at the grade's core period, 869 ps, which in shift also bounds the core reset and the crossings
[[mode]]
name = "func"
sdc = ["constraints/ralu_top_func.sdc"]
vars = { CORE_PERIOD_PS = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/ralu_top_shift.sdc"]
vars = { CORE_PERIOD_PS = "869" }

# Clock and reset pins, which the specification's port entries leave out
[[timing.port]]
name = ["clk", "apb_clk", "rst_n", "apb_rst_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Stream and APB ports in shift keep their functional budgets
[[timing.port]]
name = ["ig_*"]
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["eg_*"]
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode have a bound and no budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Hardened partitions, placed from their own runs and judged by their grade configurations
[[macro]]
name = "ralu_slicer"
report = "$runs/ralu_slicer_1150/report.json"
lef = "$build/ralu_slicer/views/ralu_slicer.lef"
gds = "$build/ralu_slicer/final.gds"
lib = { slow = "$build/ralu_slicer/views/ralu_slicer_slow.lib", typical = "$build/ralu_slicer/views/ralu_slicer_typical.lib", fast = "$build/ralu_slicer/views/ralu_slicer_fast.lib" }

[[macro]]
name = "ralu_lane"
report = "$runs/ralu_lane_1150/report.json"
lef = "$build/ralu_lane/views/ralu_lane.lef"
gds = "$build/ralu_lane/final.gds"
lib = { slow = "$build/ralu_lane/views/ralu_lane_slow.lib", typical = "$build/ralu_lane/views/ralu_lane_typical.lib", fast = "$build/ralu_lane/views/ralu_lane_fast.lib" }

# SRAMs inside the partitions, with the project's simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and again by leaf clock net after the clock tree, in every level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
to = ["u_core_reset_sync.*", "u_apb_reset_sync.*"]
reason = "raw asynchronous resets, each released through a two-flop reset synchronizer whose output resets its clock domain"

# The core reset state on the APB side is read as data, not used as a reset. Its fall is asynchronous, so the
# bridge takes it through one more apb_clk flop without a reset, and the handshake flops all see one value at an
# edge. The command does not judge that flop; the bridge bench (make bridge-split) starts the bridge from every
# split state that it prevents.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_state_sync.*"]
reason = "core reset state for the APB side, asserted with rst_n, released through two apb_clk flops and read by the bridge through a third"

# APB bridge: four-phase request and acknowledge through two-flop synchronizers, with the payload held
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request$*"]
reason = "the bridge's request, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge$*"]
reason = "the core's acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_addr*", "u_apb_bridge.request_write*", "u_apb_bridge.request_wdata*"]
reason = "address, direction and write data, held while the request is high and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data*", "u_registers.response_error*"]
reason = "read data and error, held while the acknowledge is high and taken after the synchronized acknowledge"

# The functional SDC bounds the scan inputs instead of timing them, so their paths into the partitions' scan
# pins count as asynchronous there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are held still while scan_en is low, and only the shift mode times them"

# Reserved descriptor bits on ingress: the SLICER has no port for them (the top's electrical report of run 8
# showed them as ports with no buffer), so they end at the top's ports
[[allow]]
what = "unread_input"
names = ["ig_desc[37]", "ig_desc[38]", "ig_desc[39]", "ig_desc[40]", "ig_desc[41]", "ig_desc[42]", "ig_desc[43]", "ig_desc[44]", "ig_desc[45]", "ig_desc[46]", "ig_desc[47]", "ig_desc[48]", "ig_desc[49]", "ig_desc[50]", "ig_desc[51]", "ig_desc[52]", "ig_desc[53]", "ig_desc[54]", "ig_desc[55]", "ig_desc[56]", "ig_desc[57]", "ig_desc[58]", "ig_desc[59]", "ig_desc[60]", "ig_desc[61]", "ig_desc[62]", "ig_desc[63]"]
reason = "descriptor bits 63 to 37 are reserved, and ingress ignores them"

# Reserved descriptor bits: zero on egress
[[allow]]
what = "constant_output"
names = ["eg_desc[37]", "eg_desc[38]", "eg_desc[39]", "eg_desc[40]", "eg_desc[41]", "eg_desc[42]", "eg_desc[43]", "eg_desc[44]", "eg_desc[45]", "eg_desc[46]", "eg_desc[47]", "eg_desc[48]", "eg_desc[49]", "eg_desc[50]", "eg_desc[51]", "eg_desc[52]", "eg_desc[53]", "eg_desc[54]", "eg_desc[55]", "eg_desc[56]", "eg_desc[57]", "eg_desc[58]", "eg_desc[59]", "eg_desc[60]", "eg_desc[61]", "eg_desc[62]", "eg_desc[63]"]
reason = "descriptor bits 63 to 37 are reserved, and the egress descriptor carries them as zero"

# APB write data that no register holds
[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "writes use bits 7 to 0 (window base, abort job) and bit 31 (drop status clear) alone"

# Cases beyond the design file's twelve runs, which the command caps: the drop of a packet of every job between two
# contributions of its open chunk (SLICER mutant 21, design review row P6), a packet behind a drop that reuses its
# staging slots (row D1), window moves while a last packet waits for credits (row D2), and last packets that must
# start in commit order (row D5). They run as a bench of their own, which counts for the mutants and coverage but
# not at a release; make order-trials runs the last three at both grades.
[[extra_bench]]
top = "ralu_tb"
files = ["tb/ralu_tb.sv"]
plusargs = ["+test=drops_all_jobs", "+test=drop_reuse", "+test=backpressure +case=window_move",
            "+test=backpressure +case=last_order"]
