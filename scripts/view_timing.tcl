source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

set session $::env(VIEW_SESSION)
set view_mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set check_dir $::env(VIEW_CHECK_DIR)
set case ${view_mode}_[string tolower $corner]
set flat_table [file join $check_dir flat_$case.ports]
set top_table [file join $check_dir top_$case.ports]
sta::set_thread_count 1

# NAMES OF SDC OBJECTS
# A recorded argument that holds timer objects is kept as {TYPE NAME...}, so
# that the top session can find the same ports and clocks by name.
proc object_names {value} {
  set names {}
  set type ""
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return $value
    }
    set type $kind
    if {$kind in {Pin Port Instance Net}} {
      lappend names [get_full_name $item]
      set ::named_objects([get_full_name $item]) $item
    } else {
      lappend names [get_name $item]
    }
  }
  if {$type eq ""} {
    return $value
  }
  return [list $type {*}$names]
}

# Options that take a value, then flags, then the positional words.
proc split_options {command words valued flags} {
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $valued} {
      incr index
      dict set options $word [lindex $words $index]
    } elseif {$word in $flags} {
      dict set options $word 1
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: option $word is not handled by the view check"
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

proc object_list {value type} {
  if {[lindex $value 0] ne $type} {
    error "expected $type objects, found '$value'"
  }
  return [lrange $value 1 end]
}

proc ps {value} {
  if {$value eq "INF" || $value eq "-INF"} {
    return none
  }
  return [format %.3f $value]
}

# Early and late arrival of a rising clock edge at a pin, for the first of
# the clocks named that reaches it. A recorded pin is passed as its object,
# because names with brackets do not match as patterns.
proc rise_arrival {clocks pin} {
  set object [expr {[info exists ::named_objects($pin)] ? $::named_objects($pin) : $pin}]
  with_output_to_variable text [list report_arrival -digits 3 $object]
  foreach clock $clocks {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return [list $early $late]
    }
  }
  error "no rising edge of [join $clocks " or "] at $pin: [string trim $text]"
}

# Worst setup and hold slack of the paths through each port, clock inputs
# left out.
proc port_slacks {clock_ports} {
  set found {}
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name ni $clock_ports} {
        dict set found $name [list $direction [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]]
      }
    }
  }
  return $found
}

proc clock_ports {records} {
  set ports {}
  foreach record $records {
    if {[lindex $record 0] eq "clock"} {
      lappend ports {*}[lindex $record 4]
    }
  }
  return $ports
}

proc write_table {file lines} {
  set handle [open $file.part w]
  puts $handle [join $lines "\n"]
  puts $handle end
  close $handle
  file rename -force $file.part $file
}

