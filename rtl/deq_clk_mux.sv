// Glitch-free mux of clk_fast and clk_slow into clk_core, with switch control and clock presence.
module deq_clk_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic hclk,
  input  logic rst_core_n,
  input  logic rst_ahb_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic switch_toggle,
  input  logic switch_target,
  input  logic core_idle,
  output logic clk_core,
  output logic clk_source,
  output logic switch_busy,
  output logic fast_present,
  output logic slow_present,
  output logic switch_refused,
  output logic switch_done
);

  // Every request that reaches the mux asks for the source that is not selected, because the
  // registers answer a request for the selected source themselves. The selected side decides
  // alone, in its own clock, so no hclk register stage sits in the switch path.

  localparam int PRESENCE_WINDOW = 8;  // hclk cycles without a divider edge before a clock is absent

  // RESETS
  logic fast_rst_n;
  logic slow_rst_n;
  logic hclk_rst_n;

  deq_rst_sync u_fast_rst_sync (
    .clk       (clk_fast),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (fast_rst_n)
  );

  deq_rst_sync u_slow_rst_sync (
    .clk       (clk_slow),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (slow_rst_n)
  );

  deq_rst_sync u_hclk_rst_sync (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (hclk_rst_n)
  );

  // FAST SIDE
  logic fast_on;
  logic fast_enable;
  logic fast_yield;
  logic fast_toggle;
  logic fast_toggle_seen;
  logic fast_idle;
  logic fast_slow_present;
  logic fast_sees_slow_on;
  logic fast_request;
  logic fast_allowed;
  logic fast_accept;
  logic fast_refuse;
  logic fast_done_toggle;
  logic fast_refuse_toggle;
  logic [3:0] fast_divider;

  logic slow_on;

  deq_sync u_fast_toggle_sync (
    .clk   (clk_fast),
    .rst_n (fast_rst_n),
    .d     (switch_toggle),
    .q     (fast_toggle)
  );

  deq_sync u_fast_idle_sync (
    .clk   (clk_fast),
    .rst_n (fast_rst_n),
    .d     (core_idle),
    .q     (fast_idle)
  );

  deq_sync u_fast_present_sync (
    .clk   (clk_fast),
    .rst_n (fast_rst_n),
    .d     (slow_present),
    .q     (fast_slow_present)
  );

  deq_sync #(
    .RESET_VALUE (1'b1)
  ) u_fast_handover_sync (
    .clk   (clk_fast),
    .rst_n (fast_rst_n),
    .d     (slow_on),
    .q     (fast_sees_slow_on)
  );

  assign fast_request = fast_toggle != fast_toggle_seen;
  assign fast_allowed = fast_idle & fast_slow_present;
  assign fast_accept = fast_on & fast_request & fast_allowed;
  assign fast_refuse = fast_on & fast_request & ~fast_allowed;

  // Gate enable, taken by the cell's latch in the low phase. The reset and test_mode terms only
  // close the gate, which is safe at any time; opening needs the slow side seen off.
  assign fast_enable = fast_rst_n & ~test_mode & (fast_on ? ~fast_accept : ~fast_yield & ~fast_sees_slow_on);

  always_ff @(posedge clk_fast or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_on <= 1'b0;
      fast_yield <= 1'b1;
      fast_toggle_seen <= 1'b0;
      fast_done_toggle <= 1'b0;
      fast_refuse_toggle <= 1'b0;
    end else begin
      fast_on <= fast_enable;
      fast_toggle_seen <= fast_toggle;
      if (fast_accept | (fast_on & test_mode)) begin
        fast_yield <= 1'b1;
      end else if (fast_sees_slow_on) begin
        fast_yield <= 1'b0;
      end
      if (fast_enable & ~fast_on) begin
        fast_done_toggle <= ~fast_done_toggle;
      end
      if (fast_refuse) begin
        fast_refuse_toggle <= ~fast_refuse_toggle;
      end
    end
  end

  always_ff @(posedge clk_fast or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_divider <= '0;
    end else begin
      fast_divider <= fast_divider + 4'd1;
    end
  end

  // SLOW SIDE
  // No flop in the opening term of slow_enable has an asynchronous reset, so the slow gate
  // only ever opens one slow cycle after a slow edge, at least 2 ns after the fast gate closed.
  logic slow_enable;
  logic slow_yield;
  logic slow_toggle;
  logic slow_toggle_seen;
  logic slow_idle;
  logic slow_fast_present;
  logic slow_sees_fast_on;
  logic slow_request;
  logic slow_allowed;
  logic slow_accept;
  logic slow_refuse;
  logic slow_done_toggle;
  logic slow_refuse_toggle;
  logic [2:0] slow_divider;

  deq_sync u_slow_toggle_sync (
    .clk   (clk_slow),
    .rst_n (slow_rst_n),
    .d     (switch_toggle),
    .q     (slow_toggle)
  );

  deq_sync u_slow_idle_sync (
    .clk   (clk_slow),
    .rst_n (slow_rst_n),
    .d     (core_idle),
    .q     (slow_idle)
  );

  deq_sync u_slow_present_sync (
    .clk   (clk_slow),
    .rst_n (slow_rst_n),
    .d     (fast_present),
    .q     (slow_fast_present)
  );

  deq_sync u_slow_handover_sync (
    .clk   (clk_slow),
    .rst_n (1'b1),
    .d     (fast_on),
    .q     (slow_sees_fast_on)
  );

  assign slow_request = slow_toggle != slow_toggle_seen;
  assign slow_allowed = slow_idle & slow_fast_present & ~test_mode;
  assign slow_accept = slow_rst_n & slow_on & slow_request & slow_allowed;
  assign slow_refuse = slow_rst_n & slow_on & slow_request & ~slow_allowed;

  // Test mode holds the slow source by refusing every request here and by closing the fast gate.
  // The slow gate's enable therefore still comes from slow_on, a flop, and never from a constant,
  // so the timer propagates clk_slow through the slow cell in shift. Both SE pins are tied low:
  // scan_en on the fast cell would pass clk_fast in shift, and on the slow cell it would hold
  // the test pin at 1, which the timer does not propagate through.
  assign slow_enable = slow_on ? ~slow_accept : ~slow_yield & ~slow_sees_fast_on;

  always_ff @(posedge clk_slow) begin
    slow_on <= slow_enable;
    if (!slow_rst_n) begin
      slow_yield <= 1'b0;
      slow_toggle_seen <= 1'b0;
      slow_done_toggle <= 1'b0;
      slow_refuse_toggle <= 1'b0;
      slow_divider <= '0;
    end else begin
      slow_toggle_seen <= slow_toggle;
      if (slow_accept) begin
        slow_yield <= 1'b1;
      end else if (slow_sees_fast_on) begin
        slow_yield <= 1'b0;
      end
      if (slow_enable & ~slow_on) begin
        slow_done_toggle <= ~slow_done_toggle;
      end
      if (slow_refuse) begin
        slow_refuse_toggle <= ~slow_refuse_toggle;
      end
      slow_divider <= slow_divider + 3'd1;
    end
  end

  // GATES AND MERGE
  logic fast_gclk;
  logic slow_gclk;

  ICGx2_ASAP7_75t_SL u_fast_gate (
    .CLK  (clk_fast),
    .ENA  (fast_enable),
    .SE   (1'b0),
    .GCLK (fast_gclk)
  );

  ICGx2_ASAP7_75t_SL u_slow_gate (
    .CLK  (clk_slow),
    .ENA  (slow_enable),
    .SE   (1'b0),
    .GCLK (slow_gclk)
  );

  OR2x2_ASAP7_75t_SL u_merge (
    .A (fast_gclk),
    .B (slow_gclk),
    .Y (clk_core)
  );

  // RESPONSES IN HCLK
  logic fast_done_h;
  logic slow_done_h;
  logic fast_refuse_h;
  logic slow_refuse_h;
  logic fast_done_prev;
  logic slow_done_prev;
  logic fast_refuse_prev;
  logic slow_refuse_prev;
  logic fast_done_edge;
  logic slow_done_edge;
  logic refuse_edge;
  logic toggle_seen_h;
  logic busy;
  logic source;

  deq_sync u_fast_done_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (fast_done_toggle),
    .q     (fast_done_h)
  );

  deq_sync u_slow_done_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (slow_done_toggle),
    .q     (slow_done_h)
  );

  deq_sync u_fast_refuse_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (fast_refuse_toggle),
    .q     (fast_refuse_h)
  );

  deq_sync u_slow_refuse_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (slow_refuse_toggle),
    .q     (slow_refuse_h)
  );

  assign fast_done_edge = fast_done_h != fast_done_prev;
  assign slow_done_edge = slow_done_h != slow_done_prev;
  assign refuse_edge = (fast_refuse_h != fast_refuse_prev) | (slow_refuse_h != slow_refuse_prev);

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      fast_done_prev <= 1'b0;
      slow_done_prev <= 1'b0;
      fast_refuse_prev <= 1'b0;
      slow_refuse_prev <= 1'b0;
      toggle_seen_h <= 1'b0;
      busy <= 1'b0;
      source <= 1'b0;
    end else begin
      fast_done_prev <= fast_done_h;
      slow_done_prev <= slow_done_h;
      fast_refuse_prev <= fast_refuse_h;
      slow_refuse_prev <= slow_refuse_h;
      toggle_seen_h <= switch_toggle;
      if (fast_done_edge | slow_done_edge | refuse_edge) begin
        busy <= 1'b0;
      end else if (switch_toggle != toggle_seen_h) begin
        busy <= 1'b1;
      end
      if (fast_done_edge) begin
        source <= 1'b1;
      end else if (slow_done_edge) begin
        source <= 1'b0;
      end
    end
  end

  // A source turning on after a core reset also sends a done toggle; only a busy mux reports it.
  assign switch_done = busy & (fast_done_edge | slow_done_edge);
  assign switch_refused = busy & refuse_edge;
  assign switch_busy = busy | (switch_toggle != toggle_seen_h);
  assign clk_source = source;

  // CLOCK PRESENCE
  // Each divider output changes every 8 ns, so hclk sees a change at least every third cycle.
  logic fast_tick_h;
  logic slow_tick_h;
  logic fast_tick_prev;
  logic slow_tick_prev;
  logic [3:0] fast_age;
  logic [3:0] slow_age;
  logic fast_running;
  logic slow_running;

  deq_sync u_fast_tick_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (fast_divider[3]),
    .q     (fast_tick_h)
  );

  deq_sync u_slow_tick_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (slow_divider[2]),
    .q     (slow_tick_h)
  );

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      fast_tick_prev <= 1'b0;
      slow_tick_prev <= 1'b0;
      fast_age <= 4'(PRESENCE_WINDOW);
      slow_age <= 4'(PRESENCE_WINDOW);
      fast_running <= 1'b0;
      slow_running <= 1'b0;
    end else begin
      fast_tick_prev <= fast_tick_h;
      slow_tick_prev <= slow_tick_h;
      if (fast_tick_h != fast_tick_prev) begin
        fast_age <= '0;
        fast_running <= 1'b1;
      end else if (fast_age != 4'(PRESENCE_WINDOW)) begin
        fast_age <= fast_age + 4'd1;
        fast_running <= fast_age != 4'(PRESENCE_WINDOW - 1);
      end
      if (slow_tick_h != slow_tick_prev) begin
        slow_age <= '0;
        slow_running <= 1'b1;
      end else if (slow_age != 4'(PRESENCE_WINDOW)) begin
        slow_age <= slow_age + 4'd1;
        slow_running <= slow_age != 4'(PRESENCE_WINDOW - 1);
      end
    end
  end

  // Flags leave on flops, because each side of the mux synchronizes the other's flag.
  assign fast_present = fast_running;
  assign slow_present = slow_running;

  // REQUEST CHECK
  always_ff @(posedge hclk) begin
    if (hclk_rst_n && switch_toggle != toggle_seen_h) begin
      assert (switch_target != source);
    end
  end

endmodule
