include = "signoff/dunoon_mpp_wide_mbist.limits.toml"
design = "build/wide_mbist/design.json"
patience = 3

# release 1.8, the wide-word derivative with the memory test (make DERIVATIVE=wide_mbist); the design description
# of make wide-mbist-source lists the assembled sources, the wide-word derivative's with the test logic patched in
# and the memory test's controller, and the level's bench generated from the locked one
[files]
synth = "build/flow_wide_mbist/results/asap7/dunoon_mpp/wide_mbist/1_2_yosys.v"
def = "build/flow_wide_mbist/results/asap7/dunoon_mpp/wide_mbist/6_final.def"
gds = "build/flow_wide_mbist/results/asap7/dunoon_mpp/wide_mbist/6_final.gds"

# The model with planted faults behaves as the shipped one unless a run names a fault (+sram_fault).
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256_faults.sv"]

# the functional constraints with the test pins' budgets, test_mode and mbist_start left free
[[mode]]
name = "func"
sdc = ["constraints/func_wide_mbist.sdc"]
vars = { CLOCK_PERIOD_PS = "1000", SRAM_MASTER = "fakeram7_256x256" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SRAM_MASTER = "fakeram7_256x256" }

# test_mode stands in the RTL and is compared as it is, so only the scan ports are inserted
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched into eight chains after global placement, and stitched again leaf by leaf after the clock tree"

# the SRAM write fault on the level's SRAM model, and the two RTL faults planted in rtl/ and carried into the
# assembled sources by the level's build
[[fault]]
patch = "tests/faults/sram_or_write_wide_mbist.patch"
build = "make wide-mbist-source"
fails = "bench"

[[fault]]
patch = "tests/faults/configured_not_reset.patch"
build = "make wide-mbist-source"
fails = "bench"

[[fault]]
patch = "tests/faults/single_step_copy.patch"
build = "make wide-mbist-source"
fails = "bench"
