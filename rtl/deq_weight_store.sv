// Weight store: one 256x64 macro per antenna.
module deq_weight_store
  import deq_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_en,
  input  logic                      scan_en,
  input  logic                      ce,
  input  logic                      we,
  input  logic [7:0]                addr,
  input  logic [ANTENNAS-1:0][63:0] wdata,
  output logic [ANTENNAS-1:0][63:0] rdata
);

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_macro
    deq_sram_256x64 u_sram (
      .clk     (clk),
      .clk_en  (clk_en),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata[a]),
      .rdata   (rdata[a])
    );
  end

endmodule
