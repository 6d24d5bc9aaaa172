source flow/config.tcl
source flow/load.tcl
source flow/scenes.tcl

# LIMITS
# The specification's insertion from the clock pin (through the mux for
# clk_core) and skew over the flops and macro clock pins, in ps, and the
# largest offset of the forwarded clock from the mean arrival at the core's
# flops. CLOCK_LIMITS and CLOCK_OUT_LIMIT replace them for a trial.
set limits {clk_core {400 80} clk_up {350 80} clk_dn {350 80} hclk {350 80}}
set out_limit 80
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}
if {[info exists ::env(CLOCK_OUT_LIMIT)]} {
  set out_limit $::env(CLOCK_OUT_LIMIT)
}
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : [file join $out_dir reports clock_report.rpt]}]

# DESIGN
read_db $::env(CLOCK_DB)
load_scenes
read_modes
load_timing
propagate_clocks
switch $parasitics {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extracted {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules}
  default {error "CLOCK_PARASITICS must be placement, global_routing or extracted"}
}

set lines {}
set faults {}
proc note {line} {
  lappend ::lines $line
  puts $line
}
proc fault {text} {
  lappend ::faults $text
}

# TREE PRESENCE
# A sink whose clock net is driven straight from the clock's port or root
# pin has no tree above it, so its arrival says nothing about the tree.
proc bare_sinks {clock pins} {
  set count 0
  foreach source [get_property [get_clocks $clock] sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    set net [expr {$port ne "NULL" ? [$port getNet] : [[sta::sta_to_db_pin $source] getNet]}]
    foreach pin $pins {
      if {[[sta::sta_to_db_pin $pin] getNet] eq $net} {
        incr count
      }
    }
  }
  return $count
}

# MEASUREMENT
proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

note [format "%-10s %-6s %-9s %6s %6s %8s %8s %8s %9s %7s  %s" \
  mode corner clock sinks macros earliest latest skew "limit" "flops" result]
set offsets {}
foreach mode $modes {
  set_mode $mode
  foreach clock [dict keys $limits] {
    lassign [dict get $limits $clock] insertion_limit skew_limit
    if {[llength [get_clocks -quiet $clock]] == 0} {
      fault "$mode: clock $clock is missing"
      continue
    }
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      fault "$mode: clock $clock reaches no sink"
      continue
    }
    set bare [bare_sinks $clock $pins]
    if {$bare > 0} {
      fault "$mode: $bare sinks of $clock hang on its source net, so it has no tree"
    }
    set macro_pins {}
    foreach pin $pins {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_pins [get_full_name $pin]
      }
    }
    foreach scene_corner $scene_corners {
      set scene [scene_name $mode $scene_corner]
      set arrivals [clock_arrivals $clock $scene $pins]
      set missing [expr {[llength $pins] - [dict size $arrivals]}]
      if {$missing > 0} {
        fault "$scene: $missing sinks of $clock have no arrival"
      }
      if {[dict size $arrivals] == 0} {
        continue
      }
      set flops [dict filter $arrivals script {pin time} {expr {$pin ni $macro_pins}}]
      lassign [stats [dict values $arrivals]] earliest latest
      lassign [stats [dict values $flops]] flop_earliest flop_latest flop_mean
      set skew [expr {$latest - $earliest}]
      set result pass
      if {$latest > $insertion_limit} {
        set result FAIL
        fault [format "%s: %s insertion %.1f ps over %s ps" $scene $clock $latest $insertion_limit]
      }
      if {$skew > $skew_limit} {
        set result FAIL
        fault [format "%s: %s skew %.1f ps over %s ps" $scene $clock $skew $skew_limit]
      }
      note [format "%-10s %-6s %-9s %6d %6d %8.1f %8.1f %8.1f %4s/%-4s %7.1f  %s" \
        $mode [string tolower $scene_corner] $clock [dict size $arrivals] [llength $macro_pins] \
        $earliest $latest $skew $insertion_limit $skew_limit $flop_mean $result]
      if {$clock eq "clk_core"} {
        dict set offsets $scene [list $mode $scene_corner $flop_mean]
      }
    }
  }
}

# FORWARDED CLOCK
note ""
note [format "%-10s %-6s %12s %12s %8s %6s  %s" mode corner clk_core_out "flop mean" offset "limit" result]
dict for {scene entry} $offsets {
  lassign $entry mode scene_corner mean
  set_mode $mode
  set port [get_ports clk_core_out]
  set arrival [clock_arrivals clk_core_out $scene [list $port]]
  if {[dict size $arrival] == 0} {
    set arrival [clock_arrivals clk_core $scene [list $port]]
  }
  if {[dict size $arrival] == 0} {
    fault "$scene: clk_core_out has no arrival"
    continue
  }
  set time [lindex [dict values $arrival] 0]
  set offset [expr {$time - $mean}]
  set result pass
  if {abs($offset) > $out_limit} {
    set result FAIL
    fault [format "%s: clk_core_out %.1f ps from the flops' mean, over %s ps" $scene $offset $out_limit]
  }
  note [format "%-10s %-6s %12.1f %12.1f %8.1f %6s  %s" $mode [string tolower $scene_corner] $time $mean $offset $out_limit $result]
}

# VERDICT
note ""
note "clocks measured on [file tail $::env(CLOCK_DB)], parasitics by $parasitics, arrivals midway between early and late"
foreach text $faults {
  note "FAIL $text"
}
note [expr {[llength $faults] ? "clock report: [llength $faults] faults" : "clock report: pass"}]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
exit [expr {[llength $faults] > 0}]
