source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_thread_count $::env(ECO_THREADS)
read_db [file join $out_dir 13_eco_netlist.odb]
set block [ord::get_db_block]
set reports [file join $out_dir reports]

# NEW CELLS
set handle [open $::env(ECO_CHANGES)]
set change [string trim [read $handle]]
close $handle
set new_cells {}
foreach entry [concat [dict get $change cells] [dict get $change registers_added]] {
  set inst [$block findInst [dict get $entry name]]
  if {$inst eq "NULL"} {
    error "new cell [dict get $entry name] is not in the database"
  }
  dict set new_cells [$inst getName] $inst
}
# Port buffers that the netlist stage added stand at their pins already.
set pinned {}
foreach inst [$block getInsts] {
  if {[string match "[dict get $change prefix]port_buffer_*" [$inst getName]]} {
    dict set new_cells [$inst getName] $inst
    lappend pinned $inst
  }
}

# FILL
remove_fillers

# START PLACES
# A new cell starts at the centroid of the placed cells on its signal nets.
# Cells that meet only other new cells follow in later passes, from the
# places their neighbours took.
set core [$block getCoreArea]
set pending {}
dict for {name inst} $new_cells {
  if {$inst ni $pinned} {
    lappend pending $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set later {}
  set settled {}
  foreach inst $pending {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          set box [$neighbour getBBox]
          set sum_x [expr {$sum_x + [$box xCenter]}]
          set sum_y [expr {$sum_y + [$box yCenter]}]
          incr count
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
    if {$count == 0} {
      lappend later $inst
      continue
    }
    set x [expr {min(max(round($sum_x / $count), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(round($sum_y / $count), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    lappend settled [list $inst $x $y]
  }
  foreach entry $settled {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $settled] == 0} {
    break
  }
  set pending $later
}
if {[llength $pending] > 0} {
  error "[llength $pending] new cells meet no placed cell, such as [[lindex $pending 0] getName]"
}

# LEGALIZE
# Every cell of the routed design is locked, so that only the new cells move.
set kept {}
set before {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  dict set kept $inst [$inst getPlacementStatus]
  dict set before $inst [$inst getLocation]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
set starts {}
dict for {name inst} $new_cells {
  dict set starts $name [$inst getLocation]
}

# SPREAD
# The new logic is larger than what it replaces and its start places
# cluster at the chain adder, so a full global route of the new cells left
# at their start places overflowed by 8,513 tracks (135% of capacity at the
# Gram bank's logic). Global placement spreads the new cells alone, from their
# start places, with every cell of the routed design held where it is.
# Port buffers stay at their pins.
foreach inst [concat [dict keys $kept] $pinned] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus FIRM
  }
}
global_placement -routability_driven -skip_initial_place -density $place_density
foreach inst [dict keys $kept] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
# Each new cell keeps one free site on either side when it is legalized. In
# run 33 the new cells packed the Gram bank's write logic, which the old
# cells there already fill to 36% of its area, to 62%, and the detailed route
# did not converge in that 40 x 40 um box (about 1,000 violations); spreading
# at a lower density (0.55, 0.50) left the box as full and its first call at
# 3,989 and 3,708. With the padding the box holds as much, spaced along the
# rows, and the detailed route closed in its first call (run 34).
set_placement_padding -instances [dict values $new_cells] -left 1 -right 1
detailed_placement

# SCAN STITCH
# Each added scan flop joins a chain of its clock between the member nearest
# to it and that member's successor, so chain ends and scan ports stay as
# release 1.0 has them. The chains of a clock are kept within one flop of
# each other, and the nearest pairs of flop and chain are matched first. A
# new flop takes its successor's scan input and scan enable nets, and the
# successor takes the new flop's output.
proc clock_root {net} {
  set parity 0
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [list [$net getName] $parity]
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      set parity [expr {1 - $parity}]
    }
    set next ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set next [$term getNet]
      }
    }
    if {$next eq ""} {
      return [list [$net getName] $parity]
    }
    set net $next
  }
}
proc leaf_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
proc clock_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isClocked] || [[$term getMTerm] getName] eq "CLK"} {
      return $term
    }
  }
  return ""
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\[ [ \\] ]} $name]]
  }
  if {$inst eq "NULL"} {
    error "scan flop $name of the chain record is not in the database"
  }
  return $inst
}

