source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(ECO_THREADS)
read_db [file join $out_dir 15_eco_route.odb]
load_scenes
load_timing
set ::clock_tree_built 1
read_modes
propagate_clocks
set reports [file join $out_dir reports]

# TIMING BEFORE REPAIR
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes [file join $reports eco_timing_before.rpt]

# CELLS KEPT
# The cells of release 1.0's routed design stay as they are: no resizing,
# no removal and no move, so the repair works on new cells and buffers.
set block [ord::get_db_block]
set handle [open [file join $out_dir eco_kept_cells.txt]]
set kept {}
foreach name [split [string trim [read $handle]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "kept cell $name is not in the database"
  }
  dict set kept $inst [$inst getPlacementStatus]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
close $handle

# REPAIR ON EXTRACTED WIRES
# The same rounds as the routed release: setup, hold, slew and capacitance
# in every mode and corner, then the scan_en tree with its case analysis
# lifted.
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $route_time_limit]
with_scan_enable_free {
  repair_routed_timing -rounds 1 -skip_hold -skip_layers -setup_margin $scan_enable_setup_floor \
    -design_args [list -slew_margin $scan_enable_slew_margin] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $route_time_limit]
}
dict for {inst status} $kept {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes [file join $reports eco_timing_after.rpt]

# ANTENNAS
set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
if {$antennas > 0} {
  detailed_route -bridge_antennas -droute_time_limit $route_time_limit
  set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
}
puts "antenna violations: $antennas"

save_stage 16_eco_repair
