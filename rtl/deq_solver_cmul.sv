// Complex multiplier of three real products, two pipeline stages.
module deq_solver_cmul (
  input  logic               clk,
  input  logic signed [18:0] p1,        // re = p1*q1 - p3*q3, im = p1*q1 - p2*q2
  input  logic signed [17:0] q1,
  input  logic signed [17:0] p2,
  input  logic signed [18:0] q2,
  input  logic signed [17:0] p3,
  input  logic signed [18:0] q3,
  output logic signed [36:0] p_re,      // of two cycles before
  output logic signed [36:0] p_im
);

  logic [36:0] sum1;
  logic [36:0] carry1;
  logic [36:0] sum2;
  logic [36:0] carry2;
  logic [36:0] sum3;
  logic [36:0] carry3;

  deq_solver_mul18 #(.A_BITS(19)) u_m1 (.a(p1), .b(q1), .sum(sum1), .carry(carry1));
  deq_solver_mul18 #(.A_BITS(19)) u_m2 (.a(q2), .b(p2), .sum(sum2), .carry(carry2));
  deq_solver_mul18 #(.A_BITS(19)) u_m3 (.a(q3), .b(p3), .sum(sum3), .carry(carry3));

  // DIFFERENCES IN CARRY-SAVE FORM
  // The subtracted pair is inverted, and its two carry-ins of one go into the free low bits of the
  // shifted carry vectors.
  function automatic logic [73:0] difference(input logic [36:0] s1, input logic [36:0] c1,
                                             input logic [36:0] s2, input logic [36:0] c2);
    logic [36:0] x;
    logic [36:0] y;
    logic [36:0] z;
    logic [36:0] w;
    x = s1 ^ c1 ^ ~s2;
    y = 37'({(s1 & c1) | (s1 & ~s2) | (c1 & ~s2), 1'b1});
    z = x ^ y ^ ~c2;
    w = 37'({(x & y) | (x & ~c2) | (y & ~c2), 1'b1});
    return {w, z};
  endfunction

  logic [73:0] re_pair;
  logic [73:0] im_pair;

  always_ff @(posedge clk) begin
    re_pair <= difference(sum1, carry1, sum3, carry3);
    im_pair <= difference(sum1, carry1, sum2, carry2);
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    p_re <= re_pair[73:37] + re_pair[36:0];
    p_im <= im_pair[73:37] + im_pair[36:0];
  end

endmodule
