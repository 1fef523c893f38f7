source [file join [file dirname [info script]] load.tcl]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the block's
# supply pins. M7 carries signals only, so M5 reaches M8 through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $::env(PDN_M8_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(PDN_M9_PITCH) -offset 3.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep V6 and V7 cuts 46 nm apart and V8 cuts 57 nm apart, as the rules ask
# Eight rows keep the stacked M6 and M7 pads under the 640 nm limit across the wide M8 straps
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are horizontal M4 bars, crossed by M5 straps of their own.
define_pdn_grid -name macro -macro -cells $::env(MACROS) -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
