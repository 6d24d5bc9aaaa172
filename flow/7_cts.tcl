source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
read_db [file join $out_dir ${design}_placed.odb]
read_constraints $sdc_files

# TREE CLOCKS
# The modes generate clk_core on the mux output from clk_fast or clk_slow.
# From those constraints the builder roots the core's tree at the clk_fast
# port, passes the mux as if it were a clock gate and delays the mux's own
# flops by 300 ps to balance them against the core. The trees are therefore
# built in a mode of their own, in which each clock of the main mode starts
# at its own pin, with its own period. The forwarded clock gets no tree.
set block [ord::get_db_block]
set tree_clocks {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set port [$block findBTerm [get_full_name $source]]
  if {[get_property $clock is_generated] && $port ne "NULL"} {
    continue
  }
  lappend tree_clocks [list [get_name $clock] [get_property $clock period] $source]
}
set_mode tree
foreach entry $tree_clocks {
  lassign $entry name period source
  create_clock -name $name -period $period $source
}
define_scene tree -mode tree -liberty [corner_libraries $corner]
set_scene tree
load_timing

# CLOCK TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster

# SMALL TREES
# The builder may leave a clock of a few registers without a buffer, which
# the sign-off check counts as no tree.
proc source_net {source} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name $source]]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  return [[sta::sta_to_db_pin $source] getNet]
}

proc drives_buffer {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] in [concat $::clock_buffers $::clock_root_buffer]} {
      return 1
    }
  }
  return 0
}

foreach entry $tree_clocks {
  lassign $entry name period source
  set net [source_net $source]
  if {![drives_buffer $net]} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${name}_root -net_name ${name}_root
    puts "clock $name had no tree: root buffer added"
  }
}
estimate_parasitics -placement

# FORWARDED CLOCK
# clk_core_out leaves the block through a buffer of its own, fed from a net
# of the clk_core tree. The builder leaves the port on the root net, whose
# wire to the north edge also slows the whole tree by about 25 ps, so the
# registers' mean is taken once the port is off it. Of the tree nets that
# arrive before that mean, the nearest to the port are tried, the buffer
# standing beside each net's driver, and the one that brings the port's
# edge closest to the mean is kept.
set out_port [$block findBTerm clk_core_out]
set root_net [$out_port getNet]
$out_port disconnect
$root_net rename clk_core_root
set out_net [odb::dbNet_create $block clk_core_out]
$out_port connect $out_net
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_out_buffer] clk_core_out_tap]
[$tap findITerm Y] connect $out_net

estimate_parasitics -placement
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend registers $pin
  }
}
set arrivals [clock_arrivals clk_core tree $registers]
if {[dict size $arrivals] == 0} {
  error "clk_core reaches no register"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

set tree_nets {}
set queue [list $root_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$inst ne $tap && [$term isInputSignal] && [[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
      set output [[$inst findITerm Y] getNet]
      lappend tree_nets [list $output $inst]
      lappend queue $output
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set port_box [$out_port getBBox]
set candidates {}
foreach entry $tree_nets {
  lassign $entry net driver
  set pin [get_pins [$driver getName]/Y]
  set time [dict get [clock_arrivals clk_core tree [list $pin]] [get_full_name $pin]]
  if {$time < $mean - 120 || $time > $mean - 5} {
    continue
  }
  set box [$driver getBBox]
  set distance [expr {abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])}]
  lappend candidates [list $distance $net $driver $time]
}
if {[llength $candidates] == 0} {
  error "no clk_core tree net arrives within 120 ps before the registers' mean of $mean ps"
}

set best {}
set tap_input [$tap findITerm A]
foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$clock_out_trials - 1}]] {
  lassign $entry distance net driver time
  set box [$driver getBBox]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus PLACED
  $tap_input disconnect
  $tap_input connect $net
  estimate_parasitics -placement
  set port_time [dict get [clock_arrivals clk_core tree [get_ports clk_core_out]] clk_core_out]
  puts [format "clk_core_out tap on %s (%.1f um away, %.1f ps): port at %.1f ps, mean %.1f ps" \
    [$net getName] [expr {double($distance) / $dbu}] $time $port_time $mean]
  if {$best eq {} || abs($port_time - $mean) < abs([lindex $best 0] - $mean)} {
    set best [list $port_time $net $driver]
  }
}
lassign $best port_time net driver
set box [$driver getBBox]
$tap setLocation [$box xMin] [$box yMin]
$tap_input disconnect
$tap_input connect $net
$tap setDoNotTouch 1
puts [format "clk_core_out: tapped from %s, %.1f ps against a mean of %.1f ps" [$net getName] $port_time $mean]

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
set reports [file join $out_dir reports]
estimate_parasitics -placement
report_clock_latency -scenes tree -digits 1 > [file join $reports cts_latency.rpt]
report_design_area > [file join $reports cts_area.rpt]
report_cell_usage > [file join $reports cts_cells.rpt]

save_stage 7_cts