set handle [open [file join $out_dir scan_chains_netlist.txt]]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)$} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
  } else {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list [find_inst [string trim $line]]]]
  }
}
set clock_of_root {}
set chains_of_clock {}
set length_of {}
foreach chain $chains {
  lassign $chain index clock members
  dict lappend chains_of_clock $clock $index
  dict set length_of $index [llength $members]
  foreach inst $members {
    dict set clock_of_root [lindex [clock_root [[clock_term $inst] getNet]] 0] $clock
  }
}

set scan_new {}
foreach entry [dict get $change registers_added] {
  set inst [$block findInst [dict get $entry name]]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set root [lindex [clock_root [[clock_term $inst] getNet]] 0]
    if {![dict exists $clock_of_root $root]} {
      error "added scan flop [$inst getName] has clock root $root, which clocks no chain"
    }
    dict lappend scan_new [dict get $clock_of_root $root] $inst
  }
}

# Quotas: the chains of a clock end at most one flop apart.
set quota {}
dict for {clock flops} $scan_new {
  set indices [dict get $chains_of_clock $clock]
  set total [llength $flops]
  foreach index $indices {
    incr total [dict get $length_of $index]
  }
  set count [llength $indices]
  set short [expr {$count - $total % $count}]
  if {$short == $count} {
    set short 0
  }
  set longest [expr {($total + $count - 1) / $count}]
  set by_length [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap index $indices {list $index [dict get $length_of $index]}]]]
  set rank 0
  foreach {index length} $by_length {
    set target [expr {$rank < $short ? $longest - 1 : $longest}]
    if {$target < $length} {
      error "chain $index of $clock holds $length flops, more than its share $target"
    }
    dict set quota $index [expr {$target - $length}]
    incr rank
  }
}

# Nearest member of each chain, the last excluded, for each new flop.
set pairs {}
set anchor_of {}
dict for {clock flops} $scan_new {
  foreach inst $flops {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach chain $chains {
      lassign $chain index chain_clock members
      if {$chain_clock ne $clock} {
        continue
      }
      set best -1
      set best_distance 0
      set position 0
      foreach member [lrange $members 0 end-1] {
        set member_box [$member getBBox]
        set distance [expr {abs([$member_box xCenter] - $x) + abs([$member_box yCenter] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lappend pairs [list $best_distance [$inst getName] $index $best]
    }
  }
}
set placed_in {}
set farthest_scan 0
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name index position
  if {[dict exists $placed_in $name] || [dict get $quota $index] == 0} {
    continue
  }
  dict set placed_in $name [list $index $position]
  dict incr quota $index -1
  set farthest_scan [expr {max($farthest_scan, $distance)}]
}
dict for {clock flops} $scan_new {
  foreach inst $flops {
    if {![dict exists $placed_in [$inst getName]]} {
      error "no chain of $clock has room for added scan flop [$inst getName]"
    }
  }
}

# Stitch and record.
set handle [open [file join $out_dir scan_chains.txt] w]
set stitched 0
foreach chain $chains {
  lassign $chain index clock members
  set groups {}
  dict for {name place} $placed_in {
    lassign $place chain_index position
    if {$chain_index == $index} {
      dict lappend groups $position [$block findInst $name]
    }
  }
  set final {}
  set position 0
  foreach member $members {
    lappend final $member
    if {[dict exists $groups $position]} {
      set group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $position]]
      set successor [lindex $members [expr {$position + 1}]]
      set scan_in [$successor findITerm SI]
      set source [$scan_in getNet]
      set enable [[$successor findITerm SE] getNet]
      $scan_in disconnect
      foreach inst $group {
        [$inst findITerm SI] connect $source
        [$inst findITerm SE] connect $enable
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block scan_[$inst getId]_qn]
          $output connect $source
        }
        lappend final $inst
        incr stitched
      }
      $scan_in connect $source
    }
    incr position
  }
  puts $handle "chain $index clock $clock length [llength $final]"
  foreach inst $final {
    puts $handle "  [$inst getName]"
  }
}
close $handle
puts [format "scan stitch: %d added flops in the chains, farthest %.1f um from its place in the chain" \
  $stitched [expr {double($farthest_scan) / [$block getDbUnitsPerMicron]}]]

