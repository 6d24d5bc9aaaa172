source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ECO_THREADS)
set base_dir $::env(ECO_BASE)
read_db [file join $base_dir final.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join $out_dir reports]
file mkdir $reports

# CHANGE LIST
set handle [open $::env(ECO_CHANGES)]
set change [string trim [read $handle]]
close $handle

# The change list names objects as the netlist writer does, where an escaped
# name keeps its brackets escaped; a bus bit of a port does not.
proc find_object {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {\\[ [ \\] ]} $name]]
  }
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# CHECK BEFORE ANY EDIT
set new_nets [dict get $change nets]
set faults {}
proc check_net {name} {
  if {[lsearch -exact -sorted $::new_net_order $name] < 0 && [find_object Net $name] eq "NULL"} {
    lappend ::faults "net $name is not in the database"
  }
}
proc check_pin {instance pin} {
  set inst [find_object Inst $instance]
  if {$inst eq "NULL"} {
    lappend ::faults "instance $instance is not in the database"
  } elseif {[$inst findITerm $pin] eq "NULL"} {
    lappend ::faults "instance $instance ([[$inst getMaster] getName]) has no pin $pin"
  }
}
proc check_master {name master pins} {
  set found [$::db findMaster $master]
  if {$found eq "NULL"} {
    lappend ::faults "$name: no master $master"
    return
  }
  if {[find_object Inst $name] ne "NULL"} {
    lappend ::faults "$name is already in the database"
  }
  dict for {pin net} $pins {
    if {[$found findMTerm $pin] eq "NULL"} {
      lappend ::faults "$name: $master has no pin $pin"
    }
    check_net $net
  }
}

set new_net_order [lsort $new_nets]
foreach name $new_nets {
  if {[find_object Net $name] ne "NULL"} {
    lappend faults "net $name is already in the database"
  }
}
foreach cell [dict get $change cells] {
  check_master [dict get $cell name] [dict get $cell master] [dict get $cell pins]
}
foreach register [dict get $change registers_added] {
  check_master [dict get $register name] [dict get $register master] [dict get $register pins]
  foreach sibling [dict get $register clock siblings] {
    check_pin [dict get $sibling instance] [dict get $sibling pin]
  }
}
foreach output [dict get $change outputs] {
  check_pin [dict get $output instance] [dict get $output pin]
}
foreach endpoint [dict get $change endpoints] {
  if {[dict exists $endpoint port]} {
    if {[$block findBTerm [dict get $endpoint port]] eq "NULL"} {
      lappend faults "port [dict get $endpoint port] is not in the database"
    }
  } else {
    check_pin [dict get $endpoint instance] [dict get $endpoint pin]
  }
  check_net [dict get $endpoint net]
}
foreach register [dict get $change registers_removed] {
  set inst [find_object Inst [dict get $register name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    lappend faults "removed register [dict get $register name] is not a register of the database"
  }
}
if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 19] "\n"]
  error "the change list does not fit the database: [llength $faults] faults"
}

# NETS
set touched {}
set created {}
foreach name $new_nets {
  dict set created $name [odb::dbNet_create $block $name]
  dict set touched $name 1
}
proc net_of {name} {
  if {[dict exists $::created $name]} {
    return [dict get $::created $name]
  }
  return [find_object Net $name]
}
# PORT BUFFERS
# Port nets are kept from repair (stage 6), so a new input pin never joins
# one. It takes the port buffer's output instead, and an input port that
# release 1.0 left unread gets a buffer of its own at its pin, as stage 6
# gives every input that meets logic.
set port_buffer_pattern {^(input|output)[0-9]+$|^port_buffer_}
set port_buffers {}
proc input_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return ""
}
proc buffered_net {net} {
  set name [$net getName]
  if {[dict exists $::port_buffers $name]} {
    return [dict get $::port_buffers $name]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp $::port_buffer_pattern [$inst getName]] && [$iterm isInputSignal]} {
      set out [[$inst findITerm Y] getNet]
      dict set ::port_buffers $name $out
      return $out
    }
  }
  set prefix [dict get $::change prefix]
  set index [dict size $::port_buffers]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer] ${prefix}port_buffer_$index]
  set out [odb::dbNet_create $::block ${prefix}port_net_$index]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  [$buffer findITerm Y] connect $out
  set pin [[input_port $net] getBBox]
  set core [$::block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  dict set ::touched $name 1
  dict set ::touched [$out getName] 1
  dict set ::port_buffers $name $out
  puts "port [[input_port $net] getName]: buffer [$buffer getName] added"
  return $out
}

