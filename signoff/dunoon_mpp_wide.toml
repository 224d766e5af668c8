include = "signoff/dunoon_mpp_wide.limits.toml"
design = "build/wide/design.json"
patience = 3

# release 1.6, the wide-word derivative: the compact derivative with its committed row in two fakeram7_256x256
# (make DERIVATIVE=wide); the design description of make wide-source lists the patched copy of release 1.4 with
# the wide row memory in place of the four-bank one, and keeps the copy's twelve runs, which read header_arith
# and header_random in place of arith and random
[files]
synth = "build/flow_wide/results/asap7/dunoon_mpp/wide/1_2_yosys.v"
def = "build/flow_wide/results/asap7/dunoon_mpp/wide/6_final.def"
gds = "build/flow_wide/results/asap7/dunoon_mpp/wide/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

# the functional constraints of every grade and derivative, with the period in ps as a variable
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000", SRAM_MASTER = "fakeram7_256x256" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SRAM_MASTER = "fakeram7_256x256" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched into eight chains after global placement, and stitched again leaf by leaf after the clock tree"

# the review's hazards of the 1.0 GHz grade: the SRAM write fault on the wide SRAM's model, and the two RTL faults
# planted in rtl/ and carried into the patched copy by the derivative's build
[[fault]]
patch = "tests/faults/sram_or_write_wide.patch"
build = "make wide-source"
fails = "bench"

[[fault]]
patch = "tests/faults/configured_not_reset.patch"
build = "make wide-source"
fails = "bench"

[[fault]]
patch = "tests/faults/single_step_copy.patch"
build = "make wide-source"
fails = "bench"
