// Single-port 256x128 store macro with a gated clock and registered read data.
module deq_sram_256x128 (
  input  logic        clk,
  input  logic        clk_en,     // phase enable, from a register
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata       // word read two cycles before
);

  logic        gated_clk;
  logic [127:0] macro_rdata;

  deq_icg u_icg (
    .clk     (clk),
    .enable  (clk_en),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
