add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps as in the macro, and the top mesh with the pins on M9
# The M8 offset puts each top strap midway between two of the macros' own M8 straps, which stand
# 5.4 um apart from 6.48 um above the macro origin, so that it crosses their M9 supply pins. This holds
# while the macro origin lies 1.08 um above a multiple of 5.4 um, as 17.28 um does.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 3.78
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays break the cut spacing of V6 and the wire rules at V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the top's M8 straps onto the M9 supply pins of each macro
define_pdn_grid -name eyes -macro -cells dunoon_mpp -voltage_domains CORE
add_pdn_connect -grid eyes -layers {M8 M9} -cut_pitch 0.114
