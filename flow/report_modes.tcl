source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir ${design}_placed.odb]
set mode $::env(LAYOUT_MODE)
read_constraints [file join constraints ${design}_${mode}.sdc]
load_timing

# MODE TIMING AT PLACEMENT
# Ideal clocks, placement parasitics, the mode's own constraints.
estimate_parasitics -placement
set report [file join $out_dir reports placed_timing_${mode}.rpt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 3 >> $report
report_checks -path_delay min -group_path_count 1 >> $report
