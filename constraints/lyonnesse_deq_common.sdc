# CORE CLOCK
# The glitch-free mux ends in one OR cell. Its output pin is named, not the module's, because sign-off reads the layout flat.
set core_root [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ OR2x*" *u_merge] -filter "direction == output"]

# clk_core is the mux output, generated from the one source that this mode selects.
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -divide_by 1 $core_root
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]

# FORWARDED CLOCK
# clk_core_out carries clk_core to the front end and the output sink.
create_generated_clock -name clk_core_out -source $core_root -master_clock clk_core -divide_by 1 [get_ports clk_core_out]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core_out]

# HOLD UNCERTAINTY
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# DRIVERS AND LOADS
# The block's timing views are written without the driver, because a
# timing model would count it into every arc and the top adds its own.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# FRONT-END INPUT
set core_outside [at_mean_arrival clk_core]
set fe_inputs [get_ports fe_* -filter "direction == input"]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $fe_inputs
set_input_delay {*}$core_outside -min 0 $fe_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports fe_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fe_tready]

# EQUALIZED OUTPUT
set eq_outputs [get_ports eq_* -filter "direction == output"]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports eq_tready]
set_input_delay {*}$core_outside -min 0 [get_ports eq_tready]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $eq_outputs
set_output_delay {*}$core_outside -min 0 $eq_outputs

# HEAD-SIDE CHAIN PORT
set up_outside [at_mean_arrival clk_up]
set up_inputs [get_ports up_* -filter "direction == input"]
set up_outputs [get_ports up_* -filter "direction == output"]
set_input_delay {*}$up_outside -max 1150 $up_inputs
set_input_delay {*}$up_outside -min 0 $up_inputs
set_output_delay {*}$up_outside -max 1150 $up_outputs
set_output_delay {*}$up_outside -min 0 $up_outputs

# TAIL-SIDE CHAIN PORT
set dn_outside [at_mean_arrival clk_dn]
set dn_inputs [get_ports dn_* -filter "direction == input"]
set dn_outputs [get_ports dn_* -filter "direction == output"]
set_input_delay {*}$dn_outside -max 1150 $dn_inputs
set_input_delay {*}$dn_outside -min 0 $dn_inputs
set_output_delay {*}$dn_outside -max 1150 $dn_outputs
set_output_delay {*}$dn_outside -min 0 $dn_outputs

# AHB-LITE
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_* rst_ahb_n} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2200 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# SCAN PORTS
# Each chain keeps to one clock, and its ports are timed against it. The
# layout stitches the chains in this order and stops if they differ.
set scan_chain_clocks [concat [lrepeat 13 clk_core] clk_up clk_dn hclk]
set scan_outside [dict create clk_core $core_outside clk_up $up_outside clk_dn $dn_outside hclk $ahb_outside]
set scan_period [dict create clk_core $core_period clk_up $link_period clk_dn $link_period hclk $fabric_period]
set scan_index 0
foreach scan_clock $scan_chain_clocks {
  set outside [dict get $scan_outside $scan_clock]
  set budget [expr {0.40 * [dict get $scan_period $scan_clock]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$scan_index\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$scan_index\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$scan_index\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$scan_index\]"]
  incr scan_index
}

# RESETS
# The core and link resets assert asynchronously and are released through synchronizers (in shift, they bypass them).
# Bound the wire to the registers, no hold check. A clear that reaches a port through a register is left untimed.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_core_n rst_up_n rst_dn_n}] -to [all_registers]
# The release is resynchronized in each domain, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_up_n rst_dn_n}]

# CROSSINGS
# Link FIFOs: Gray pointers and the words they guard cross into and out of the core. Bound them to the core period, no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {clk_up clk_dn}] -to [get_clocks clk_core]
# Link FIFOs, core to link side.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks {clk_up clk_dn}]
# Link FIFOs are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks {clk_up clk_dn}] -to [get_clocks clk_core]
# Link FIFOs are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_up clk_dn}]

# Configuration and status cross between hclk and the core by request and acknowledge handshakes.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk_core]
# Status and acknowledge, core to hclk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks hclk]
# Handshakes are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Handshakes are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Clock mux: the switch request enters both source domains, and the presence flags return to hclk, through synchronizers.
set_max_delay -ignore_clock_latency $source_bound -from [get_clocks hclk] -to [get_clocks {clk_fast clk_slow}]
# Clock presence and source, to hclk.
set_max_delay -ignore_clock_latency $source_bound -from [get_clocks {clk_fast clk_slow}] -to [get_clocks hclk]
# Mux synchronizers are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_fast clk_slow}]
# Mux synchronizers are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks {clk_fast clk_slow}] -to [get_clocks hclk]

# Clock mux: each side's state and the core's idle flag are synchronized into the other source.
set_max_delay -ignore_clock_latency $source_bound -from [get_clocks $core_other] -to [get_clocks [list $core_source clk_core]]
# The other side's enable, from this mode's source.
set_max_delay -ignore_clock_latency $source_bound -from [get_clocks [list $core_source clk_core]] -to [get_clocks $core_other]
# Mux synchronizers are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks $core_other] -to [get_clocks [list $core_source clk_core]]
# Mux synchronizers are asynchronous, so no hold check.
set_false_path -hold -from [get_clocks [list $core_source clk_core]] -to [get_clocks $core_other]
