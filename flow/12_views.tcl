source [file join [file dirname [info script]] config.tcl]

# One session a mode and corner. With several corners loaded, a fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
set view_mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir final.odb]
load_timing

# CONSTRAINTS WITHOUT THE PORT DRIVER
set timing_view 1
set ::clock_tree_built 1
read_constraints [list [file join constraints ${design}_${view_mode}.sdc]]

# The timer takes the wires as stage 11 and the clock measurement do. With
# the couplings listed as well (run 12's views), hold into the weight and
# Gram macros read 31 ps worse at FF than in stage 11 and sign-off.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# The views are timed as sign-off times the block. The timer's settings for
# that are the layout tool's own and stand beside its other scripts.
source $::env(VIEW_TIMER)

# VIEWS
set views [file join $out_dir views]
file mkdir $views
set name ${design}_${view_mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design [file join $views $name.lib]

# HOLD AT THE PORTS
# The views leave the driver out, so each input's hold is judged here at
# 0 ns of external delay as the top will see it. A miss fails the view.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set worst_hold [sta::worst_slack_cmd min]
set input_paths [find_timing_paths -from $inputs -path_delay min -sort_by_slack -group_path_count 1]
set output_paths [find_timing_paths -to [all_outputs] -path_delay min -sort_by_slack -group_path_count 1]
if {[llength $input_paths] == 0 || [llength $output_paths] == 0} {
  error "no hold path from the inputs or to the outputs"
}
set input_path [lindex $input_paths 0]
set output_path [lindex $output_paths 0]
set handle [open [file join $views $name.slack] w]
puts $handle [format "setup   %8.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $handle [format "hold    %8.1f ps" [expr {$worst_hold * 1e12}]]
puts $handle [format "inputs  %8.1f ps  %s" [get_property $input_path slack] \
  [get_full_name [get_property $input_path startpoint]]]
puts $handle [format "outputs %8.1f ps  %s" [get_property $output_path slack] \
  [get_full_name [get_property $output_path endpoint]]]
close $handle
if {$worst_hold < 0} {
  report_checks -path_delay min -group_path_count 5
  error "the $name view misses hold by [expr {-$worst_hold * 1e12}] ps"
}

# The first session of each corner writes that corner's parasitics, and the
# slow session of each mode the mode's constraints as the timer read them.
if {$view_mode eq [lindex $modes 0]} {
  write_spef [file join $views ${design}_[string tolower $corner].spef]
}
if {$corner eq "SS"} {
  write_sdc -no_timestamp [file join $views ${design}_${view_mode}.sdc]
}
if {$corner eq "SS" && $view_mode eq [lindex $modes 0]} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $views $design.v]
}
