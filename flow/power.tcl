# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, mesh on M8 and M9
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch -offset 1.0 -extend_to_boundary

# Tie the rails up through narrow M3 straps. M8 runs parallel to the rails, and the grid builder
# cannot stack the rails straight to M9 under it between the macros.
add_pdn_stripe -grid core_grid -layer M3 -width $tie_strap_width -pitch $tie_strap_pitch -offset 1.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M3}
add_pdn_connect -grid core_grid -layers {M3 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macros: stacks from their M4 supply pins to the M9 mesh
define_pdn_grid -name macro_grid -voltage_domains Core -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M9} -max_columns 2 -max_rows 2

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
