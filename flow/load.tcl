set_thread_count $thread_count

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
# Two files of the fast RVT SIMPLE library hold the same library, so only
# the first of each group is read.
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# CONSTRAINTS
# An SDC object query that matches nothing stops the run, because the timer
# only warns and the constraint would silently cover less than it says.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error $message
  }
}

# Ports that check_setup may name, each for a stated reason. The three
# resets are asynchronous and bounded by set_max_delay alone, with no input
# delay. clk_core_out is the forwarded clock; its edge is held to the core's
# mean clock arrival by the clock measurement, not by an output delay.
set exempt_faults {
  {There are 3 input ports missing set_input_delay.}
  {There is 1 output port missing set_output_delay.}
  {There is 1 unconstrained endpoint.}
  rst_core_n rst_up_n rst_dn_n clk_core_out
}

proc check_constraints {} {
  set report [file join $::out_dir reports check_setup.rpt]
  check_setup -verbose > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set faults {}
  foreach line $lines {
    set text [string trim [regsub {^Warning: } [string trim $line] ""]]
    if {$text ne "" && [lsearch -exact $::exempt_faults $text] < 0} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    puts [join $lines "\n"]
    error "check_setup found faults, see $report"
  }
}

# The kit's clock wire estimate is far above M5's, where the tree will run.
proc load_timing {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
      }
    }
  }
}

# PINS
# Each edge's pins are spread evenly over their stretch of the edge. Once the
# cells are placed, they are ordered by where their logic lies along the edge.
proc spread_pins {names edge low high layer by_logic} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keyed {}
  foreach name [lsort -dictionary $names] {
    set net [[$block findBTerm $name] getNet]
    set sum 0.0
    set count 0
    if {$by_logic && $net ne "NULL"} {
      foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        set sum [expr {$sum + ($edge in {left right} ? [$box yCenter] : [$box xCenter])}]
        incr count
      }
    }
    lappend keyed [list $name [expr {$count ? $sum / $count : [llength $keyed]}]]
  }
  if {$by_logic} {
    set keyed [lsort -real -index 1 $keyed]
  }
  set step [expr {($high - $low) / [llength $keyed]}]
  set position [expr {$low + $step / 2}]
  foreach entry $keyed {
    switch $edge {
      left {set location [list 0 $position]}
      right {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
      bottom {set location [list $position 0]}
      top {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
    }
    place_pin -pin_name [lindex $entry 0] -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc place_block_pins {by_logic} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set keep $::pin_corner_keepout
  set sides [list \
    left {up_* clk_up rst_up_n} $keep [expr {$height - $keep}] $::pin_layer_h \
    right {dn_* clk_dn rst_dn_n} $keep [expr {$height - $keep}] $::pin_layer_h \
    bottom {fe_*} $keep [expr {$width / 2 - $keep}] $::pin_layer_v \
    bottom {eq_*} [expr {$width / 2 + $keep}] [expr {$width - $keep}] $::pin_layer_v \
    top {ahb_* hclk rst_ahb_n clk_fast clk_slow clk_core_out rst_core_n scan_en test_mode scan_in* scan_out*} \
      $keep [expr {$width - $keep}] $::pin_layer_v]
  set placed {}
  foreach {edge patterns low high layer} $sides {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    spread_pins $names $edge $low $high $layer $by_logic
    set placed [concat $placed $names]
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
      error "port [$term getName] has no edge"
    }
  }
}

proc save_stage {name} {
  write_db [file join $::out_dir $name.odb]
  write_def [file join $::out_dir $name.def]
}
