set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count 4

# slow corner, LVT first for the time unit and the SRAM last
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# The scan flops are left to the scan swap after the floorplan.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]

# Every register of the RTL stays under its own name and polarity, so that equivalence and the
# register checks can pair them, and the broadcast copies survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set source_args {}
foreach folder $::env(SYNTH_INCLUDE) {
    lappend source_args -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend source_args -define $define
}
read_rtl -top $::env(DESIGN_NAME) {*}$source_args {*}$::env(SYNTH_SOURCES)
link_design $::env(DESIGN_NAME)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# effort from the configuration, medium unless SYNTH_EFFORT is set
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages

# netlist, and hints for the equivalence check
write_netlist $out/netlist.v
write_hints $out/hints
write_register_record $out/registers.tsv

# report
report_results > $out/report.txt
report_cell_usage >> $out/report.txt
report_estimate > $out/estimate.txt
report_self_check
