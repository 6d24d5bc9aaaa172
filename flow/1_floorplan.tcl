source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

# NETLIST AND CONSTRAINTS
read_verilog $netlist
link_design $design
read_constraints $sdc_files
check_constraints

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set row_height [[[ord::get_db] findMaster $tap_cell] getHeight]
set grid [expr {round($macro_grid * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set width [expr {int(ceil($core_width * $dbu / $site_width)) * $site_width}]
set height [expr {int(ceil($core_height * $dbu / $row_height)) * $row_height}]
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]] \
  -core_area [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
    [expr {double($margin + $width) / $dbu}] [expr {double($margin + $height) / $dbu}]]
source $platform/openRoad/make_tracks.tcl
set core_box [$block getCoreArea]
set core_x [$core_box xMin]
set core_y [$core_box yMin]
set width [$core_box dx]
set height [$core_box dy]

# MACRO QUERY
# Macros are found by master and hierarchy. Synthesis flattens the hierarchy
# with dots or slashes, so both count as separators.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set gram [find_macros fakeram_256x64 {^u_gram_bank[./]}]
set estimates [find_macros fakeram_256x64 {^u_core[./]u_est_store[./]}]
set weights [find_macros fakeram_256x64 {^u_core[./]u_weight_store[./]}]
set align [find_macros fakeram_256x128 {^u_align_buf[./]}]
set solver_rf [find_macros fakeregfile_128x64 {^u_solver[./]}]
foreach {group count} [list gram 9 estimates 4 weights 4 align 2 solver_rf 1] {
  if {[llength [set $group]] != $count} {
    error "macro query $group found [llength [set $group]] instances, expected $count"
  }
}
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
  }
}
if {[llength $all_macros] != 20} {
  error "the netlist holds [llength $all_macros] macros, expected 20"
}

# MACRO ROWS
# A facing pair puts the west macro mirrored (pins east) and the east one
# unmirrored (pins west) around a pin channel. MX is never used, because it
# takes the M4 pins off their tracks.
set ram_width [[[ord::get_db] findMaster fakeram_256x64] getWidth]
set ram_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]
set gap [expr {round($channel * $dbu)}]
set pair_pitch [expr {2 * $ram_width + $gap}]
set row_width [expr {4 * $pair_pitch}]
set row_x [expr {$core_x + (($width - $row_width) / 2 / $site_width) * $site_width}]
set north_y [expr {$core_y + (($height - round($band_north * $dbu) - $ram_height) / $grid) * $grid}]
set south_y [expr {$core_y + int(ceil(round($band_south * $dbu) / double($grid))) * $grid}]

proc place_pair {west east x y {east_y {}}} {
  set west_width [[$west getMaster] getWidth]
  $west setOrient MY
  $west setLocation $x $y
  $west setPlacementStatus FIRM
  $east setOrient R0
  $east setLocation [expr {$x + $west_width + $::gap}] [expr {$east_y eq {} ? $y : $east_y}]
  $east setPlacementStatus FIRM
}

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$row_x + $pair * $pair_pitch}]
  place_pair [lindex $gram [expr {2 * $pair}]] [lindex $gram [expr {2 * $pair + 1}]] $x $north_y
  set stores [expr {$pair < 2 ? $estimates : $weights}]
  set index [expr {2 * ($pair % 2)}]
  place_pair [lindex $stores $index] [lindex $stores [expr {$index + 1}]] $x $south_y
}

# MIDDLE BAND
# The ninth Gram macro and the solver's register file sit under one Gram pair,
# with their channel in line with its channel. The alignment buffer takes the
# east end, under the last pair, centred between the rows.
set middle_low [expr {$south_y + $ram_height}]
set buffer_height [[[ord::get_db] findMaster fakeram_256x128] getHeight]
set buffer_y [expr {$core_y + round(($middle_low + $north_y - $buffer_height) / 2.0 - $core_y) / $grid * $grid}]
if {$buffer_y < $middle_low || $buffer_y + $buffer_height > $north_y} {
  error "the alignment buffer does not fit between the macro rows"
}
place_pair [lindex $align 0] [lindex $align 1] [expr {$row_x + 3 * $pair_pitch}] $buffer_y

set pair_x [expr {$row_x + $solver_pair_column * $pair_pitch}]
set pair_y [expr {$core_y + ($north_y - round($pair_gap * $dbu) - $ram_height - $core_y) / $grid * $grid}]
set rf_height [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]
set rf_y [expr {$core_y + ($pair_y + $ram_height - $rf_height - $core_y) / $grid * $grid}]
place_pair [lindex $gram 8] $solver_rf $pair_x $pair_y $rf_y

# MACRO LEGALITY
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $all_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box yMin] - $core_y) % $grid != 0} {
    error "macro $name is off the row and track grid"
  }
  if {[$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name has orientation [$inst getOrient]"
  }
  foreach other $all_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# HALOS AND BLOCKAGES
# Rows stop short of every macro, and the pin edges get a hard keep-out. The
# rest of each channel and its mouths get a soft one, which keeps the placer
# out and leaves room for repair and hold buffers.
cut_rows -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]
set keepout [expr {round($pin_keepout * $dbu)}]
set mouth_depth [expr {round($mouth * $dbu)}]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
foreach inst $all_macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    set region [list $edge [$box yMin] [expr {$edge + $keepout}] [$box yMax]]
  } else {
    set edge [$box xMin]
    set region [list [expr {$edge - $keepout}] [$box yMin] $edge [$box yMax]]
  }
  create_blockage -region [lmap value $region {um $value}]
}
foreach inst $all_macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box xMax] + $keepout}]
  set high [expr {[$box xMax] + $gap - $keepout}]
  set bottom [expr {max([$box yMin] - $mouth_depth, [$core_box yMin])}]
  set top [expr {min([$box yMax] + $mouth_depth, [$core_box yMax])}]
  create_blockage -soft -region [lmap value [list $low $bottom $high $top] {um $value}]
}

# The Gram pair above the solver pair has only the gap between the pairs to
# lead its channel's wires out west, so the gap is kept for wires. With logic
# placed in it, global routing overflowed there in runs 13 to 15, the gap at
# 12 and at 18 um alike.
set upper_west [[lindex $gram [expr {2 * $solver_pair_column}]] getBBox]
set upper_east [[lindex $gram [expr {2 * $solver_pair_column + 1}]] getBBox]
set lower_top [expr {max([[[lindex $gram 8] getBBox] yMax], [[$solver_rf getBBox] yMax])}]
# Its west mouth is kept clear as well, where the wires turn into it.
set gap_west [expr {[$upper_west xMin] - 2 * $mouth_depth}]
create_blockage -soft -region [lmap value [list $gap_west $lower_top [$upper_east xMax] [$upper_west yMin]] {um $value}]

# PINS
place_block_pins 0

save_stage 1_floorplan
