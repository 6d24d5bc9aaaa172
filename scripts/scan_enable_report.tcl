source flow/config.tcl
if {[info exists ::env(SCAN_ENABLE_THREADS)]} {
  set thread_count $::env(SCAN_ENABLE_THREADS)
}
source flow/load.tcl
source flow/scenes.tcl

# SETTINGS
set database $::env(SCAN_ENABLE_DB)
set port_name [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set report_file [expr {[info exists ::env(SCAN_ENABLE_REPORT)] ? $::env(SCAN_ENABLE_REPORT) : [file join $out_dir reports scan_enable.rpt]}]
file mkdir [file dirname $report_file]

set lines {}
set faults {}
proc note {line} {
  lappend ::lines $line
  puts $line
}
proc fault {text} {
  lappend ::faults $text
}
proc finish {} {
  foreach text $::faults {
    note "FAIL $text"
  }
  note [expr {[llength $::faults] ? "scan enable report: [llength $::faults] faults" : "scan enable report: pass"}]
  set handle [open $::report_file w]
  puts $handle [join $::lines "\n"]
  close $handle
  exit [expr {[llength $::faults] > 0}]
}

# DESIGN
if {![file readable $database]} {
  fault "cannot read $database"
  finish
}
read_db $database
set block [ord::get_db_block]
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
  fault "no input port $port_name with a net in [file tail $database]"
  finish
}

# FAN-OUT TREE
# The port's net is walked through every buffer and inverter. Any other
# input pin that it reaches is a load.
set tree_cells 0
set depth 0
set drivers [list [get_full_name [get_ports $port_name]]]
set loads {}
set stack [list [list [$port getNet] 0]]
while {[llength $stack] > 0} {
  set stack [lassign $stack entry]
  lassign $entry net level
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [expr {$level + 1}]]
          lappend drivers [get_full_name [sta::db_to_sta_pin $output]]
        }
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set group "scan flop SE"
    } elseif {[string match ICG* $master]} {
      set group "clock gate SE"
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      set group "scan-out gate"
    } else {
      set group "other"
    }
    dict lappend loads $group [sta::db_to_sta_pin $term]
    set depth [expr {max($depth, $level)}]
  }
}
if {[dict size $loads] == 0} {
  fault "$port_name drives no load"
  finish
}
if {[llength [get_ports -quiet scan_out*]] > 0} {
  dict set loads "scan_out port" [get_ports scan_out*]
}

# TIMING WITHOUT CLOCKS
# A mode of its own with no constraints but the port's driver, the output
# load and the derates of the modes. The modes hold scan_en by case
# analysis, so it is timed in none of them.
set modes {scan_enable}
load_scenes
load_timing
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $port_name]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Every net of the tree must carry extracted wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  dict set unannotated [string trim $line] 1
}
set bare [llength [lmap name $drivers {expr {[dict exists $unannotated $name] ? $name : [continue]}}]]
if {$bare > 0} {
  fault "$bare drivers of the $port_name tree have no parasitics"
}

# MEASUREMENT
# Early and late arrival at each load, rising and falling, counted from the
# port's edge, and the largest slew there. A load pin hangs on the tree
# alone, so its arrivals are the port's.
proc measure {scene pins} {
  set results {}
  foreach pin $pins {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late] ||
        ![string is double -strict $rise_early] || ![string is double -strict $rise_late] ||
        ![string is double -strict $fall_early] || ![string is double -strict $fall_late]} {
      fault "$scene: no arrival parsed at $name: [string trim $text]"
      continue
    }
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^\s+(\S+):(\S+)\s+v\s+(\S+):(\S+)} $text -> -> rise_slew -> fall_slew] ||
        ![string is double -strict $rise_slew] || ![string is double -strict $fall_slew]} {
      fault "$scene: no slew parsed at $name: [string trim $text]"
      continue
    }
    lappend results [list $pin [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}] \
      [expr {max($rise_slew, $fall_slew)}]]
  }
  return [worst_of $results]
}

