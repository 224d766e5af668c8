set_thread_count 4

# slow corner, LVT first for the time unit and the SRAM last
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# every register under its own name and polarity, as in the flow's synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(READING_TOP) {*}$::env(READING_SOURCES)
link_design $::env(READING_TOP)

# The reading stops at the first stage in one-bit gates, before any mapping, so that the proof reads the RTL's
# function and not a synthesis result.
synthesize -dump blast=$::env(READING_OUT) -stop_after blast
