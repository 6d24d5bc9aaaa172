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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# VIEWS
set views [file join $out_dir views]
file mkdir $views
set name ${design}_${view_mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design [file join $views $name.lib]
report_worst_slack -max > [file join $views $name.slack]
report_worst_slack -min >> [file join $views $name.slack]

# The slow session of each mode also writes the mode's constraints as the
# timer read them, and the first one the abstract, netlist and parasitics.
if {$corner eq "SS"} {
  write_sdc -no_timestamp [file join $views ${design}_${view_mode}.sdc]
}
if {$corner eq "SS" && $view_mode eq [lindex $modes 0]} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $views $design.v]
  write_spef [file join $views $design.spef]
}