# REPAIR BEFORE ROUTING
# The new cones come from synthesis without the buffers that the flow's
# repair gave release 1.0, and run 27 showed them at -3,055 ps of setup and
# 8,134 pins over their limits once routed. They are repaired here on
# placement estimates, as stages 6 and 8 repair the release. The cells of the
# routed design are kept from resizing, so only their nets may be buffered.
load_scenes
load_timing
set ::clock_tree_built 1
read_modes
propagate_clocks
dict for {inst status} $kept {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_scenes [file join $reports eco_place_timing_before.rpt]
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
dict for {inst status} $kept {
  $inst setDoNotTouch 0
}

# Repair takes out some of the new cells and adds buffers. The checks below
# hold every new cell that is left, and the repair's buffers with them.
set survivors {}
dict for {name inst} $new_cells {
  set found [$block findInst $name]
  if {$found ne "NULL"} {
    dict set survivors $name $found
  }
}
set taken_out [expr {[dict size $new_cells] - [dict size $survivors]}]
set new_cells $survivors
foreach inst [$block getInsts] {
  if {![dict exists $kept $inst] && ![dict exists $new_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    dict set new_cells [$inst getName] $inst
    dict set starts [$inst getName] [$inst getLocation]
  }
}
puts "repair before routing: $taken_out new cells taken out, [dict size $new_cells] new cells now"
estimate_parasitics -placement
report_scenes [file join $reports eco_place_timing.rpt]

dict for {inst status} $kept {
  if {$status ne "LOCKED"} {
    $inst setPlacementStatus $status
  }
}

# PLACEMENT CHECKS
set moved_old 0
dict for {inst location} $before {
  if {[$inst getLocation] ne $location} {
    incr moved_old
  }
}
if {$moved_old > 0} {
  error "$moved_old cells of the routed design moved in legalization"
}
set faults [file join $reports eco_placement.rpt]
file delete $faults
check_placement -verbose -report_file $faults
if {[file exists $faults] && [file size $faults] > 0} {
  error "placement faults, see $faults"
}

# Each new cell must be placed inside the core and clear of every other
# cell. New cells are sorted by row, so each cell is held only against those
# in its own rows.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[ord::get_db] findMaster $tap_cell] getHeight]
set by_row {}
dict for {name inst} $new_cells {
  if {![$inst isPlaced]} {
    error "new cell $name is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "new cell $name lies outside the core"
  }
  for {set row [expr {[$box yMin] / $row_height}]} {$row <= ([$box yMax] - 1) / $row_height} {incr row} {
    dict lappend by_row $row [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set overlaps {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / $row_height}]} {$row <= ([$box yMax] - 1) / $row_height} {incr row} {
    if {![dict exists $by_row $row]} {
      continue
    }
    foreach entry [dict get $by_row $row] {
      lassign $entry cell x0 y0 x1 y1
      if {$cell ne $inst && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend overlaps "[$cell getName] overlaps [$inst getName]"
      }
    }
  }
}
if {[llength $overlaps] > 0} {
  error "[llength $overlaps] overlaps of new cells: [lindex $overlaps 0]"
}

# CLOCK LEAVES
# Stage 13 gives each new register the clock leaf of the nearest old register
# of its unit, at the register's start place. Placement then moves new cells
# far (run 34: up to 203 um), and the long leaf wires broke the clock slew
# limit (156 ps at TT, 252 clock pins over 60 ps). Each new register now
# takes the leaf, among those of its clock root and phase, whose buffer is
# nearest to it, with at most four new registers a leaf. The leaves that a
# register leaves or joins are routed again.
set added_registers {}
foreach entry [dict get $change registers_added] {
  dict set added_registers [dict get $entry name] 1
}
# Leaves: nets driven by a clock buffer that clock an old register.
set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $added_registers [$inst getName]]} {
    continue
  }
  set term [clock_term $inst]
  if {$term eq "" || [$term getNet] eq "NULL"} {
    continue
  }
  set net [$term getNet]
  set driver [leaf_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]] || [dict exists $leaves [$net getName]]} {
    continue
  }
  set box [$driver getBBox]
  dict set leaves [$net getName] [list $net [clock_root $net] [$box xCenter] [$box yCenter] 0]
}
set rehooked 0
set clock_nets {}
set worst_leaf 0.0
foreach name [lsort [dict keys $added_registers]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added register $name is not in the database"
  }
  set term [clock_term $inst]
  if {$term eq "" || [$term getNet] eq "NULL"} {
    error "added register $name has no clock net"
  }
  set current [$term getNet]
  set root [clock_root $current]
  set box [$inst getBBox]
  set best ""
  set best_distance 0
  dict for {leaf entry} $leaves {
    lassign $entry net leaf_root x y count
    if {$leaf_root ne $root || $count >= 4} {
      continue
    }
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf of root [lindex $root 0] has room for added register $name"
  }
  set entry [dict get $leaves $best]
  dict set leaves $best [lreplace $entry 4 4 [expr {[lindex $entry 4] + 1}]]
  set worst_leaf [expr {max($worst_leaf, double($best_distance) / [$block getDbUnitsPerMicron])}]
  set target [lindex $entry 0]
  if {$target ne $current} {
    dict set clock_nets [$current getName] 1
    dict set clock_nets [$target getName] 1
    $term disconnect
    $term connect $target
    incr rehooked
  }
}
puts [format "clock leaves: %d of %d new registers moved to a nearer leaf, farthest leaf buffer %.1f um away" \
  $rehooked [dict size $added_registers] $worst_leaf]

