// Simulation model of the kit's 128x64 1R1W register file, with the ports of its LEF and Liberty views.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Write on the rising wclk edge, bit by bit under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data follows the rising rclk edge; a cycle without a read gives X, so
  // logic that reuses stale read data fails in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // The macro gives no defined result for a read and a write of one word on
  // one edge. The check starts at the first edge with both ports idle, which
  // the reset brings about, because the enables may start at any value.
  logic ports_settled = 1'b0;

  always @(posedge rclk) begin
    if (ports_settled && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_128x64: read and write of word %0d on one edge", raddr_in);
    end
    if (!ren_in && !wen_in) begin
      ports_settled <= 1'b1;
    end
  end

endmodule
