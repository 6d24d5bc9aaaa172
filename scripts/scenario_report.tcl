source flow/config.tcl

# One session a mode and corner, at two threads, so that several can run
# side by side.
set thread_count 2
set mode $::env(SCENARIO_MODE)
set corner $::env(SCENARIO_CORNER)
set report_file $::env(SCENARIO_REPORT)
file delete $report_file
if {$mode ni $modes} {
  error "scenario mode $mode is none of $modes"
}
if {$corner ni {SS TT FF}} {
  error "scenario corner $corner is none of SS TT FF"
}

# DESIGN
# Parasitics come before the constraints, because the port budgets take
# their reference from the clock arrivals on the extracted wires.
source flow/load.tcl
set database [file join $out_dir final.odb]
read_db $database
load_timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints [list [file join constraints ${design}_${mode}.sdc]]
set_propagated_clock [all_clocks]

# ENDPOINT SETS
set macros [get_cells -filter "ref_name =~ fakeram_* || ref_name =~ fakeregfile_*" *]
if {[llength $macros] != 20} {
  error "found [llength $macros] macros, not 20"
}
set macro_names {}
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}
set flops {}
foreach register [all_registers -cells] {
  if {![dict exists $macro_names [get_full_name $register]]} {
    lappend flops $register
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set storage [concat $flops $macros]

# A slack in seconds to picoseconds. An unconstrained or missing figure
# stops the session, because it would read as a large slack.
proc picoseconds {value what} {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    error "cannot read $what: '$value'"
  }
  return [format %.2f [expr {$value * 1e12}]]
}

# WORST PATH OF A CATEGORY
# One worst path per path group comes back, and the worst of those counts.
proc worst_path {category side from to required} {
  set check [dict get {max setup min hold} $side]
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    if {$required} {
      error "no $check path in category $category"
    }
    return "path $category $check none"
  }
  set group [string map {" " _} [$worst path_group_name]]
  set role [string map {" " _} [$worst check_role]]
  return [join [list path $category $check [picoseconds [$worst slack] "$check slack of $category"] \
    $group $role [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]]
}

# REPORT
set lines [list "scenario $mode $corner" "database $database"]
lappend lines "setup_wns_ps [picoseconds [sta::worst_slack_cmd max] {setup WNS}]"
lappend lines "setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max] {setup TNS}]"
lappend lines "hold_wns_ps [picoseconds [sta::worst_slack_cmd min] {hold WNS}]"
lappend lines "hold_tns_ps [picoseconds [sta::total_negative_slack_cmd min] {hold TNS}]"

# Input to output and macro to macro are allowed to have no path.
set categories [list \
  reg_to_reg $flops $flops 1 \
  macro_to_reg $macros $flops 1 \
  reg_to_macro $flops $macros 1 \
  in_to_reg $inputs $storage 1 \
  reg_to_out $storage $outputs 1 \
  in_to_out $inputs $outputs 0 \
  macro_to_macro $macros $macros 0]
foreach {category from to required} $categories {
  foreach side {max min} {
    lappend lines [worst_path $category $side $from $to $required]
  }
}
lappend lines end

# The report appears only once every figure is in, so that a failed
# session leaves none behind.
set handle [open $report_file.part w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $report_file.part $report_file
puts [join $lines "\n"]
