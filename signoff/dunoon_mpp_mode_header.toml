include = "signoff/dunoon_mpp.limits.toml"
design = "build/mode_header/source/design.json"
patience = 3

# release 1.4 on the 1.0 GHz grade: the mode header in the bit limit, made in metal on release 1.3's layout
# (make mode-header); the design description and its RTL are the patched copy of make mode-header-source
[vars]
base = "build/flow/results/asap7/dunoon_mpp/base"
eco = "build/eco_mode_header/results/asap7/dunoon_mpp/mode_header"

# The function changes, so the layout is compared with the patched RTL's own synthesis.
[files]
synth = "build/mode_header/synth/netlist.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on release 1.3: three spare flops become the limit's bit 1 registers, and spare gates add that bit to both yield comparators, by their wiring alone"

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
reason = "scan flops are swapped in after the floorplan, stitched into eight chains after global placement, and stitched again leaf by leaf after the clock tree; the change stitches its three new registers in by metal"

# the review's hazards, planted one at a time in rtl/ and carried into the patched copy by its build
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

# release 1.1: 20% below the 37.1 mW of release 1.0 on the sustained workload at TT, which a change of
# the wiring alone must keep
[[goal]]
figure = "power_mw"
max = 29.5

# The frozen check pairs cells by name, so each of the three spare flops that a new line renames to its
# register's RTL name counts once as removed and once as added. Nothing else may be added, removed, resized
# or moved.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 22 nets, new ones and tie nets included, which the stage report lists. The
# detailed router may also rip up and route again a net beside them, as it did twice in the rehearsal, so
# two more are allowed.
[[goal]]
figure = "nets_rerouted"
max = 24
