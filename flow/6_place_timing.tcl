source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir 5_scan_stitch.odb]
read_constraints $sdc_files
load_timing

# TIMING-DRIVEN PLACEMENT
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
foreach name {clk_fast clk_slow clk_up clk_dn hclk clk_core_out} {
  unbuffer_port $name
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
      error "clock port $name is still buffered"
    }
  }
}

# Setup repair removed two port buffers in run 10, so they are kept from
# here on; the nets behind them can still be buffered.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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
