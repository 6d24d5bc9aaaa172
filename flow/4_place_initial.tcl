source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir 3_scan_swap.odb]
read_constraints $sdc_files

# FIRST PLACEMENT
global_placement -density $place_density

# PINS
place_block_pins 1

# CLOCK MUX
# The mux cells are fenced into a small box at the centroid of the clk_core
# registers, moved off any macro, halo or the north band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach cell [all_registers -clock clk_core -cells] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set sum_x [expr {$sum_x + [$box xCenter]}]
  set sum_y [expr {$sum_y + [$box yCenter]}]
  incr sinks
}
if {$sinks == 0} {
  error "clock clk_core reaches no register"
}
set side [expr {round($clock_mux_region * $dbu)}]
set core_box [$block getCoreArea]
set north_limit [expr {[$core_box yMax] - round($band_north * $dbu) - $side}]
set low_x [expr {round($sum_x / $sinks) - $side / 2}]
set low_y [expr {min(round($sum_y / $sinks) - $side / 2, $north_limit)}]
set margin [expr {round([lindex $row_halo 0] * $dbu) + round($pin_keepout * $dbu)}]
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$low_x < [$box xMax] + $margin && [$box xMin] - $margin < $low_x + $side &&
        $low_y < [$box yMax] + $margin && [$box yMin] - $margin < $low_y + $side} {
      set low_y [expr {[$box yMin] - $margin - $side}]
      set moved 1
    }
  }
}
if {$low_y < [$core_box yMin] || $low_x < [$core_box xMin] || $low_x + $side > [$core_box xMax]} {
  error "no room for the clock mux near the clk_core centroid"
}
set region [odb::dbRegion_create $block clock_mux]
odb::dbBox_create $region $low_x $low_y [expr {$low_x + $side}] [expr {$low_y + $side}]
set group [odb::dbGroup_create $region clock_mux]
set mux_cells 0
foreach inst [$block getInsts] {
  if {[regexp "^$clock_mux_path\[./\]" [string map {\\ ""} [$inst getName]]]} {
    $group addInst $inst
    $inst setLocation [expr {$low_x + $side / 2}] [expr {$low_y + $side / 2}]
    incr mux_cells
  }
}
puts "clock mux: $mux_cells cells at ([expr {double($low_x) / $dbu}], [expr {double($low_y) / $dbu}]),\
  centroid of $sinks clk_core registers"

# MUX SOURCE PINS
# clk_fast and clk_slow drive nothing but the mux. Ordered with the other
# north pins they landed up to 185 um from it, and reaching its clock gates
# took 115 ps of the clk_core insertion budget at SS. They take the free
# tracks right above the box instead, where that way takes about 80 ps.
set mux_x [expr {double($low_x + $side / 2) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name clk_fast -layer $pin_layer_v -location [list [expr {$mux_x - 1.0}] $die_top] -force_to_die_boundary
place_pin -pin_name clk_slow -layer $pin_layer_v -location [list [expr {$mux_x + 1.0}] $die_top] -force_to_die_boundary

save_stage 4_place_initial
