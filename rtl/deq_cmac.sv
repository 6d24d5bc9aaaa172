// Complex 12x12 multiply-accumulate column with a four-stage pipeline.
module deq_cmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [23:0] in_a,
  input  logic [23:0] in_b,
  input  logic        in_conj_a,
  input  logic        in_conj_b,
  input  logic [31:0] bias,       // loaded with the first product
  output logic        out_valid,  // high while out_* hold a finished dot product
  output logic [31:0] out_re,
  output logic [31:0] out_im
);

  // OPERANDS
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_conj_a;
  logic               operand_conj_b;
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= in_first;
    operand_last <= in_last;
    operand_conj_a <= in_conj_a;
    operand_conj_b <= in_conj_b;
    a_re <= in_a[11:0];
    a_im <= in_a[23:12];
    b_re <= in_b[11:0];
    b_im <= in_b[23:12];
  end

  // PRODUCTS
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_conj_a;
  logic               product_conj_b;
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_conj_a <= operand_conj_a;
    product_conj_b <= operand_conj_b;
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
  end

  // COMBINE
  // Conjugation flips the sign of products instead of negating an operand,
  // because -2048 has no 12-bit negation.
  logic signed [24:0] rr_wide;
  logic signed [24:0] ii_wide;
  logic signed [24:0] ri_wide;
  logic signed [24:0] ir_wide;
  logic signed [24:0] ri_term;
  logic signed [24:0] ir_term;

  assign rr_wide = 25'(product_rr);
  assign ii_wide = 25'(product_ii);
  assign ri_wide = 25'(product_ri);
  assign ir_wide = 25'(product_ir);
  assign ri_term = product_conj_b ? -ri_wide : ri_wide;
  assign ir_term = product_conj_a ? -ir_wide : ir_wide;

  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_last <= product_last;
    if (product_conj_a == product_conj_b) begin
      sum_re <= rr_wide - ii_wide;
    end else begin
      sum_re <= rr_wide + ii_wide;
    end
    sum_im <= ri_term + ir_term;
  end

  // ACCUMULATE
  logic [31:0] base_re;
  logic [31:0] base_im;

  assign base_re = sum_first ? bias : out_re;
  assign base_im = sum_first ? bias : out_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_re <= base_re + 32'(sum_re);
      out_im <= base_im + 32'(sum_im);
    end
  end

endmodule