# REPORT
set lines {}
set farthest 0.0
dict for {name inst} $new_cells {
  lassign [dict get $starts $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  lappend lines [format "%-40s %-24s (%.2f, %.2f) %.2f um from its start" $name [[$inst getMaster] getName] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $distance]
}
set lines [linsert $lines 0 "new cells placed [dict size $new_cells], farthest [format %.2f $farthest] um from its start" \
  "cells of the routed design moved 0"]
set handle [open [file join $reports eco_place.rpt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join [lrange $lines 0 1] "\n"]
# NETS TO ROUTE
# The netlist stage's touched nets that repair left, and every net on a new
# cell, which takes in the nets that repair buffered.
set handle [open [file join $out_dir eco_nets.txt]]
set route_nets {}
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findNet $name] ne "NULL"} {
    dict set route_nets $name 1
  }
}
close $handle
dict for {name inst} $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set route_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $clock_nets] {
  dict set route_nets $name 1
}
set handle [open [file join $out_dir eco_nets_placed.txt] w]
puts $handle [join [lsort [dict keys $route_nets]] "\n"]
close $handle
set handle [open [file join $out_dir eco_cells_placed.txt] w]
puts $handle [join [lsort [dict keys $new_cells]] "\n"]
close $handle
puts "nets to route: [dict size $route_nets]"

global_connect
check_supplies

save_stage 14_eco_place