# A scan_out port also sees its chain's last flop, which the clock ports
# reach as plain inputs here, so only paths from the port count.
proc measure_paths {scene port pins} {
  set results {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set found {}
    foreach delay {min max} {
      with_output_to_variable text [list report_checks -unconstrained -scenes $scene -path_delay $delay \
        -from [get_ports $port] -to $pin -fields {slew} -digits 3]
      set line {}
      foreach candidate [split $text "\n"] {
        if {[string first " $name (out)" $candidate] >= 0} {
          set line $candidate
        }
      }
      if {![regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+[\^v]\s} $line -> slew time] ||
          ![string is double -strict $slew] || ![string is double -strict $time]} {
        fault "$scene: no $delay path parsed from $port to $name"
        break
      }
      lappend found $time $slew
    }
    if {[llength $found] == 4} {
      lassign $found early -> late slew
      lappend results [list $pin $early $late $slew]
    }
  }
  return [worst_of $results]
}

proc worst_of {results} {
  if {[llength $results] == 0} {
    return {}
  }
  set earliest [tcl::mathfunc::min {*}[lmap entry $results {lindex $entry 1}]]
  set latest [tcl::mathfunc::max {*}[lmap entry $results {lindex $entry 2}]]
  set slew [tcl::mathfunc::max {*}[lmap entry $results {lindex $entry 3}]]
  set worst [lindex [lsort -real -decreasing -index 2 $results] 0 0]
  return [list $earliest $latest $slew $worst]
}

note "$port_name fan-out on $database, parasitics extracted, no clocks or case analysis"
note "port driven by BUFx4_ASAP7_75t_R, outputs loaded with 5 fF, derates 0.95 early and 1.05 late; times in ps from the port's edge"
note "tree: $tree_cells buffers and inverters, up to $depth of them between the port and a load"
note ""
note [format "%-6s %-15s %6s %9s %9s %9s  %s" corner loads count earliest latest slew "latest at"]
set required [list "scan flop SE" "clock gate SE" "scan-out gate" "scan_out port"]
set paths {}
foreach scene_corner $scene_corners {
  set scene [scene_name scan_enable $scene_corner]
  set scene_worst {}
  set scene_latest {}
  foreach group [concat $required [lmap key [dict keys $loads] {expr {$key in $required ? [continue] : $key}}]] {
    if {![dict exists $loads $group]} {
      fault "$scene: no $group among the loads of $port_name"
      continue
    }
    set pins [dict get $loads $group]
    if {$group eq "scan_out port"} {
      set measured [measure_paths $scene $port_name $pins]
    } else {
      set measured [measure $scene $pins]
    }
    lassign $measured earliest latest slew worst
    if {$latest eq ""} {
      fault "$scene: no $group measured"
      continue
    }
    note [format "%-6s %-15s %6d %9.1f %9.1f %9.1f  %s" [string tolower $scene_corner] $group [llength $pins] \
      $earliest $latest $slew [get_full_name $worst]]
    if {$group ne "scan_out port" && ($scene_latest eq "" || $latest > $scene_latest)} {
      set scene_latest $latest
      set scene_worst $worst
    }
  }
  if {$scene_worst ne ""} {
    with_output_to_variable text [list report_checks -unconstrained -scenes $scene -from [get_ports $port_name] \
      -through $scene_worst -fields {slew cap fanout} -digits 1]
    if {[string first "data arrival time" $text] < 0} {
      fault "$scene: no path report to [get_full_name $scene_worst]"
    }
    lappend paths "" "worst load, [string tolower $scene_corner]:" [string trimright $text]
  }
}
foreach line $paths {
  note $line
}
note ""
if {[dict exists $loads other]} {
  fault "[llength [dict get $loads other]] loads are neither scan flops, clock gates nor scan-out gates"
}
set gates [expr {[dict exists $loads "scan-out gate"] ? [llength [dict get $loads "scan-out gate"]] : 0}]
if {$gates != $scan_chains} {
  fault "$gates scan-out gates among the loads, expected $scan_chains"
}
finish
