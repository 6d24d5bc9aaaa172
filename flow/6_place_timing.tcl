source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir 5_scan_stitch.odb]
read_constraints $sdc_files
load_timing

# TIMING-DRIVEN PLACEMENT
# The placer swells cells where its own global routes run short of capacity.
# It is given the capacity that global routing will keep, since against the
# full capacity it left the Gram bank's and chain adder's logic packed under
# the Gram row, 565 tracks over the reserve at global routing (run 13).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# PORT BUFFERS
# Every data port gets a buffer of its own next to its pin, so that no
# register or gate sees the port's wire or load. Clock ports keep their nets
# for the tree builder, and clk_core_out is tapped from the tree later.
proc unbuffer_port {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
      continue
    }
    set pin [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]
    set other [[$buffer findITerm $pin] getNet]
    set original [$port_net getName]
    odb::dbInst_destroy $buffer
    $port disconnect
    odb::dbNet_destroy $port_net
    $port connect $other
    $other rename $original
    puts "port $name: buffer taken out"
    return
  }
}

buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name $clock_ports {
  unbuffer_port $name
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
      error "clock port $name is still buffered"
    }
  }
}

# buffer_ports left ahb_hsize[0] and fe_tuser[1] without a buffer (run 11),
# so each input that still meets logic gets one here. Buffers and port nets
# are then kept from repair, whose restructuring otherwise hangs new gates
# on a port net; the nets behind the buffers can still be buffered.
set port_buffer_pattern {^(input|output)[0-9]+$|^port_buffer_|^scan_out_buffer_}
set added 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getName] in $clock_ports || $net eq "NULL" ||
      [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loose 0
  foreach iterm [$net getITerms] {
    if {![regexp $port_buffer_pattern [[$iterm getInst] getName]]} {
      incr loose
    }
  }
  if {$loose > 0 && [$port getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$added
    incr added
  } elseif {$loose > 0} {
    puts "output [$port getName] meets logic without a buffer"
  }
}
puts "port buffers added after buffer_ports: $added"
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} &&
      [$port getName] ni $clock_ports} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[regexp $port_buffer_pattern [[$iterm getInst] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

# PORT BUFFERS AT THEIR PINS
# Timing-driven placement had pulled the buffers of high-fanout inputs up to
# 36 um into the core (run 13), which leaves a long port wire to the top's
# driver or load. Each buffer is put by its pin and kept there; the net
# behind it is buffered by the repair below.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set kept {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core_box xMin]), [$core_box xMax] - 1000)}]
  set y [expr {min(max([$pin_box yCenter], [$core_box yMin]), [$core_box yMax] - 1000)}]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[regexp $port_buffer_pattern [$buffer getName]]} {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend kept $buffer
    }
  }
}
detailed_placement
foreach buffer $kept {
  $buffer setPlacementStatus FIRM
}
puts "port buffers kept by their pins: [llength $kept]"

# ELECTRICAL REPAIR
# High-fanout nets, slew and capacitance are mended before the cells are legalized.
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Paths are repaired against ideal clocks here; the tree's own skew is taken
# up after clock tree synthesis.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
set reports [file join $out_dir reports]
estimate_parasitics -placement
report_design_area > [file join $reports placed_area.rpt]
report_cell_usage > [file join $reports placed_cells.rpt]
report_tns > [file join $reports placed_timing.rpt]
report_wns >> [file join $reports placed_timing.rpt]
report_worst_slack -max >> [file join $reports placed_timing.rpt]
report_worst_slack -min >> [file join $reports placed_timing.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> [file join $reports placed_timing.rpt]

# OUTPUTS
save_stage ${design}_placed
write_verilog -remove_cells [list $tap_cell] [file join $out_dir ${design}_placed.v]
