// Clock check of the estimate and weight macros, bound into deq_core.
`timescale 1ns/1ps

module store_clock_check
  import deq_pkg::*;
(
  input logic                clk,
  input logic                scan_en,
  input phase_t              phase,
  input logic [ANTENNAS-1:0] estimate_clocks,
  input logic [ANTENNAS-1:0] weight_clocks
);

  // EDGE COUNTS
  int estimate_edges [ANTENNAS];
  int weight_edges [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_count
    always @(posedge estimate_clocks[a]) begin
      estimate_edges[a]++;
    end

    always @(posedge weight_clocks[a]) begin
      weight_edges[a]++;
    end
  end

  // RULE
  // The gate's latch follows its enable in the low phase of clk, so the phase
  // seen at a falling edge decides the rising edge that follows it.
  logic   known = 1'b0;
  logic   estimate_open;
  logic   weight_open;
  int     errors = 0;
  longint cycles = 0;
  longint estimate_cycles = 0;
  longint weight_cycles = 0;

  task automatic compare(input string store, input int antenna, input int seen, input logic open);
    if (seen != int'(open)) begin
      errors++;
      if (errors <= 10) begin
        $display("CLOCK ERROR at %0.1f ns: %s macro %0d had %0d edges in a cycle with its clock %s", $realtime,
                 store, antenna, seen, open ? "open" : "closed");
      end
    end
  endtask

  always @(negedge clk) begin
    if (known) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        compare("estimate", a, estimate_edges[a], estimate_open);
        compare("weight", a, weight_edges[a], weight_open);
      end
      cycles++;
      estimate_cycles += longint'(estimate_open);
      weight_cycles += longint'(weight_open);
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      estimate_edges[a] = 0;
      weight_edges[a] = 0;
    end
    known = !$isunknown(phase) && !$isunknown(scan_en);
    estimate_open = scan_en || phase == PHASE_PILOT || phase == PHASE_FILTER;
    weight_open = scan_en || phase == PHASE_FILTER || phase == PHASE_DATA;
  end

  final begin
    if (errors == 0 && estimate_cycles > 0 && weight_cycles > 0) begin
      $display("CLOCK CHECK PASS: %0d cycles, estimate clocks open in %0d, weight clocks in %0d", cycles,
               estimate_cycles, weight_cycles);
    end else begin
      $display("CLOCK CHECK FAIL: %0d errors in %0d cycles", errors, cycles);
    end
  end

endmodule

bind deq_core store_clock_check u_store_clock_check (
  .clk             (clk),
  .scan_en         (scan_en),
  .phase           (phase),
  .estimate_clocks ({u_est_store.g_macro[3].u_sram.gated_clk, u_est_store.g_macro[2].u_sram.gated_clk,
                     u_est_store.g_macro[1].u_sram.gated_clk, u_est_store.g_macro[0].u_sram.gated_clk}),
  .weight_clocks   ({u_weight_store.g_macro[3].u_sram.gated_clk, u_weight_store.g_macro[2].u_sram.gated_clk,
                     u_weight_store.g_macro[1].u_sram.gated_clk, u_weight_store.g_macro[0].u_sram.gated_clk})
);
