// Signed 18x18 multiplier in two pipeline stages.
module deq_solver_mul18 (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p          // a*b of two cycles before
);

  logic signed [26:0] low_product;
  logic signed [26:0] high_product;

  // Split b into an unsigned low half and a signed high half
  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[8:0]});
    high_product <= a * $signed(b[17:9]);
  end

  always_ff @(posedge clk) begin
    p <= (36'(high_product) <<< 9) + 36'(low_product);
  end

endmodule
