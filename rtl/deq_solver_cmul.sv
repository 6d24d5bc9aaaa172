// Complex 18x18 multiplier with three pipeline stages.
module deq_solver_cmul (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  output logic signed [36:0] p_re,      // of three cycles before
  output logic signed [36:0] p_im
);

  logic signed [35:0] rr;
  logic signed [35:0] ii;
  logic signed [35:0] ri;
  logic signed [35:0] ir;

  deq_solver_mul18 u_rr (.clk(clk), .a(a_re), .b(b_re), .p(rr));
  deq_solver_mul18 u_ii (.clk(clk), .a(a_im), .b(b_im), .p(ii));
  deq_solver_mul18 u_ri (.clk(clk), .a(a_re), .b(b_im), .p(ri));
  deq_solver_mul18 u_ir (.clk(clk), .a(a_im), .b(b_re), .p(ir));

  always_ff @(posedge clk) begin
    p_re <= 37'(rr) - 37'(ii);
    p_im <= 37'(ri) + 37'(ir);
  end

endmodule
