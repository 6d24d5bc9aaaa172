source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db [file join $out_dir 9_global_route.odb]
load_scenes
load_timing
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_modes
propagate_clocks
set reports [file join $out_dir reports]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [file join $reports detail_route_drc.rpt] -droute_time_limit $route_time_limit -verbose 1

# REPAIR ON EXTRACTED WIRES
# Routing takes about 10 ps of hold at FF from what the estimates showed.
# Padding every end for that before routing cost 7,600 more buffers, so the
# few ends that routing leaves under the margin are mended here, on
# extracted wires, and routed again.
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $route_time_limit]

# The scan_en tree's slew on extracted wires, in one more round with the
# case analysis lifted. Hold is left alone and setup is aimed far below any
# slack, so the round only mends limits: the modes' paths do not change.
with_scan_enable_free {
  repair_routed_timing -rounds 1 -skip_hold -skip_layers -setup_margin $scan_enable_setup_floor \
    -design_args [list -slew_margin $scan_enable_slew_margin] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $route_time_limit]
}
report_scenes [file join $reports routed_timing.rpt]

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing. Anything it does find is mended by metal bridges, because
# the kit has no diode cell.
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
if {$antennas > 0} {
  detailed_route -bridge_antennas -droute_time_limit $route_time_limit
  set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
}
puts "antenna violations: $antennas"

save_stage 10_detail_route
