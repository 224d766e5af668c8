# the 1.2 GHz grade: the macro of the 1.0 GHz grade, closed at 833 ps in the same outline and with the same pins
include = "signoff/dunoon_mpp_1g2.limits.toml"
design = "design_1g2.json"
patience = 3

# -D results=FOLDER times another layout against this grade, such as the 1.0 GHz grade's
[vars]
results = "build/flow_1g2/results/asap7/dunoon_mpp/1g2"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

# the functional constraints are shared by both speed grades, with the period in ps as a variable
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched into eight chains after global placement, and stitched again leaf by leaf after the clock tree"

# the review's hazards, planted one at a time
[[fault]]
patch = "tests/faults/sram_or_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/configured_not_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/single_step_copy.patch"
fails = "bench"

# The power goal of this grade, 33.0 mW on the sustained workload at TT, is in its limits.
