source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db [file join $out_dir 8_cts_repair.odb]
load_scenes
load_timing
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
propagate_clocks
set reports [file join $out_dir reports]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
estimate_parasitics -global_routing
report_scenes [file join $reports global_route_timing_before.rpt]

# REPAIR ON GLOBAL ROUTES
# Routed wires replace the placement estimates, so the slack is judged and
# mended here, before the detailed route is paid for.
global_route -start_incremental
repair_design
with_scan_enable_free {
  repair_design -slew_margin $scan_enable_slew_margin
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_scenes [file join $reports global_route_timing.rpt]
report_design_area > [file join $reports global_route_area.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports global_route_limits.rpt]
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 3 > [file join $reports global_route_setup_$scene.rpt]
  report_checks -scenes $scene -path_delay min -group_path_count 3 > [file join $reports global_route_hold_$scene.rpt]
}
write_guides [file join $out_dir 9_global_route.guide]

save_stage 9_global_route
