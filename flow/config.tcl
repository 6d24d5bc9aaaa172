# DESIGN
set design lyonnesse_deq
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(LAYOUT_INPUT)
set sdc_files $::env(LAYOUT_SDC)
set out_dir $::env(LAYOUT_DIR)
set thread_count 8

# LIBRARIES
set vt_flavors {RVT LVT SLVT}
set corner SS
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# FLOORPLAN
# The outline was frozen at RTL freeze from the first full pass: 30,098 um2
# of routed cells, taps and macros at 56% utilization, with 0.5% kept for
# the repair that each new placement moves.
set core_width 236.6
set core_height 228.4
set core_margin 2.16
set site asap7sc7p5t
set macro_grid 2.16                     ;# row height and M4 pitch in step
set band_north 8.64
set band_south 8.64
set channel 10.0                        ;# between facing pin edges
set pair_gap 16.0                       ;# Gram row to the solver pair, kept for wires
set solver_pair_column 2                ;# row pair above the solver pair
set row_halo {2.16 0.54}                ;# rows end at the pin keep-out
set pin_keepout 2.16                    ;# hard blockage at pin edges
set mouth 4.32                          ;# soft blockage beyond a channel's ends

# PINS
set pin_layer_h M4
set pin_layer_v M5
set pin_corner_keepout 4.0

# TAPS AND GRID
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set mesh_width 0.504                    ;# an odd multiple of the M7 width, under 0.64
set mesh_pitch 8.64
set mesh_offset 4.32
set core_strap_m5 {0.12 5.4 2.7}        ;# width pitch offset
set v6_cut_pitch 0.08
set macro_strap_m5 {0.12 2.16 1.08}
set macro_strap_m6 {0.288 4.32 2.16}

# PLACEMENT
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_reach 10.0              ;# from its pin, um
set clock_ports {clk_fast clk_slow clk_up clk_dn hclk clk_core_out}
set clock_mux_path u_clk_mux
set clock_mux_region 8.64              ;# side of the box at the sink centroid

# SCAN
set scan_chains 16
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude [list $clock_mux_path]
set scan_clocks {clk_core clk_up clk_dn hclk}
set scan_strip 10.8
set scan_out_gate AND2x2_ASAP7_75t_R

# CLOCK TREE
set modes {func_fast func_slow shift}
set scene_corners {SS FF}
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40                   ;# ps, the tree's own, before routing
set clock_max_slew 60                   ;# ps at SS, about 45 ps at TT
set clock_cluster 40                    ;# registers on a leaf buffer
set clock_out_buffer BUFx12_ASAP7_75t_SL
set clock_out_trials 8                  ;# tree nets tried for the clk_core_out tap

# TIMING REPAIR AFTER THE TREE
set setup_margin 10                     ;# ps
set hold_margin 15                      ;# ps, of which routing takes about 10
set routed_hold_margin 10               ;# ps, on extracted wires
set scan_enable_slew_margin 20         ;# percent under the Liberty slew limit, scan_en tree
set scan_enable_setup_floor -1000      ;# ps, setup aim of the scan_en round: no setup repair

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7                  ;# tree nets above the leaves
set route_adjustment 0.25               ;# global routing capacity kept back
set route_time_limit 5400               ;# s, detailed route wall time
set fill_cells {}
foreach tag {R L SL} {                  ;# each threshold's cells fill beside their own implant
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
