# Global-route hook of HOLD_REPAIR_MISSED_ONLY = 1: the hold repair fixes missed endpoints only. Without this
# the router's hold repair also pads endpoints that already meet the margin, up to an allowance for each call.
if {[info commands ::repair_timing_helper_padded] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_padded
}
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_padded {*}$args -hold_missed_only
}
