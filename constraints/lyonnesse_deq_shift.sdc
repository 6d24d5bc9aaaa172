# CLOCK PORTS
# The tester drives every clock port at the shift rate.
create_clock -name clk_fast -period 10000 [get_ports clk_fast]
create_clock -name clk_slow -period 10000 [get_ports clk_slow]
create_clock -name clk_up -period 10000 [get_ports clk_up]
create_clock -name clk_dn -period 10000 [get_ports clk_dn]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_fast clk_slow clk_up clk_dn hclk}]

# LINK AND FABRIC PERIODS
set link_period 10000
set fabric_period 10000

# CORE CLOCK
set core_source clk_slow
set core_other clk_fast
set core_period 10000
set core_setup_uncertainty 300

# TEST CONTROLS
# Shift: scan enable high, and test_mode forces the clock mux to clk_slow.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# CROSSING BOUNDS
set source_bound 10000
set reset_bound 5000

source [file join [file dirname [info script]] lyonnesse_deq_common.sdc]
