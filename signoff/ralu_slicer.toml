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

[[mode]]
name = "func"
sdc = ["constraints/ralu_slicer_func.sdc"]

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

# Reserved descriptor bits: ignored on ingress and zero on the egress sideband
[[allow]]
what = "unread_input"
names = ["ig_desc[37]", "ig_desc[38]", "ig_desc[39]", "ig_desc[40]", "ig_desc[41]", "ig_desc[42]", "ig_desc[43]", "ig_desc[44]", "ig_desc[45]", "ig_desc[46]", "ig_desc[47]", "ig_desc[48]", "ig_desc[49]", "ig_desc[50]", "ig_desc[51]", "ig_desc[52]", "ig_desc[53]", "ig_desc[54]", "ig_desc[55]", "ig_desc[56]", "ig_desc[57]", "ig_desc[58]", "ig_desc[59]", "ig_desc[60]", "ig_desc[61]", "ig_desc[62]", "ig_desc[63]"]
reason = "descriptor bits 63 to 37 are reserved, and ingress ignores them"

[[allow]]
what = "constant_output"
names = ["iss_eg_desc[37]", "iss_eg_desc[38]", "iss_eg_desc[39]", "iss_eg_desc[40]", "iss_eg_desc[41]", "iss_eg_desc[42]", "iss_eg_desc[43]", "iss_eg_desc[44]", "iss_eg_desc[45]", "iss_eg_desc[46]", "iss_eg_desc[47]", "iss_eg_desc[48]", "iss_eg_desc[49]", "iss_eg_desc[50]", "iss_eg_desc[51]", "iss_eg_desc[52]", "iss_eg_desc[53]", "iss_eg_desc[54]", "iss_eg_desc[55]", "iss_eg_desc[56]", "iss_eg_desc[57]", "iss_eg_desc[58]", "iss_eg_desc[59]", "iss_eg_desc[60]", "iss_eg_desc[61]", "iss_eg_desc[62]", "iss_eg_desc[63]"]
reason = "descriptor bits 63 to 37 are reserved, and the egress descriptor carries them as zero"
