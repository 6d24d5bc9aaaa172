`timescale 1ns/1ps
// Runs the top-level testbench and measures the clock mux from inside in each switch window.
module switch_harness;

  lyonnesse_deq_tb lyonnesse_deq_tb ();

  // Mux output, gate outputs and delay file of the view, written by prepare.sh
  `include "view.svh"

  wire clk_core  = `SWITCH_MUX_OUT;
  wire fast_gclk = `SWITCH_FAST_GATE;
  wire slow_gclk = `SWITCH_SLOW_GATE;
  wire clk_core_out = lyonnesse_deq_tb.clk_core_out;
  wire window_on = lyonnesse_deq_tb.clock_monitor.window_on;
  wire armed = lyonnesse_deq_tb.clock_monitor.armed;

  // DELAYS
  // The bench changes its inputs 50 ps after the port clock edge, which only suits zero-delay runs.
  // With delays every input moves after the clock has reached the port registers, as the constraints
  // assume (minimum input delay 0 from the mean arrival), and before the maximum input delay.
`ifdef SWITCH_SDF
  initial begin
    $sdf_annotate(`SWITCH_SDF, lyonnesse_deq_tb.dut, , `SWITCH_SDF_LOG, `SWITCH_SDF_MTM);
    lyonnesse_deq_tb.up_source.drive_delay = 0.45;
    lyonnesse_deq_tb.dn_source.drive_delay = 0.45;
    lyonnesse_deq_tb.up_sink.drive_delay = 0.45;
    lyonnesse_deq_tb.dn_sink.drive_delay = 0.45;
    lyonnesse_deq_tb.ahb.drive_delay = 0.45;
    lyonnesse_deq_tb.fe_source.drive_delay = 0.15;
    lyonnesse_deq_tb.eq_sink.drive_delay = 0.15;
  end
`endif

  // WINDOW STATE
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime window_high = 1.0e9;
  realtime window_low = 1.0e9;
  realtime steady_high = 1.0e9;
  realtime steady_low = 1.0e9;
  realtime out_rise = -1.0;
  realtime out_fall = -1.0;
  realtime out_steady_high = 1.0e9;
  realtime out_steady_low = 1.0e9;
  longint  window_rises = 0;
  int      window_unknown = 0;
  int      fast_rises = 0;
  int      slow_rises = 0;
  realtime first_fast = -1.0;
  realtime first_slow = -1.0;
  realtime out_after_fast = -1.0;
  realtime out_after_slow = -1.0;

  always @(posedge window_on) begin
    window_high = 1.0e9;
    window_low = 1.0e9;
    window_rises = 0;
    window_unknown = 0;
    fast_rises = 0;
    slow_rises = 0;
    first_fast = -1.0;
    first_slow = -1.0;
    out_after_fast = -1.0;
    out_after_slow = -1.0;
  end

  always @(negedge window_on)
    $display("SWITCH CORE %0d high_ns=%0.3f low_ns=%0.3f rises=%0d unknown=%0d fast_gate_rises=%0d slow_gate_rises=%0d first_fast_ns=%0.3f first_slow_ns=%0.3f out_after_fast_ns=%0.3f out_after_slow_ns=%0.3f",
             lyonnesse_deq_tb.clock_monitor.window_number, window_high, window_low, window_rises, window_unknown,
             fast_rises, slow_rises, first_fast, first_slow, out_after_fast, out_after_slow);

  // Shortest phases outside the switch windows, from the end of the first core reset on. A phase
  // counts where it ends outside a window.
  final
    $display("SWITCH STEADY high_ns=%0.3f low_ns=%0.3f out_high_ns=%0.3f out_low_ns=%0.3f",
             steady_high, steady_low, out_steady_high, out_steady_low);

  // PHASES AT THE MUX OUTPUT
  always @(clk_core)
    if (window_on && $isunknown(clk_core))
      window_unknown = window_unknown + 1;

  always @(posedge clk_core) begin
    if (last_fall >= 0 && $realtime - last_fall < window_low && window_on)
      window_low = $realtime - last_fall;
    if (last_fall >= 0 && $realtime - last_fall < steady_low && armed && !window_on)
      steady_low = $realtime - last_fall;
    if (window_on)
      window_rises = window_rises + 1;
    last_rise = $realtime;
  end

  always @(negedge clk_core) begin
    if (last_rise >= 0 && $realtime - last_rise < window_high && window_on)
      window_high = $realtime - last_rise;
    if (last_rise >= 0 && $realtime - last_rise < steady_high && armed && !window_on)
      steady_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  // PHASES AT THE PORT
  always @(posedge clk_core_out) begin
    if (out_fall >= 0 && $realtime - out_fall < out_steady_low && armed && !window_on)
      out_steady_low = $realtime - out_fall;
    out_rise = $realtime;
  end

  always @(negedge clk_core_out) begin
    if (out_rise >= 0 && $realtime - out_rise < out_steady_high && armed && !window_on)
      out_steady_high = $realtime - out_rise;
    out_fall = $realtime;
  end

  // GATE OUTPUTS
  // The first rise of a gate in the window is the first edge from that source, and the next
  // clk_core_out rise carries it to the port. The port check waits 1 ps so that a zero-delay
  // edge of the same time step counts.
  always @(posedge fast_gclk)
    if (window_on) begin
      fast_rises = fast_rises + 1;
      if (first_fast < 0)
        first_fast = $realtime;
    end

  always @(posedge slow_gclk)
    if (window_on) begin
      slow_rises = slow_rises + 1;
      if (first_slow < 0)
        first_slow = $realtime;
    end

  always @(posedge clk_core_out) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.001;
    if (window_on && first_fast >= 0 && out_after_fast < 0 && edge_time >= first_fast)
      out_after_fast = edge_time;
    if (window_on && first_slow >= 0 && out_after_slow < 0 && edge_time >= first_slow)
      out_after_slow = edge_time;
  end

endmodule
