// Cholesky factorization, forward substitution and inverse accumulation of one group.
module deq_solver_elim (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               region,
  output logic               busy,
  output logic               done,            // one cycle, results below valid
  output logic [31:0]        max_magnitude,
  output logic signed [7:0]  inverse_exp,     // A^-1 = stored value * 2^inverse_exp

  // WORKING STORE
  output logic               rf_ren,
  output logic [6:0]         rf_raddr,
  input  logic [63:0]        rf_rdata,
  output logic               rf_wen,
  output logic [6:0]         rf_waddr,
  output logic [63:0]        rf_wdata,

  // INVERSE SQUARE ROOT
  output logic               pivot_start,
  output logic signed [31:0] pivot_value,
  output logic [2:0]         pivot_index,
  input  logic               r_valid,
  input  logic [2:0]         r_index,
  input  logic [17:0]        r_y,
  input  logic [3:0]         r_s
);

  localparam logic [2:0] OP_SL = 3'd0;  // column of L
  localparam logic [2:0] OP_SX = 3'd1;  // row of L^-1
  localparam logic [2:0] OP_CH = 3'd2;  // trailing update
  localparam logic [2:0] OP_IV = 3'd3;  // forward substitution
  localparam logic [2:0] OP_PR = 3'd4;  // inverse accumulation

  localparam logic signed [7:0] EXP_START = -8'sd22;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [2:0] k;
    logic [2:0] i;
    logic [2:0] j;
    logic       rd_const;
    logic       first;
    logic       sub;
    logic       write;
    logic [5:0] rshift;
    logic [5:0] delta;
    logic [5:0] slot;
    logic       pivot;
    logic       final_row;
    logic       last_step;
  } op_t;

  function automatic logic [5:0] tri_base(input logic [2:0] x);
    case (x)
      3'd0: tri_base = 6'd0;
      3'd1: tri_base = 6'd1;
      3'd2: tri_base = 6'd3;
      3'd3: tri_base = 6'd6;
      3'd4: tri_base = 6'd10;
      3'd5: tri_base = 6'd15;
      3'd6: tri_base = 6'd21;
      default: tri_base = 6'd28;
    endcase
  endfunction

  // Forward-substitution slots follow the 36 slots of A
  function automatic logic [5:0] row_base(input logic [2:0] x);
    case (x)
      3'd0: row_base = 6'd36;
      3'd1: row_base = 6'd36;
      3'd2: row_base = 6'd37;
      3'd3: row_base = 6'd39;
      3'd4: row_base = 6'd42;
      3'd5: row_base = 6'd46;
      3'd6: row_base = 6'd51;
      default: row_base = 6'd57;
    endcase
  endfunction

  function automatic logic [63:0] row_mask(input logic [2:0] x);
    logic [63:0] mask;
    mask = '0;
    for (int b = 0; b < 7; b++) begin
      if (b < int'(x)) begin
        mask[row_base(x) + 6'(b)] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [5:0] bit_length(input logic [31:0] x);
    bit_length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (x[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  endfunction

  // STATE
  logic        region_reg;
  logic        cand_valid;
  logic [2:0]  cand_kind;
  logic [2:0]  cand_k;
  logic [2:0]  cand_i;
  logic [2:0]  cand_j;
  logic [63:0] pending;
  logic [7:0]  v1_valid;
  logic [7:0]  v2_valid;
  logic signed [17:0] v1_re [8];
  logic signed [17:0] v1_im [8];
  logic signed [17:0] v2_re [8];
  logic signed [17:0] v2_im [8];
  logic [4:0]  row_shift;               // q
  logic signed [7:0] row_exp;           // e
  logic signed [7:0] acc_exp;           // G
  logic [5:0]  acc_delta;
  logic [31:0] row_max;

  // CANDIDATE DECODE
  logic [5:0]  cand_slot;
  logic        cand_reads;
  logic        cand_first;
  logic        cand_ready;
  logic        issue;
  logic        r_ok;

  always_comb begin
    case (cand_kind)
      OP_SL: cand_slot = tri_base(cand_i) + 6'(cand_k);
      OP_SX: cand_slot = row_base(cand_k) + 6'(cand_j);
      OP_CH: cand_slot = tri_base(cand_i) + 6'(cand_j);
      OP_IV: cand_slot = row_base(cand_i) + 6'(cand_j);
      default: cand_slot = tri_base(cand_j) + 6'(cand_i);
    endcase
    cand_first = (cand_kind == OP_IV || cand_kind == OP_PR) && cand_j == cand_k;
    cand_reads = !cand_first && !(cand_kind == OP_SX && cand_j == cand_k);
    r_ok = r_valid && r_index == cand_k;
    case (cand_kind)
      OP_SL: cand_ready = r_ok && !pending[cand_slot];
      OP_SX: cand_ready = r_ok && !(|(pending & row_mask(cand_k)));
      OP_CH: cand_ready = v1_valid[cand_i] && v1_valid[cand_j] && !pending[cand_slot];
      OP_IV: cand_ready = v1_valid[cand_i] && v2_valid[cand_j] && !pending[cand_slot];
      default: cand_ready = v2_valid[cand_i] && v2_valid[cand_j] && !pending[cand_slot];
    endcase
    issue = cand_valid && cand_ready;
  end

  assign rf_ren = issue && cand_reads;
  assign rf_raddr = {region_reg, cand_slot};

  // STEP EXPONENTS
  logic              step_open;
  logic [4:0]        shift_now;
  logic signed [7:0] exp_now;
  logic signed [7:0] acc_exp_now;

  always_comb begin
    step_open = issue && cand_kind == OP_SX && cand_j == 3'd0;
    shift_now = 5'(bit_length(row_max) - 6'd17);
    exp_now = 8'(r_s) + 8'(shift_now) - 8'sd17;
    acc_exp_now = (2 * exp_now + 8'sd8 > acc_exp) ? 2 * exp_now + 8'sd8 : acc_exp;
  end

  // ISSUED OPERATION
  op_t               op_issue;
  logic signed [8:0] pr_shift;

  always_comb begin
    op_issue = '0;
    op_issue.valid = issue;
    op_issue.kind = cand_kind;
    op_issue.k = cand_k;
    op_issue.i = cand_i;
    op_issue.j = cand_j;
    op_issue.rd_const = cand_kind == OP_SX && cand_j == cand_k;
    op_issue.first = cand_first;
    op_issue.sub = cand_kind == OP_CH || cand_kind == OP_IV;
    op_issue.write = cand_kind == OP_CH || cand_kind == OP_IV || cand_kind == OP_PR;
    op_issue.slot = cand_slot;
    op_issue.delta = acc_delta;
    op_issue.pivot = cand_kind == OP_CH && cand_i == cand_k + 3'd1 && cand_j == cand_k + 3'd1;
    op_issue.final_row = cand_kind == OP_IV && cand_i == cand_k + 3'd1;
    op_issue.last_step = cand_kind == OP_PR && cand_k == 3'd7;
    pr_shift = 9'sd14 - 9'(2 * row_exp) + 9'(acc_exp);
    case (cand_kind)
      OP_SL: op_issue.rshift = 6'd30;
      OP_SX: op_issue.rshift = 6'd31;
      OP_CH: op_issue.rshift = 6'd18;
      OP_IV: op_issue.rshift = 6'(8'sd13 - row_exp);
      default: op_issue.rshift = (pr_shift > 9'sd50) ? 6'd50 : pr_shift[5:0];
    endcase
  end

  // SEQUENCER
  op_t s1;
  op_t s2;
  op_t s3;
  op_t s4;
  op_t s5;
  op_t s6;
  op_t s7;
  op_t s8;
  logic pipe_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      region_reg <= region;
      cand_valid <= 1'b1;
      cand_kind <= OP_SL;
      cand_k <= 3'd0;
      cand_i <= 3'd1;
      cand_j <= 3'd0;
      busy <= 1'b1;
    end else if (issue) begin
      case (cand_kind)
        OP_SL: begin
          if (cand_i != 3'd7) begin
            cand_i <= cand_i + 3'd1;
          end else begin
            cand_kind <= OP_SX;
            cand_j <= 3'd0;
          end
        end
        OP_SX: begin
          if (cand_j != cand_k) begin
            cand_j <= cand_j + 3'd1;
          end else if (cand_k != 3'd7) begin
            cand_kind <= OP_CH;
            cand_i <= cand_k + 3'd1;
            cand_j <= cand_k + 3'd1;
          end else begin
            cand_kind <= OP_PR;
            cand_i <= 3'd0;
            cand_j <= 3'd0;
          end
        end
        OP_CH: begin
          if (cand_i != 3'd7) begin
            cand_i <= cand_i + 3'd1;
          end else if (cand_j != 3'd7) begin
            cand_j <= cand_j + 3'd1;
            cand_i <= cand_j + 3'd1;
          end else begin
            cand_kind <= OP_IV;
            cand_i <= cand_k + 3'd1;
            cand_j <= 3'd0;
          end
        end
        OP_IV: begin
          if (cand_j != cand_k) begin
            cand_j <= cand_j + 3'd1;
          end else if (cand_i != 3'd7) begin
            cand_i <= cand_i + 3'd1;
            cand_j <= 3'd0;
          end else begin
            cand_kind <= OP_PR;
            cand_i <= 3'd0;
            cand_j <= 3'd0;
          end
        end
        default: begin
          if (cand_i != cand_j) begin
            cand_i <= cand_i + 3'd1;
          end else if (cand_j != cand_k) begin
            cand_j <= cand_j + 3'd1;
            cand_i <= 3'd0;
          end else if (cand_k != 3'd7) begin
            cand_k <= cand_k + 3'd1;
            if (cand_k != 3'd6) begin
              cand_kind <= OP_SL;
              cand_i <= cand_k + 3'd2;
            end else begin
              cand_kind <= OP_SX;
              cand_j <= 3'd0;
            end
          end else begin
            cand_valid <= 1'b0;
          end
        end
      endcase
    end else if (!cand_valid && !pipe_busy && busy) begin
      busy <= 1'b0;
    end
  end

  // PIPELINE
  assign pipe_busy = s1.valid | s2.valid | s3.valid | s4.valid | s5.valid | s6.valid | s7.valid | s8.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
      s6 <= '0;
      s7 <= '0;
      s8 <= '0;
    end else begin
      s1 <= op_issue;
      s2 <= s1;
      s3 <= s2;
      s4 <= s3;
      s5 <= s4;
      s6 <= s5;
      s7 <= s6;
      s8 <= s7;
    end
  end

  // S1: OPERAND FETCH
  logic signed [17:0] s2_a_re;
  logic signed [17:0] s2_a_im;
  logic signed [17:0] s2_b_re;
  logic signed [17:0] s2_b_im;
  logic [4:0]         s2_norm;

  always_ff @(posedge clk) begin
    if (s1.kind == OP_PR) begin
      s2_a_re <= v2_re[s1.i];
      s2_a_im <= -v2_im[s1.i];
    end else begin
      s2_a_re <= v1_re[s1.i];
      s2_a_im <= v1_im[s1.i];
    end
    if (s1.kind == OP_CH) begin
      s2_b_re <= v1_re[s1.j];
      s2_b_im <= -v1_im[s1.j];
    end else begin
      s2_b_re <= v2_re[s1.j];
      s2_b_im <= v2_im[s1.j];
    end
    if (s1.kind == OP_SL) begin
      s2_norm <= 5'd14 - 5'(r_s);
    end else begin
      s2_norm <= row_shift + 5'd1;
    end
  end

  // S2: OPERAND NORMALIZATION
  logic signed [31:0] src_re;
  logic signed [31:0] src_im;
  logic signed [17:0] norm_re;
  logic signed [17:0] norm_im;

  function automatic logic signed [17:0] normalize(input logic signed [31:0] x, input logic [4:0] shift);
    logic signed [32:0] doubled;
    logic signed [32:0] shifted;
    logic               round_bit;
    logic signed [33:0] rounded;
    doubled = {x, 1'b0};
    shifted = doubled >>> shift;
    round_bit = (shift == 5'd0) ? 1'b0 : doubled[shift - 5'd1];
    rounded = 34'(shifted) + 34'(round_bit);
    if (rounded > 34'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -34'sd131072) begin
      return -18'sd131072;
    end else begin
      return rounded[17:0];
    end
  endfunction

  always_comb begin
    if (s2.rd_const) begin
      src_re = 32'sd262144;
      src_im = 32'sd0;
    end else begin
      src_re = rf_rdata[31:0];
      src_im = rf_rdata[63:32];
    end
    norm_re = normalize(src_re, s2_norm);
    norm_im = normalize(src_im, s2_norm);
  end

  logic signed [17:0] mul_a_re;
  logic signed [17:0] mul_a_im;
  logic signed [17:0] mul_b_re;
  logic signed [17:0] mul_b_im;
  logic signed [31:0] s3_acc_re;
  logic signed [31:0] s3_acc_im;

  always_ff @(posedge clk) begin
    if (s2.kind == OP_SL || s2.kind == OP_SX) begin
      mul_a_re <= norm_re;
      mul_a_im <= norm_im;
      mul_b_re <= r_y;
      mul_b_im <= 18'sd0;
    end else begin
      mul_a_re <= s2_a_re;
      mul_a_im <= s2_a_im;
      mul_b_re <= s2_b_re;
      mul_b_im <= s2_b_im;
    end
    if (s2.first) begin
      s3_acc_re <= 32'sd0;
      s3_acc_im <= 32'sd0;
    end else begin
      s3_acc_re <= rf_rdata[31:0];
      s3_acc_im <= rf_rdata[63:32];
    end
  end

  // S3 TO S5: MULTIPLY
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;

  deq_solver_cmul u_cmul (
    .clk  (clk),
    .a_re (mul_a_re),
    .a_im (mul_a_im),
    .b_re (mul_b_re),
    .b_im (mul_b_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  logic signed [31:0] s4_acc_re;
  logic signed [31:0] s4_acc_im;
  logic signed [31:0] s5_acc_re;
  logic signed [31:0] s5_acc_im;
  logic signed [31:0] s6_acc_re;
  logic signed [31:0] s6_acc_im;

  // Inverse accumulators move to the step's exponent before the add
  function automatic logic signed [31:0] rescale(input logic signed [31:0] x, input logic [5:0] shift);
    logic signed [31:0] shifted;
    logic               round_bit;
    if (shift == 6'd0) begin
      return x;
    end
    if (shift > 6'd32) begin
      return 32'sd0;
    end
    shifted = x >>> shift;
    round_bit = x[shift - 6'd1];
    return shifted + 32'(round_bit);
  endfunction

  always_ff @(posedge clk) begin
    s4_acc_re <= s3_acc_re;
    s4_acc_im <= s3_acc_im;
    s5_acc_re <= s4_acc_re;
    s5_acc_im <= s4_acc_im;
    if (s5.kind == OP_PR) begin
      s6_acc_re <= rescale(s5_acc_re, s5.delta);
      s6_acc_im <= rescale(s5_acc_im, s5.delta);
    end else begin
      s6_acc_re <= s5_acc_re;
      s6_acc_im <= s5_acc_im;
    end
  end

  // S6: ALIGN PRODUCT
  function automatic logic signed [34:0] align(input logic signed [36:0] p, input logic [5:0] shift,
                                               output logic round_bit);
    logic signed [50:0] widened;
    logic signed [50:0] shifted;
    widened = {p, 14'd0};
    shifted = widened >>> shift;
    round_bit = (shift == 6'd0) ? 1'b0 : widened[shift - 6'd1];
    if (shifted > 51'sd8589934591) begin
      return 35'sd8589934591;
    end else if (shifted < -51'sd8589934592) begin
      return -35'sd8589934592;
    end else begin
      return shifted[34:0];
    end
  endfunction

  logic signed [34:0] s7_term_re;
  logic signed [34:0] s7_term_im;
  logic               s7_round_re;
  logic               s7_round_im;
  logic signed [31:0] s7_acc_re;
  logic signed [31:0] s7_acc_im;

  always_ff @(posedge clk) begin
    s7_term_re <= align(product_re, s6.rshift, s7_round_re);
    s7_term_im <= align(product_im, s6.rshift, s7_round_im);
    s7_acc_re <= s6_acc_re;
    s7_acc_im <= s6_acc_im;
  end

  // S7: ACCUMULATE OR CAPTURE
  function automatic logic signed [17:0] capture(input logic signed [34:0] term, input logic round_bit);
    logic signed [35:0] rounded;
    rounded = 36'(term) + 36'(round_bit);
    if (rounded > 36'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -36'sd131071) begin
      return -18'sd131071;
    end else begin
      return rounded[17:0];
    end
  endfunction

  function automatic logic signed [35:0] accumulate(input logic signed [31:0] acc, input logic signed [34:0] term,
                                                    input logic round_bit, input logic sub);
    if (sub) begin
      return 36'(acc) + 36'(~term) + 36'(!round_bit);
    end else begin
      return 36'(acc) + 36'(term) + 36'(round_bit);
    end
  endfunction

  logic signed [35:0] s8_sum_re;
  logic signed [35:0] s8_sum_im;

  always_ff @(posedge clk) begin
    s8_sum_re <= accumulate(s7_acc_re, s7_term_re, s7_round_re, s7.sub);
    s8_sum_im <= accumulate(s7_acc_im, s7_term_im, s7_round_im, s7.sub);
  end

  always_ff @(posedge clk) begin
    if (s7.valid && s7.kind == OP_SL) begin
      v1_re[s7.i] <= capture(s7_term_re, s7_round_re);
      v1_im[s7.i] <= capture(s7_term_im, s7_round_im);
    end
    if (s7.valid && s7.kind == OP_SX) begin
      v2_re[s7.j] <= capture(s7_term_re, s7_round_re);
      v2_im[s7.j] <= capture(s7_term_im, s7_round_im);
    end
  end

  // S8: SATURATE AND WRITE
  function automatic logic signed [31:0] sat32(input logic signed [35:0] x);
    if (x > 36'sd2147483647) begin
      return 32'sh7fff_ffff;
    end else if (x < -36'sd2147483648) begin
      return 32'sh8000_0000;
    end else begin
      return x[31:0];
    end
  endfunction

  logic signed [31:0] result_re;
  logic signed [31:0] result_im;
  logic [31:0]        result_mag;

  always_comb begin
    result_re = sat32(s8_sum_re);
    result_im = sat32(s8_sum_im);
    result_mag = (result_re[31] ? 32'(-result_re) : 32'(result_re));
    if ((result_im[31] ? 32'(-result_im) : 32'(result_im)) > result_mag) begin
      result_mag = result_im[31] ? 32'(-result_im) : 32'(result_im);
    end
  end

  assign rf_wen = s8.valid && s8.write;
  assign rf_waddr = {region_reg, s8.slot};
  assign rf_wdata = {result_im, result_re};
  assign pivot_start = s8.valid && s8.pivot;
  assign pivot_value = result_re;
  assign pivot_index = s8.k + 3'd1;

  // SCOREBOARD AND STEP REGISTERS
  logic [63:0] pending_set;
  logic [63:0] pending_clear;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (issue && op_issue.write) begin
      pending_set[cand_slot] = 1'b1;
    end
    if (rf_wen) begin
      pending_clear[s8.slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      v1_valid <= '0;
      v2_valid <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && !cand_valid && !pipe_busy && !start;
      if (start) begin
        pending <= '0;
        v1_valid <= '0;
        v2_valid <= '0;
        row_max <= 32'd262144;
        max_magnitude <= '0;
        acc_exp <= EXP_START;
      end else begin
        pending <= (pending & ~pending_clear) | pending_set;
        if (issue && cand_kind == OP_SL && cand_i == cand_k + 3'd1) begin
          v1_valid <= '0;
        end else if (s7.valid && s7.kind == OP_SL) begin
          v1_valid[s7.i] <= 1'b1;
        end
        if (step_open) begin
          v2_valid <= '0;
        end else if (s7.valid && s7.kind == OP_SX) begin
          v2_valid[s7.j] <= 1'b1;
        end
        if (step_open) begin
          row_shift <= shift_now;
          row_exp <= exp_now;
          acc_exp <= acc_exp_now;
          acc_delta <= 6'(acc_exp_now - acc_exp);
        end
        if (issue && cand_kind == OP_IV && cand_i == cand_k + 3'd1 && cand_j == 3'd0) begin
          row_max <= 32'd262144;
        end else if (s8.valid && s8.final_row && result_mag > row_max) begin
          row_max <= result_mag;
        end
        if (s8.valid && s8.last_step && result_mag > max_magnitude) begin
          max_magnitude <= result_mag;
        end
      end
    end
  end

  assign inverse_exp = acc_exp;

endmodule
