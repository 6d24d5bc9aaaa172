source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(ECO_THREADS)
read_db [file join $out_dir 16_eco_repair.odb]
load_scenes
load_timing
set reports [file join $out_dir reports]

# FILL
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# CHECKS
# The router checks every rule again with the fill in place. Unlike the
# release's final stage this one stops on a marker, because nothing later
# in the ECO would route again.
set drc_report [file join $reports final_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "router markers after fill: $markers"
if {$markers > 0} {
  error "$markers router markers after fill, see $drc_report"
}
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $out_dir ${design}_final.v]

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_modes
propagate_clocks
report_scenes [file join $reports final_timing.rpt]
report_design_area > [file join $reports final_area.rpt]
report_cell_usage > [file join $reports final_cells.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_limits.rpt]
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 3 > [file join $reports final_setup_$scene.rpt]
  report_checks -scenes $scene -path_delay min -group_path_count 3 > [file join $reports final_hold_$scene.rpt]
}