# FLAT SESSION
# The routed netlist with its parasitics and the mode's constraints as
# signed off, driver included.
proc flat_session {} {
  global design corner view_mode views case flat_table
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_verilog [file join $views $design.v]
  link_design $design

  read_spef [file join $views ${design}_[string tolower $corner].spef]

  # Every SDC command that the top replays is recorded as it is called.
  set ::recorded {}
  set commands {create_clock create_generated_clock set_clock_uncertainty set_case_analysis
    set_driving_cell set_load set_timing_derate set_input_delay set_output_delay}
  foreach command $commands {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::recorded [list COMMAND [lmap word $args {object_names $word}]]
      return [uplevel 1 [list ::recorded_COMMAND {*}$args]]
    }]
  }
  set ::clock_tree_built 1
  set failed [catch {read_sdc [file join constraints ${design}_$view_mode.sdc]} message]
  foreach command $commands {
    rename ::$command {}
    rename ::recorded_$command ::$command
  }
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]

  # The timer passes no rising edge through a clock gate whose SE is held
  # at 1 (shift), and would leave the registers behind it untimed, where the
  # timing view and sign-off time them. The gate's clock arcs do not depend
  # on SE, so SE is held at 0 there and the unknown ENA keeps the clock free.
  foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_case_analysis 0 $enable
    }
  }

  # CLOCKS, CASES, DRIVERS, LOADS, DERATES
  set lines [list "view timing flat $case"]
  set roots {}
  set delays {}
  set budgets {}
  set output_terms {}
  foreach entry $::recorded {
    lassign $entry command words
    switch $command {
      create_clock {
        lassign [split_options $command $words {-name -period -waveform -comment} {-add}] options positional
        set name [dict get $options -name]
        set waveform [expr {[dict exists $options -waveform] ? [dict get $options -waveform] : [list 0 [expr {[dict get $options -period] / 2.0}]]}]
        lappend lines [list clock $name [dict get $options -period] $waveform [object_list [lindex $positional 0] Port]]
        dict set roots $name $name
      }
      create_generated_clock {
        lassign [split_options $command $words {-name -source -master_clock -divide_by -multiply_by -comment} {-add -invert}] options positional
        set name [dict get $options -name]
        set master [lindex [object_names [dict get $options -master_clock]] end]
        if {![dict exists $roots $master]} {
          error "generated clock $name: master $master is not defined before it"
        }
        dict set roots $name [dict get $roots $master]
        set target [lindex $positional 0]
        lappend lines [list generated $name $master [lindex $target 0] [lrange $target 1 end]]
      }
      set_clock_uncertainty {
        lassign [split_options $command $words {} {-setup -hold}] options positional
        lassign $positional value clocks
        set sides [dict keys $options]
        if {[llength $sides] == 0} {
          set sides {-setup -hold}
        }
        foreach side [string map {- ""} $sides] {
          foreach clock [object_list $clocks Clock] {
            lappend lines [list uncertainty $side $value $clock]
          }
        }
      }
      set_case_analysis {
        lassign $words value objects
        foreach port [object_list $objects Port] {
          lappend lines [list case $value $port]
        }
      }
      set_driving_cell {
        lassign [split_options $command $words {-lib_cell -pin -library} {}] options positional
        foreach port [object_list [lindex $positional 0] Port] {
          lappend lines [list driver [dict get $options -lib_cell] [dict get $options -pin] $port]
        }
      }
      set_load {
        lassign $words value objects
        foreach port [object_list $objects Port] {
          lappend lines [list load $value $port]
        }
      }
      set_timing_derate {
        lassign [split_options $command $words {} {-early -late -cell_delay -cell_check -net_delay -data -clock}] options positional
        lassign $positional value objects
        lappend lines [list derate [dict keys $options] $value $objects]
      }
      set_input_delay -
      set_output_delay {
        lassign [split_options $command $words {-clock -reference_pin} {-max -min -add_delay}] options positional
        lassign $positional value objects
        set clock [lindex [object_names [dict get $options -clock]] end]
        set reference [expr {[dict exists $options -reference_pin] ? [lindex [object_names [dict get $options -reference_pin]] end] : "-"}]
        set sides {}
        foreach side {max min} {
          if {[dict exists $options -$side]} {
            lappend sides $side
          }
        }
        if {[llength $sides] == 0} {
          set sides {max min}
        }
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        foreach port [object_list $objects Port] {
          foreach side $sides {
            dict set delays [list $port $side] [list $direction $clock $value $reference]
          }
        }
      }
    }
  }

  # PORT BUDGETS
  # A budget with a reference pin starts at that register's clock arrival.
  # An input takes the late arrival for setup and the early one for hold.
  # For an output, the arrival that the timer used is read from the path.
  # The path searches warn on every pair of clocks without a common period,
  # which the crossing bounds already cover, so that message is muted.
  suppress_msg 1010
  dict for {key budget} $delays {
    lassign $key port side
    lassign $budget direction clock value reference
    set root [dict get $roots $clock]
    if {$reference eq "-"} {
      if {$root ne $clock} {
        error "$port: budget on generated clock $clock without a reference pin"
      }
      set term 0.0
    } elseif {$direction eq "input"} {
      lassign [rise_arrival $clock $reference] early late
      set term [expr {$side eq "max" ? $late : $early}]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
      if {[llength $ends] == 0 || ![[lindex $ends 0] is_output_delay]} {
        set term "-"
      } else {
        set term [sta::format_time [[lindex $ends 0] target_clk_delay] 3]
        dict set output_terms [list $clock $reference $side] $term
      }
    }
    lappend budgets [list $direction $port $side $root $value $reference $term]
  }
  foreach budget $budgets {
    lassign $budget direction port side root value reference term
    if {$term eq "-"} {
      set group [list [lindex [dict get $delays [list $port $side]] 1] $reference $side]
      if {![dict exists $output_terms $group]} {
        error "$port: no timed path to any output budgeted on $group"
      }
      set term [dict get $output_terms $group]
    }
    lappend lines [list $direction $port $side $root $value $reference [format %.3f $term]]
  }

  # FORWARDED CLOCK
  foreach line $lines {
    if {[lindex $line 0] eq "generated" && [lindex $line 3] eq "Port"} {
      set port [lindex $line 4]
      set root [dict get $roots [lindex $line 1]]
      lassign [rise_arrival [lrange $line 1 2] $port] early late
      lappend lines [join [list forwarded $port $root [format %.3f $early] [format %.3f $late]]]
    }
  }

  # PORT SLACKS
  # The reference register shares the clock root with the capturing ones, so
  # the flat slack holds a reconvergence credit that no timing model can
  # carry. Both figures are written, with the credit and without it.
  set credited [port_slacks [clock_ports $lines]]
  sta::set_crpr_enabled 0
  set plain [port_slacks [clock_ports $lines]]
  sta::set_crpr_enabled 1
  dict for {port values} $credited {
    lassign $values direction setup hold
    lassign [dict get $plain $port] - plain_setup plain_hold
    lappend lines [join [list slack $port $direction $setup $hold $plain_setup $plain_hold]]
  }
  write_table $flat_table $lines
}

