source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir 4_place_initial.odb]
read_constraints $sdc_files

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set plain_name [string map {\\ ""} [$inst getName]]
    set skip 0
    foreach path $scan_exclude {
      if {[regexp "^$path\[./\]" $plain_name]} {
        set skip 1
      }
    }
    if {!$skip} {
      dict set scan_flops [$inst getName] $inst
    }
  }
}
set clocks_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    dict lappend clocks_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set domains {}
dict for {name inst} $scan_flops {
  set clocks {}
  if {[dict exists $clocks_of $name]} {
    foreach clock [dict get $clocks_of $name] {
      if {$clock in $scan_clocks} {
        lappend clocks $clock
      }
    }
  }
  if {[llength $clocks] != 1} {
    error "scan flop $name has the scan clocks {$clocks}, expected one of $scan_clocks"
  }
  dict lappend domains [lindex $clocks 0] $inst
}

# CHAINS PER CLOCK
# Chains go to the clocks one by one, each time to the clock whose longest
# chain is longest, so the longest chain of the block is as short as it can be.
set chain_count {}
dict for {clock flops} $domains {
  dict set chain_count $clock 1
}
if {[dict size $chain_count] > $scan_chains} {
  error "[dict size $chain_count] scan clocks need more than $scan_chains chains"
}
for {set given [dict size $chain_count]} {$given < $scan_chains} {incr given} {
  set worst {}
  set worst_length -1
  dict for {clock count} $chain_count {
    set length [expr {int(ceil(double([llength [dict get $domains $clock]]) / $count))}]
    if {$length > $worst_length} {
      set worst $clock
      set worst_length $length
    }
  }
  dict incr chain_count $worst
}

# ORDER BY LOCATION
# Flops of a clock are walked in a serpentine over horizontal strips and the
# walk is cut into chains of equal length, so each chain covers one area.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($scan_strip * $dbu)}]
set chains {}
foreach clock $scan_clocks {
  if {![dict exists $domains $clock]} {
    continue
  }
  set flops [dict get $domains $clock]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set band [expr {[$box yMin] / $strip}]
    set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $band $x $inst]
  }
  set walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [dict get $chain_count $clock]
  set total [llength $walk]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members {}
    foreach entry [lrange $walk $start [expr {$start + $length - 1}]] {
      lappend members [lindex $entry 2]
    }
    lappend chains [list $clock $members]
    incr start $length
  }
}

# SYNCHRONIZER ENDS
# A chain must not end on the first stage of a synchronizer, whose data comes
# from another clock. Such a flop trades places with its predecessor.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
      if {[dict exists $::clocks_of $driver] && $clock ni [dict get $::clocks_of $driver]} {
        return 1
      }
    }
  }
  return 0
}

# STITCH
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      return
    }
    set driver [$term getInst]
  }
  if {$driver eq {} || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

# The constraints time each chain's ports against the chain's clock, so the
# chains must come out in the order that they list.
set stitched [lmap chain $chains {lindex $chain 0}]
if {$stitched ne $scan_chain_clocks} {
  error "chain clocks {$stitched} differ from the constraints' {$scan_chain_clocks}"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set record [open [file join $out_dir scan_chains.txt] w]
set index 0
foreach chain $chains {
  lassign $chain clock members
  set last [expr {[llength $members] - 1}]
  if {[first_stage [lindex $members $last] $clock]} {
    set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
  }
  if {[first_stage [lindex $members $last] $clock]} {
    error "chain $index ends on a synchronizer's first stage"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$inst getId]_qn]
      $output connect $net
    }
  }

  # The netlist ties the scan output low. The tie and its port buffer go once
  # nothing else hangs on them.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_dead $tied
  }
  # Each scan output leaves through an AND gate with scan_en and a port
  # buffer, so that no chain shares a net with a functional port, and the
  # port stays low in the functional modes instead of carrying the last
  # register across domains.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect $gated_net
  set out_net [odb::dbNet_create $block scan_out_$index]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  # The gate stands by the last flop and the buffer by the pin, so that the
  # port's wire is short; run 12 had 323 ps of slew with both by the flop.
  set last_box [[lindex $members end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  set buffer_x [expr {min(max([$pin_box xCenter], [$core_box xMin]), [$core_box xMax] - 1000)}]
  set buffer_y [expr {min(max([$pin_box yCenter], [$core_box yMin]), [$core_box yMax] - 1000)}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  puts $record "chain $index clock $clock length [llength $members]"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
  puts "scan chain $index: $clock, [llength $members] flops"
  incr index
}
close $record
global_connect
check_supplies

save_stage 5_scan_stitch
