source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db [file join $out_dir 7_cts.odb]
load_scenes
load_timing
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_modes
propagate_clocks
check_constraints
set reports [file join $out_dir reports]
report_scenes [file join $reports cts_timing_before.rpt]

# ELECTRICAL REPAIR
repair_design
detailed_placement

# SETUP AND HOLD
# Every mode at both corners. Hold is padded past zero so that it survives
# the move from estimated to extracted wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_scenes [file join $reports cts_timing.rpt]
report_design_area > [file join $reports cts_repair_area.rpt]
report_cell_usage > [file join $reports cts_repair_cells.rpt]
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 3 > [file join $reports cts_setup_$scene.rpt]
  report_checks -scenes $scene -path_delay min -group_path_count 3 > [file join $reports cts_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_limits.rpt]

save_stage 8_cts_repair
