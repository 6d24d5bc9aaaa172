# LIBRARIES
read_liberty $::env(SYNTH_LIBS)

# DFFHQx4 has no scan twin, and the platform bars the x1p and xp cells. Scan flops and clock
# gates come only from the RTL wrappers or the scan step.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# DESIGN RULES
# Registers keep their names, values and polarity, so that the equivalence and RTL checks pair them.
set_thread_count $::env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept only to count cells by unit; logic is optimized across their borders.
set_keep_hierarchy -all -across

# DESIGN
set top $::env(SYNTH_TOP)
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
set out_dir $::env(SYNTH_OUT)
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/$top.results.rpt
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 20 > $out_dir/$top.paths.rpt

write_netlist -flat -paths $out_dir/$top.v
