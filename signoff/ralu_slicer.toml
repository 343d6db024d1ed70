# ARETE-RALU SLICER partition
include = "signoff/ralu_slicer.limits.toml"
design = "designs/ralu_slicer.json"

# Build folder of the layouts under judgement (signoff run -D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/ralu_slicer/synth.v"
def = "$build/ralu_slicer/final.def"
gds = "$build/ralu_slicer/final.gds"

# The timing ECO, the last layout stage, may only resize and buffer the routed database that the route stage saved
[frozen]
start = "$build/ralu_slicer/route.def"
keep = ["logic", "ports", "pins", "outline"]
reason = "the timing ECO repairs hold and setup on extracted wires after detailed routing"

# Constraints at the requirements' core period, 952 ps, whatever the environment holds
[[mode]]
name = "func"
sdc = ["constraints/ralu_slicer_func.sdc"]
vars = { CORE_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/ralu_slicer_shift.sdc"]

# Partition port budgets: 75% of the period outside, from the mean clock arrival at the port registers
[[timing.port]]
name = ["*"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Queue and context SRAMs, with the project's simulation models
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
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and again by leaf clock net after the clock tree"


# Cases beyond the design file's twelve runs, which the command caps: the drop of a packet of every job between two
# contributions of its open chunk (SLICER mutant 21, design review row P6), a packet behind a drop that reuses its
# staging slots (row D1), window moves while a last packet waits for credits (row D2), and last packets that must
# start in commit order (row D5). They run as a bench of their own, which counts for the mutants and coverage but
# not at a release; make order-trials runs the last three at both grades.
[[extra_bench]]
top = "ralu_tb"
files = ["rtl/common/ralu_reset_sync.sv", "rtl/common/ralu_sync.sv", "rtl/lane/*.sv", "rtl/top/*.sv", "tb/ralu_tb.sv"]
plusargs = ["+test=drops_all_jobs", "+test=drop_reuse", "+test=backpressure +case=window_move",
            "+test=backpressure +case=last_order"]