proc attach {term name} {
  set net [net_of $name]
  if {[$net isDoNotTouch] && [input_port $net] ne "" && [$term isInputSignal]} {
    set net [buffered_net $net]
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}

# Outputs of kept registers and macros that the database left open.
foreach output [dict get $change outputs] {
  attach [[find_object Inst [dict get $output instance]] findITerm [dict get $output pin]] [dict get $output net]
}

# NEW CELLS
set added {}
proc create_cell {entry} {
  set inst [odb::dbInst_create $::block [$::db findMaster [dict get $entry master]] [dict get $entry name]]
  dict for {pin net} [dict get $entry pins] {
    attach [$inst findITerm $pin] $net
  }
  lappend ::added $inst
  return $inst
}
foreach cell [dict get $change cells] {
  create_cell $cell
}

# ADDED REGISTERS
# Each takes the clock leaf of the nearest register of its unit and clock,
# measured from the placed cells that its data and loads reach within two
# nets through new cells.
proc reach_centroid {inst} {
  set seen [dict create $inst 1]
  set front [list $inst]
  set points {}
  for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
      foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $seen $other_inst]} {
            continue
          }
          dict set seen $other_inst 1
          if {[$other_inst isPlaced]} {
            lappend points [[$other_inst getBBox] xCenter] [[$other_inst getBBox] yCenter]
          } else {
            lappend next $other_inst
          }
        }
      }
    }
    set front $next
  }
  return $points
}

# A plain flop is added as the scan flop of its drive and Vt, as stage 3 gives
# release 1.0's flops. Its scan pins stay open until stage 14 stitches it in.
proc scan_twin {entry} {
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_([A-Z]+)$} [dict get $entry master] -> plain vt]} {
    return $entry
  }
  set name [string map {\\ ""} [dict get $entry name]]
  foreach path $::scan_exclude {
    if {[regexp "^$path\[./\]" $name]} {
      return $entry
    }
  }
  dict set entry master [dict get $::scan_masters $plain]_ASAP7_75t_$vt
  return $entry
}

set clock_leaves {}
set scan_added 0
foreach register [dict get $change registers_added] {
  set register [scan_twin $register]
  if {[regexp {^SDFH} [dict get $register master]]} {
    incr scan_added
  }
  set inst [create_cell $register]
  set points [reach_centroid $inst]
  set siblings {}
  foreach sibling [dict get $register clock siblings] {
    set other [find_object Inst [dict get $sibling instance]]
    lappend siblings [list $other [dict get $sibling pin]]
    if {[llength $points] == 0} {
      lappend points [[$other getBBox] xCenter] [[$other getBBox] yCenter]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x * 2 / [llength $points]}]
  set y [expr {$sum_y * 2 / [llength $points]}]
  set best {}
  foreach entry $siblings {
    lassign $entry other pin
    set box [$other getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $other $pin]
    }
  }
  lassign $best distance other pin
  set leaf [[$other findITerm $pin] getNet]
  if {$leaf eq "NULL"} {
    error "register [$other getName] has no clock net for [dict get $register name]"
  }
  [$inst findITerm [dict get $register clock pin]] connect $leaf
  dict set touched [$leaf getName] 1
  lappend clock_leaves [format "%s clock %s from %s, %.1f um away" [$inst getName] [$leaf getName] \
    [$other getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# CHANGED ENDPOINTS
set old_nets {}
set endpoints 0
foreach endpoint [dict get $change endpoints] {
  if {[dict exists $endpoint port]} {
    set term [$block findBTerm [dict get $endpoint port]]
  } else {
    set term [[find_object Inst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]]
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    dict set touched [$old getName] 1
    $term disconnect
  }
  attach $term [dict get $endpoint net]
  incr endpoints
}

# SWEEP
# Logic left without loads goes, back to the boundary points. Clock tree
# cells, ties, fill, taps, scan wiring and port buffers are never swept: the
# first three are not plain logic, and the others are kept from repair.
set swept {}
set removed_cells {}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch] ||
      [regexp {^(input|output)[0-9]+$|^port_buffer_|^scan_out_(gate|buffer)_} [$inst getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$term isOutputSignal] && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return 1
}

proc sweep {nets} {
  set pending {}
  foreach net $nets {
    lappend pending [$net getName]
  }
  while {[llength $pending] > 0} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {} || ![sweepable $driver]} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset ::touched $name
      }
      continue
    }
    set inputs {}
    set outputs {}
    foreach term [$driver getITerms] {
      set other [$term getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isOutputSignal]} {
        lappend outputs $other
      } else {
        lappend inputs [$other getName]
      }
    }
    dict incr ::swept [[$driver getMaster] getName]
    lappend ::removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      dict unset ::touched [$output getName]
      odb::dbNet_destroy $output
    }
    foreach input $inputs {
      dict set ::touched $input 1
      lappend pending $input
    }
  }
}
sweep $old_nets

