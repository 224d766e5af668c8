include = "signoff/dunoon_mpp_compact.limits.toml"
design = "build/mode_header/source/design.json"
patience = 3

# release 1.5, the compact derivative of the 1.0 GHz grade: release 1.4's function laid out from its RTL in
# the compact outline (make DERIVATIVE=compact); the design description and its RTL are the patched copy of
# make mode-header-source, whose twelve runs read header_arith and header_random in place of arith and random
[files]
synth = "build/flow_compact/results/asap7/dunoon_mpp/compact/1_2_yosys.v"
def = "build/flow_compact/results/asap7/dunoon_mpp/compact/6_final.def"
gds = "build/flow_compact/results/asap7/dunoon_mpp/compact/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

# the functional constraints of every grade and derivative, with the period in ps as a variable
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

# the review's hazards of the 1.0 GHz grade, planted one at a time in rtl/ and carried into the patched copy
# by its build
[[fault]]
patch = "tests/faults/sram_or_write.patch"
build = "make mode-header-source"
fails = "bench"

[[fault]]
patch = "tests/faults/configured_not_reset.patch"
build = "make mode-header-source"
fails = "bench"

[[fault]]
patch = "tests/faults/single_step_copy.patch"
build = "make mode-header-source"
fails = "bench"
