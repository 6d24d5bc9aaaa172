`timescale 1ns/1ps
// Measures the phases of the forwarded core clock and tells which source each rising edge came from.
module deq_tb_clock_monitor (
  input logic clk_core_out,
  input logic clk_fast,
  input logic clk_slow
);

  localparam int SOURCE_SLOW = 0;
  localparam int SOURCE_FAST = 1;
  localparam int SOURCE_UNKNOWN = 2;

  // Set by the bench from the source periods at time 0. The default is given here and not in the
  // initial block, which could otherwise run after the bench's setting.
  realtime shortest_allowed = 0.5;
  realtime shortest_high;
  realtime shortest_low;
  realtime last_rise;
  realtime last_fall;
  realtime fast_rise;
  realtime slow_rise;
  int      last_source;
  longint  rises;
  int      errors;
  bit      started;
  bit      armed;      // phases count once the core reset has acted
  realtime fast_previous_rise;
  realtime slow_previous_rise;

  // Shortest phases within one switch window, for the switch records
  bit      window_on;
  int      window_number;
  realtime window_high;
  realtime window_low;

  initial begin
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    last_rise = 0;
    last_fall = 0;
    fast_rise = -1;
    slow_rise = -1;
    last_source = SOURCE_UNKNOWN;
    rises = 0;
    errors = 0;
    started = 0;
    armed = 0;
    fast_previous_rise = -1;
    slow_previous_rise = -1;
    window_on = 0;
    window_number = 0;
    window_high = 1.0e9;
    window_low = 1.0e9;
  end

  // Called once the first core reset has ended. Before that the mux may start
  // from any state, and only the reset brings it to a defined one.
  task automatic arm();
    armed = 1;
    started = 0;
    rises = 0;
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL: clk_core_out at %0.3f ns: %s", $realtime, text);
  endtask

  always @(posedge clk_fast) begin
    fast_previous_rise = fast_rise;
    fast_rise = $realtime;
  end

  always @(posedge clk_slow) begin
    slow_previous_rise = slow_rise;
    slow_rise = $realtime;
  end

  // Time since the last rising edge of a source at a past time, as a fraction of its period
  function automatic real phase_at(input bit fast, input realtime at, input realtime period);
    realtime rise;
    rise = fast ? fast_rise : slow_rise;
    if (rise > at)
      rise = fast ? fast_previous_rise : slow_previous_rise;
    if (rise < 0)
      return -1.0;
    return (at - rise) / period;
  endfunction

  // SWITCH WINDOWS
  task automatic window_open();
    window_number = window_number + 1;
    window_high = 1.0e9;
    window_low = 1.0e9;
    window_on = 1;
  endtask

  task automatic window_close();
    window_on = 0;
  endtask

  // PHASES
  always @(posedge clk_core_out) begin
    realtime low;
    low = $realtime - last_fall;
    if (started && low < shortest_low)
      shortest_low = low;
    if (started && window_on && low < window_low)
      window_low = low;
    if (started && low < shortest_allowed)
      fail($sformatf("low phase of %0.3f ns", low));
    last_rise = $realtime;
    if (armed)
      rises = rises + 1;
  end

  always @(negedge clk_core_out) begin
    realtime high;
    high = $realtime - last_rise;
    if (rises > 0 && high < shortest_high)
      shortest_high = high;
    if (rises > 0 && window_on && high < window_high)
      window_high = high;
    if (rises > 0 && high < shortest_allowed)
      fail($sformatf("high phase of %0.3f ns", high));
    last_fall = $realtime;
    started = armed;
  end

  // SOURCE OF EACH RISING EDGE
  // The check waits 1 ps so that both source monitors of the same time step have run.
  always @(posedge clk_core_out) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.001;
    if (fast_rise == edge_time)
      last_source = SOURCE_FAST;
    else if (slow_rise == edge_time)
      last_source = SOURCE_SLOW;
    else
      last_source = SOURCE_UNKNOWN;
  end

endmodule
