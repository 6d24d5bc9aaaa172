# Usage: SDF_CORNER=SS|FF SDF_NETLIST=V SDF_SPEF=SPEF SDF_SDC=SDC SDF_OUT=SDF sta -exit write_sdf.tcl
set corner $::env(SDF_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# FF has two SIMPLE RVT files; the older one matches the other groups.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_verilog $::env(SDF_NETLIST)
link_design lyonnesse_deq
read_spef $::env(SDF_SPEF)

# The constraints take the clock arrivals from the built tree.
set clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# REPORT AND WRITE
report_checks -path_delay max -format end -group_path_count 3
report_clock_min_period
write_sdf -divider . -digits 4 $::env(SDF_OUT)
puts "SDF written: $::env(SDF_OUT)"
