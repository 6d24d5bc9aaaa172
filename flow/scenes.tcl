# TIMING SCENES
# From clock tree synthesis on, every mode is timed at the slow and the fast
# corner in one session. The fast libraries are read after the slow ones, so
# the cells keep the slow libraries' pins, and each scene takes its delays
# from the libraries that it names. The macros have a typical view only,
# which both corners share. Two files of the fast RVT SIMPLE library hold the
# same library, so only the first is read.
proc corner_libraries {corner} {
  set files {}
  foreach vt $::vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::macro_masters {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  return $files
}

# Modes and scenes come before the constraints, so that the port budgets of
# each mode see every scene once the tree is built.
proc load_scenes {} {
  foreach scene_corner $::scene_corners {
    if {$scene_corner ne $::corner} {
      foreach lib [lrange [corner_libraries $scene_corner] 0 end-[llength $::macro_masters]] {
        read_liberty $lib
      }
    }
  }
  foreach mode $::modes {
    set_mode $mode
  }
  foreach mode $::modes {
    foreach scene_corner $::scene_corners {
      define_scene [scene_name $mode $scene_corner] -mode $mode -liberty [corner_libraries $scene_corner]
    }
  }
}

proc scene_name {mode scene_corner} {
  return ${mode}_[string tolower $scene_corner]
}

proc read_modes {} {
  foreach mode $::modes {
    set_mode $mode
    read_constraints [list [file join constraints ${::design}_${mode}.sdc]]
  }
  set_mode [lindex $::modes 0]
}

# SCAN ENABLE TREE
# scan_en is a constant by case analysis in every mode, so the timer gives
# its buffer tree no slew, and repair leaves the tree as the fanout and load
# repair built it. The slew at the scan flops still counts: 599 ps at SS in
# run 19, against the Liberty's 320 ps, behind small inverters whose nets
# read 154 ps at global route. The case analysis is lifted in every mode for
# the commands given, and then set again to the value that each mode's
# constraints give.
proc scan_enable_case {mode} {
  set file [file join constraints ${::design}_${mode}.sdc]
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {\nset_case_analysis ([01]) \[get_ports scan_en\]} $text -> value]} {
    error "$file sets no case analysis on scan_en"
  }
  return $value
}

proc with_scan_enable_free {script} {
  set values {}
  foreach mode $::modes {
    lappend values $mode [scan_enable_case $mode]
  }
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set status [catch {uplevel 1 $script} result options]
  foreach {mode value} $values {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode [lindex $::modes 0]
  return -options $options $result
}

proc scene_names {} {
  return [lmap scene [get_scenes] {get_name $scene}]
}

proc propagate_clocks {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::modes 0]
}

# CLOCK ARRIVALS
# The arrival of a clock's rising edge at each pin, midway between the early
# and the late arrival, as the sign-off helper counts it. Where the edge
# reaches a pin inverted, its falling arrival counts. A pin that the edge
# does not reach is left out.
proc clock_arrivals {clock scene pins} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    set fields [string range $text [expr {$at + [string length $head]}] end]
    if {[scan $fields %f:%f early late] == 2 ||
        [scan $fields "%*s f %f:%f" early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# SLACK BY SCENE
proc report_scenes {file} {
  set lines [list [format "%-14s %10s %12s %10s %12s" scene "setup ps" "setup TNS" "hold ps" "hold TNS"]]
  foreach name [scene_names] {
    set scene [sta::find_scene $name]
    lappend lines [format "%-14s %10.1f %12.1f %10.1f %12.1f" $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
