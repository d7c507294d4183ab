# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core: rails on M1 and M2, then one strap layer on each of M5 to M9, each joined to the next.
# Straps on the horizontal layers M4 and M6 stay under the deck's maximum widths of 0.48 and
# 0.64 um, and M7 under its 0.64 um, so that no via stack pad grows past them.
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch -offset $mesh_m8_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch -offset $mesh_m9_offset -extend_to_boundary

# Cuts between V4 and V7 keep the deck's 33 and 45 nm spacings, and V8 its 57 nm
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6} -cut_pitch $cut_pitch_v5
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_v8

# Macros: dense M5 straps across their M4 supply pins, joined to the core's M6 straps above
define_pdn_grid -name macro_grid -voltage_domains Core -macro -cells $macro_masters \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macro_grid -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6} -cut_pitch $cut_pitch_v5

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
