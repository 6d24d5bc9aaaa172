source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db [file join $out_dir 2_grid.odb]

# SCAN FLOP SWAP
# The kit has no scan twin that the tools can swap in place (its pins differ),
# so each flop is rebuilt as the scan flop of the same drive and Vt under its
# old name. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives nothing"
}
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> plain vt]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set skip 0
  foreach path $scan_exclude {
    if {[regexp "^$path\[./\]" $plain_name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_masters $plain]_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master scan_swap_$swapped]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect
check_supplies

set report [open [file join $out_dir reports scan_swap.rpt] w]
puts $report "swapped $swapped"
puts $report "excluded $excluded"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    dict incr unscanned $master_name
  }
}
if {[info exists unscanned]} {
  dict for {master count} $unscanned {
    puts $report "unscanned $master $count"
  }
}
close $report
puts "scan swap: $swapped flops swapped, $excluded excluded"

save_stage 3_scan_swap
