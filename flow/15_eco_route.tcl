source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(ECO_THREADS)
read_db [file join $out_dir 14_eco_place.odb]
set block [ord::get_db_block]
set reports [file join $out_dir reports]

# CHANGED NETS
set handle [open [file join $out_dir eco_nets_placed.txt]]
set names [split [string trim [read $handle]] "\n"]
close $handle
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  lappend nets $net
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# GLOBAL ROUTE
# The incremental session routes the nets whose wires go inside it, and the
# new nets, which have none.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set destroyed [destroy_wires $nets]
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]
set unguided {}
foreach net $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] changed nets have no global route, such as [lindex $unguided 0]"
}
puts "global route: [llength $nets] changed nets, $destroyed wires taken out"

# CONGESTED BOX
# In run 30 the detailed route did not converge in the box where the
# incremental global route left its overflow, because the old wires there
# were held. Every signal net with a pin in that box, grown by a margin, is
# routed again with the changed nets, so the router can move old wires too.
set handle [open [file join $reports eco_congestion.rpt]]
set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $handle]]
close $handle
set congestion_margin 5.0               ;# um around the congested gcells
if {[llength $boxes] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($congestion_margin * $dbu)}]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach {match a b c d} $boxes {
    set x0 [expr {min($x0, round($a * $dbu))}]
    set y0 [expr {min($y0, round($b * $dbu))}]
    set x1 [expr {max($x1, round($c * $dbu))}]
    set y1 [expr {max($y1, round($d * $dbu))}]
  }
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set crowded {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xCenter] < $x0 || [$box xCenter] > $x1 || [$box yCenter] < $y0 || [$box yCenter] > $y1} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set crowded $net 1
      }
    }
  }
  global_route -start_incremental
  set freed [destroy_wires [dict keys $crowded]]
  global_route -end_incremental -congestion_report_file [file join $reports eco_congestion_box.rpt]
  foreach net [dict keys $crowded] {
    lappend nets $net
  }
  puts [format "congested box (%.1f, %.1f) - (%.1f, %.1f) um: %d nets with a pin in it, %d wires taken out" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [dict size $crowded] $freed]
}

# TIMING AT GLOBAL ROUTE
# The detailed route of 20,000 nets takes over half an hour, so it starts
# only when the global routes leave setup within what the repair after it
# mends on a routed release (tens of ps).
load_scenes
load_timing
set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -global_routing
report_scenes [file join $reports eco_global_route_timing_before.rpt]

# REPAIR ON GLOBAL ROUTES
# As stage 9 does for the release, with the cells of the routed design kept
# from resizing and from moving, so only new cells and buffers change.
set handle [open [file join $out_dir eco_cells_placed.txt]]
set new_cells {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set new_cells $name 1
}
close $handle
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
    dict set kept $inst [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# A net that a repair buffer split keeps its old wires until they are taken
# out here, so that the detailed route draws it anew.
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $kept $inst] || [dict exists $new_cells [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set repaired $net 1
    }
  }
}
set split [destroy_wires [dict keys $repaired]]
global_route -end_incremental
puts "repair on global routes: [dict size $repaired] nets on its cells, $split of them with wires taken out"
dict for {inst status} $kept {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
check_placement -verbose
estimate_parasitics -global_routing
report_scenes [file join $reports eco_global_route_timing.rpt]
set worst [sta::worst_slack_cmd max]
if {$worst < -100e-12} {
  error "setup at global route is [format %.1f [expr {$worst * 1e12}]] ps, too far for the detailed route"
}


# DETAILED ROUTE
# Where violations are left, the wires of the nets they name are taken out
# and routed again. An untouched net whose pin the router finds no way into
# (DRT-1231) is routed again the same way.
set drc_report [file join $reports eco_route_drc.rpt]
proc report_nets {file} {
  set found {}
  if {![file exists $file]} {
    return $found
  }
  set handle [open $file]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    dict set found $name 1
  }
  close $handle
  return [dict keys $found]
}
proc violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

set rounds 0
while 1 {
  incr rounds
  file delete $drc_report
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
  } message]
  set left [violations $drc_report]
  set names [report_nets $drc_report]
  if {$failed && [regexp {net (\S+)} $message -> name]} {
    lappend names $name
  }
  puts "detailed route round $rounds: [expr {$failed ? "stopped: $message" : "$left violations"}]"
  if {!$failed && $left == 0} {
    break
  }
  if {$rounds >= 3 || [llength $names] == 0} {
    error "detailed route left [expr {$failed ? $message : "$left violations"}], see $drc_report"
  }
  set again {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend again $net
    }
  }
  global_route -start_incremental
  destroy_wires $again
  global_route -end_incremental
  puts "routing [llength $again] nets again"
}

# Every signal net with two pins or more must have wires, the repair's new
# nets included; nets that the repair took out are gone from the block.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires after detailed route, such as [lindex $unrouted 0]"
}

# ANTENNAS
set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
if {$antennas > 0} {
  detailed_route -bridge_antennas -droute_time_limit $route_time_limit
  set antennas [check_antennas -report_file [file join $reports eco_antenna.rpt]]
}
puts "antenna violations: $antennas"

# The cells of the routed design, for the repair after the route to keep.
set handle [open [file join $out_dir eco_kept_cells.txt] w]
foreach inst [dict keys $kept] {
  puts $handle [$inst getName]
}
close $handle

save_stage 15_eco_route
