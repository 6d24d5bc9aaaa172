source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir 1_floorplan.odb]

# TAPS AND END CAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Full-width M8 straps would short any via stack from the rails to M9, so the
# rails climb to narrow M5 straps and those to the M8 and M9 mesh. The rails
# are doubled on M2, because a 0.018 um rail has about 70 ohm/um on M1 alone.
# Mesh straps stay under the deck's 0.64 um limit on M6 and M7 width, which
# the via stacks' landing pads inherit from them, at an odd multiple of the
# M7 minimum width, and V6 cuts stand 0.08 um apart for the deck's 45 nm
# spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $core_strap_m5 0] \
  -pitch [lindex $core_strap_m5 1] -offset [lindex $core_strap_m5 2]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width [lindex $macro_strap_m5 0] \
  -pitch [lindex $macro_strap_m5 1] -offset [lindex $macro_strap_m5 2]
add_pdn_stripe -grid macros -layer M6 -width [lindex $macro_strap_m6 0] \
  -pitch [lindex $macro_strap_m6 1] -offset [lindex $macro_strap_m6 2]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M9} -cut_pitch $v6_cut_pitch
# A narrow macro can sit between two M9 straps of one net, so the macro straps
# also climb to the M8 mesh, which crosses every macro.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $v6_cut_pitch
pdngen

# SUPPLY CHECKS
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_grid