# TOP SESSION
# The block from its timing view, instantiated by a top with the same port
# names, under the flat session's constraints.
proc top_session {} {
  global design corner views case check_dir flat_table top_table
  set handle [open $flat_table]
  set records [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $records 0] ne "view timing flat $case" || [lindex $records end] ne "end"} {
    error "$flat_table is not a complete flat table of $case"
  }

  foreach lib [lrange [corner_libraries $corner] 0 end-[llength $::macro_masters]] {
    read_liberty $lib
  }
  read_liberty [file join $views ${design}_$case.lib]
  read_verilog [file join $check_dir view_top.v]
  link_design view_top

  # CLOCKS
  # A generated clock inside the block becomes its root clock at the top,
  # so its uncertainty must be the root's.
  set roots {}
  set uncertainty {}
  foreach record [lrange $records 1 end-1] {
    switch [lindex $record 0] {
      clock {
        lassign $record - name period waveform ports
        create_clock -name $name -period $period -waveform $waveform [get_ports $ports]
        dict set roots $name $name
      }
      generated {
        lassign $record - name master
        dict set roots $name [dict get $roots $master]
      }
      uncertainty {
        lassign $record - side value clock
        dict set uncertainty $clock $side $value
      }
    }
  }
  dict for {clock sides} $uncertainty {
    set root [dict get $roots $clock]
    dict for {side value} $sides {
      if {$root eq $clock} {
        set_clock_uncertainty -$side $value [get_clocks $clock]
      } elseif {![dict exists $uncertainty $root $side] || [dict get $uncertainty $root $side] != $value} {
        error "$clock has a $side uncertainty of $value, its root $root another"
      }
    }
  }

  # CASES, DRIVERS, LOADS, DERATES AND BUDGETS
  # The view's delay arcs are nominal and take the mode's derates here like
  # any cell, while its checks already hold the block's derates, which the
  # timer does not apply to checks. The macros' own derates have no cell at
  # the top.
  foreach record [lrange $records 1 end-1] {
    switch [lindex $record 0] {
      case {
        lassign $record - value port
        set_case_analysis $value [get_ports $port]
      }
      driver {
        lassign $record - cell pin port
        set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
      }
      load {
        lassign $record - value port
        set_load $value [get_ports $port]
      }
      derate {
        lassign $record - flags value objects
        if {$objects eq ""} {
          set_timing_derate {*}$flags $value
        }
      }
      input {
        lassign $record - port side root value reference term
        set_input_delay -clock $root -$side [expr {$value + $term}] [get_ports $port]
      }
      output {
        lassign $record - port side root value reference term
        set_output_delay -clock $root -$side [expr {$value - $term}] [get_ports $port]
      }
    }
  }
  set_propagated_clock [all_clocks]

  set lines [list "view timing top $case"]
  foreach record [lrange $records 1 end-1] {
    if {[lindex $record 0] eq "forwarded"} {
      lassign $record - port root
      lassign [rise_arrival $root $port] early late
      lappend lines [join [list forwarded $port $root [format %.3f $early] [format %.3f $late]]]
    }
  }
  dict for {port values} [port_slacks [clock_ports $records]] {
    lassign $values direction setup hold
    lappend lines [join [list slack $port $direction $setup $hold $setup $hold]]
  }
  write_table $top_table $lines
}

# A failed session prints where it failed and leaves no table.
if {$session ni {flat top}} {
  error "VIEW_SESSION is flat or top, not $session"
}
if {[catch {${session}_session}]} {
  puts $::errorInfo
  exit 1
}
