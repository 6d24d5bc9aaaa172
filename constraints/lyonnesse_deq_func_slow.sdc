# CLOCK PORTS
create_clock -name clk_fast -period 1000 [get_ports clk_fast]
create_clock -name clk_slow -period 2034.5 [get_ports clk_slow]
create_clock -name clk_up -period 2560 [get_ports clk_up]
create_clock -name clk_dn -period 2560 [get_ports clk_dn]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk_fast]
set_clock_uncertainty -setup 61.1 [get_clocks clk_slow]
set_clock_uncertainty -setup 76.8 [get_clocks {clk_up clk_dn}]
set_clock_uncertainty -setup 120 [get_clocks hclk]

# LINK AND FABRIC PERIODS
set link_period 2560
set fabric_period 4000

# CORE CLOCK
set core_source clk_slow
set core_other clk_fast
set core_period 2034.5
set core_setup_uncertainty 61.1

# TEST CONTROLS
# Functional mode: scan shift off and the clock mux under its own control.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# CROSSING BOUNDS
set source_bound 1000
set reset_bound 2034.5

source [file join [file dirname [info script]] lyonnesse_deq_common.sdc]
