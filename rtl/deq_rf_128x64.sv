// Solver working store: the kit's 128x64 two-clock register file on one gated clock.
module deq_rf_128x64 (
  input  logic        clk,        // gated clk_core, both macro clock pins
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,      // word read two cycles before
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