# REMOVED REGISTERS
# A removed flop's scan successor, found through buffers and inverters on its
# output, is moved onto the flop's own scan input, so that its chain closes
# around it. Anything else still on the output means that the change list
# missed a reader of the register.
proc scan_successors {net} {
  set found {}
  set dead {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found $term
      } elseif {[regexp {^scan_out_gate_} [$inst getName]] && $pin eq "A"} {
        lappend found $term
      } elseif {[regexp {^(BUF|HB|INV)} $master] && ![$inst isDoNotTouch]} {
        lappend dead $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        error "removed register drives [$inst getName]/$pin ($master) besides its scan chain"
      }
    }
  }
  return [list $found $dead]
}

set removed_names {}
set scan_removed 0

# Their data logic goes first, for every removed register, since a held
# register reads its own output and registers removed together may read each
# other's (the mends remove two that hold one flag between them).
set removed_insts {}
foreach register [dict get $change registers_removed] {
  set inst [find_object Inst [dict get $register name]]
  lappend removed_insts $inst
  set data {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term isOutputSignal] ||
        [[$term getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    dict set touched [$net getName] 1
    lappend data $net
    $term disconnect
  }
  sweep $data
}

foreach inst $removed_insts {
  set name [$inst getName]
  set output [[$inst findITerm QN] getNet]
  set scan_in [$inst findITerm SI]
  set dead {}
  if {$output ne "NULL"} {
    lassign [scan_successors $output] successors dead
  }
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    incr scan_removed
    set source [$scan_in getNet]
    foreach term $successors {
      dict set touched [[$term getNet] getName] 1
      $term disconnect
      $term connect $source
    }
    dict set touched [$source getName] 1
  } elseif {$output ne "NULL" && [llength $successors] > 0} {
    error "register $name has scan successors but no scan input"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  lappend removed_names $name
  lappend removed_cells $name
  set dead_nets {}
  if {$output ne "NULL"} {
    lappend dead_nets $output
  }
  foreach cell $dead {
    lappend dead_nets [[$cell findITerm Y] getNet]
  }
  sweep $dead_nets
}

# SCAN CHAIN RECORD
set handle [open [file join $base_dir scan_chains.txt]]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)$} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
  } elseif {[llength $chains] > 0} {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list [string trim $line]]]
  }
}
set mended 0
# Stage 14 stitches the added flops into these chains and writes the final
# record.
set handle [open [file join $out_dir scan_chains_netlist.txt] w]
foreach chain $chains {
  lassign $chain index clock members
  set kept {}
  foreach member $members {
    if {[lsearch -exact $removed_names $member] >= 0} {
      incr mended
    } else {
      lappend kept $member
    }
  }
  puts $handle "chain $index clock $clock length [llength $kept]"
  foreach member $kept {
    puts $handle "  $member"
  }
}
close $handle
if {$mended != $scan_removed} {
  error "$scan_removed removed scan flops, but $mended found in the chain record"
}

# TOUCHED NETS
set handle [open [file join $out_dir eco_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

set handle [open [file join $reports eco_removed.txt] w]
puts $handle [join $removed_cells "\n"]
close $handle

# REPORT
global_connect
check_supplies
set handle [open [file join $reports eco_netlist.rpt] w]
set lines [list \
  "endpoints reconnected $endpoints" \
  "cells added [llength [dict get $change cells]]" \
  "registers added [llength [dict get $change registers_added]], $scan_added of them scan flops" \
  "registers removed [llength $removed_names], $mended of them taken out of their chains" \
  "cells swept [tcl::mathop::+ 0 {*}[dict values $swept]]" \
  "nets touched [dict size $touched]"]
foreach line $clock_leaves {
  lappend lines "added register $line"
}
foreach name $removed_names {
  lappend lines "removed register $name"
}
dict for {master count} $swept {
  lappend lines "swept $master $count"
}
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

save_stage 13_eco_netlist
