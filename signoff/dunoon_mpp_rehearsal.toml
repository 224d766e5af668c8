include = "signoff/dunoon_mpp.limits.toml"
design = "design.json"
patience = 3

# the 1.0 GHz grade's routed layout and the metal-only rehearsal built on it (make rehearsal)
[vars]
base = "build/flow/results/asap7/dunoon_mpp/base"
rehearsal = "build/eco_rehearsal/results/asap7/dunoon_mpp/rehearsal"

# The function is unchanged, so the rehearsal is compared with the base's synthesized netlist.
[files]
synth = "$base/1_2_yosys.v"
def = "$rehearsal/6_final.def"
gds = "$rehearsal/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare cells take over a register and its D cone by their wiring alone"

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

# the functional constraints are shared by both speed grades, with the period in ps as a variable
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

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

# release 1.1: 20% below the 37.1 mW of release 1.0 on the sustained workload at TT, which a change of
# the wiring alone must keep
[[goal]]
figure = "power_mw"
max = 29.5
