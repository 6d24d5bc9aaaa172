// Cholesky factorization, forward substitution and inverse accumulation of one group.
module deq_solver_elim (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               region,
  output logic               busy,
  output logic               done,            // one cycle, results below valid
  output logic [31:0]        max_magnitude,   // OR of the final magnitudes, so only its length counts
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
  localparam logic [31:0] ROW_START = 32'd262144;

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

  function automatic logic [5:0] slot_of(input logic [2:0] kind, input logic [2:0] k, input logic [2:0] i,
                                         input logic [2:0] j);
    case (kind)
      OP_SL: slot_of = tri_base(i) + 6'(k);
      OP_SX: slot_of = row_base(k) + 6'(j);
      OP_CH: slot_of = tri_base(i) + 6'(j);
      OP_IV: slot_of = row_base(i) + 6'(j);
      default: slot_of = tri_base(j) + 6'(i);
    endcase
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
  logic [5:0]  cand_slot;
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
  logic [31:0] row_bits;                // OR of the row magnitudes
  logic [2:0]  pivot_step;

  // PIPELINE CONTROL
  logic       s1_valid;
  logic       s1_scaling;
  logic       s1_column;
  logic       s1_const;
  logic [2:0] s1_x;
  logic [2:0] s1_y;
  logic       s1_x_v2;
  logic       s1_y_v1;
  logic       s1_plain;
  logic       s1_late;
  logic [5:0] s1_rshift;
  logic [5:0] s1_delta;
  logic       s1_sub;
  logic       s1_capture_v1;
  logic       s1_capture_v2;
  logic [2:0] s1_capture;
  logic       s1_write;
  logic [5:0] s1_slot;
  logic       s1_pivot;
  logic       s1_final_row;
  logic       s1_last_step;

  logic       s2_valid;
  logic       s2_scaling;
  logic       s2_const;
  logic [2:0] s2_x;
  logic [2:0] s2_y;
  logic       s2_x_v2;
  logic       s2_y_v1;
  logic       s2_plain;
  logic       s2_late;
  logic [5:0] s2_rshift;
  logic [5:0] s2_delta;
  logic       s2_sub;
  logic       s2_capture_v1;
  logic       s2_capture_v2;
  logic [2:0] s2_capture;
  logic       s2_write;
  logic [5:0] s2_slot;
  logic       s2_pivot;
  logic       s2_final_row;
  logic       s2_last_step;

  logic       s3_valid;
  logic       s3_scaling;
  logic       s3_plain;
  logic       s3_late;
  logic [5:0] s3_rshift;
  logic [5:0] s3_delta;
  logic       s3_sub;
  logic       s3_capture_v1;
  logic       s3_capture_v2;
  logic [2:0] s3_capture;
  logic       s3_write;
  logic [5:0] s3_slot;
  logic       s3_pivot;
  logic       s3_final_row;
  logic       s3_last_step;

  logic       s4_valid;
  logic       s4_late;
  logic [5:0] s4_rshift;
  logic [5:0] s4_delta;
  logic       s4_sub;
  logic       s4_capture_v1;
  logic       s4_capture_v2;
  logic [2:0] s4_capture;
  logic       s4_write;
  logic [5:0] s4_slot;
  logic       s4_pivot;
  logic       s4_final_row;
  logic       s4_last_step;

  logic       s5_valid;
  logic       s5_late;
  logic [5:0] s5_rshift;
  logic [5:0] s5_delta;
  logic       s5_sub;
  logic       s5_capture_v1;
  logic       s5_capture_v2;
  logic [2:0] s5_capture;
  logic       s5_write;
  logic [5:0] s5_slot;
  logic       s5_pivot;
  logic       s5_final_row;
  logic       s5_last_step;

  logic       s6_valid;
  logic       s6_late;
  logic [5:0] s6_rshift_re_low;         // copies for fan-out
  logic [5:0] s6_rshift_re_high;
  logic [5:0] s6_rshift_im_low;
  logic [5:0] s6_rshift_im_high;
  logic [5:0] s6_delta_re;
  logic [5:0] s6_delta_im;
  logic       s6_sub;
  logic       s6_capture_v1;
  logic       s6_capture_v2;
  logic [2:0] s6_capture;
  logic       s6_write;
  logic [5:0] s6_slot;
  logic       s6_pivot;
  logic       s6_final_row;
  logic       s6_last_step;

  logic       s7_valid;
  logic       s7_sub;
  logic       s7_capture_v1;
  logic       s7_capture_v2;
  logic [2:0] s7_capture;
  logic       s7_write;
  logic [5:0] s7_slot;
  logic       s7_pivot;
  logic       s7_final_row;
  logic       s7_last_step;

  logic       s8_valid;
  logic       s8_write;
  logic [5:0] s8_slot;
  logic       s8_pivot;
  logic       s8_final_row;
  logic       s8_last_step;

  // CANDIDATE DECODE
  logic cand_first;
  logic cand_early;
  logic cand_late;
  logic cand_ready;
  logic port_free;
  logic issue;
  logic r_ok;

  always_comb begin
    cand_first = (cand_kind == OP_IV || cand_kind == OP_PR) && cand_j == cand_k;
    cand_early = cand_kind == OP_SL || (cand_kind == OP_SX && cand_j != cand_k);
    cand_late = cand_kind == OP_CH || ((cand_kind == OP_IV || cand_kind == OP_PR) && cand_j != cand_k);
    r_ok = r_valid && r_index == cand_k;
    port_free = !(cand_early && s4_valid && s4_late);
    case (cand_kind)
      OP_SL: cand_ready = r_ok && !pending[cand_slot];
      OP_SX: cand_ready = r_ok && !(|(pending & row_mask(cand_k)));
      OP_CH: cand_ready = v1_valid[cand_i] && v1_valid[cand_j] && !pending[cand_slot];
      OP_IV: cand_ready = v1_valid[cand_i] && v2_valid[cand_j] && !pending[cand_slot];
      default: cand_ready = v2_valid[cand_i] && v2_valid[cand_j] && !pending[cand_slot];
    endcase
    issue = cand_valid && cand_ready && port_free;
  end

  // STORE READS
  // Scaling operations read their operand at issue, the others read their accumulator four stages
  // later. The early read is made whether or not the candidate issues, so that the read enable does
  // not wait for the interlocks.
  assign rf_ren = (s4_valid && s4_late) || (cand_valid && cand_early);
  assign rf_raddr = {region_reg, (s4_valid && s4_late) ? s4_slot : cand_slot};

  // STEP EXPONENTS
  logic              step_open;
  logic [4:0]        shift_now;
  logic signed [7:0] exp_now;
  logic signed [7:0] acc_exp_now;

  always_comb begin
    step_open = issue && cand_kind == OP_SX && cand_j == 3'd0;
    shift_now = 5'(bit_length(row_bits) - 6'd17);
    exp_now = 8'(r_s) + 8'(shift_now) - 8'sd17;
    acc_exp_now = (2 * exp_now + 8'sd8 > acc_exp) ? 2 * exp_now + 8'sd8 : acc_exp;
  end

  // SEQUENCER
  logic       next_valid;
  logic [2:0] next_kind;
  logic [2:0] next_k;
  logic [2:0] next_i;
  logic [2:0] next_j;

  always_comb begin
    next_valid = 1'b1;
    next_kind = cand_kind;
    next_k = cand_k;
    next_i = cand_i;
    next_j = cand_j;
    case (cand_kind)
      OP_SL: begin
        if (cand_i != 3'd7) begin
          next_i = cand_i + 3'd1;
        end else begin
          next_kind = OP_SX;
          next_j = 3'd0;
        end
      end
      OP_SX: begin
        if (cand_j != cand_k) begin
          next_j = cand_j + 3'd1;
        end else if (cand_k != 3'd7) begin
          next_kind = OP_CH;
          next_i = cand_k + 3'd1;
          next_j = cand_k + 3'd1;
        end else begin
          next_kind = OP_PR;
          next_i = 3'd0;
          next_j = 3'd0;
        end
      end
      OP_CH: begin
        if (cand_i != 3'd7) begin
          next_i = cand_i + 3'd1;
        end else if (cand_j != 3'd7) begin
          next_j = cand_j + 3'd1;
          next_i = cand_j + 3'd1;
        end else begin
          next_kind = OP_IV;
          next_i = cand_k + 3'd1;
          next_j = 3'd0;
        end
      end
      OP_IV: begin
        if (cand_j != cand_k) begin
          next_j = cand_j + 3'd1;
        end else if (cand_i != 3'd7) begin
          next_i = cand_i + 3'd1;
          next_j = 3'd0;
        end else begin
          next_kind = OP_PR;
          next_i = 3'd0;
          next_j = 3'd0;
        end
      end
      default: begin
        if (cand_i != cand_j) begin
          next_i = cand_i + 3'd1;
        end else if (cand_j != cand_k) begin
          next_j = cand_j + 3'd1;
          next_i = 3'd0;
        end else if (cand_k != 3'd7) begin
          next_k = cand_k + 3'd1;
          if (cand_k != 3'd6) begin
            next_kind = OP_SL;
            next_i = cand_k + 3'd2;
          end else begin
            next_kind = OP_SX;
            next_j = 3'd0;
          end
        end else begin
          next_valid = 1'b0;
        end
      end
    endcase
  end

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
      cand_slot <= slot_of(OP_SL, 3'd0, 3'd1, 3'd0);
      busy <= 1'b1;
    end else if (issue) begin
      cand_valid <= next_valid;
      cand_kind <= next_kind;
      cand_k <= next_k;
      cand_i <= next_i;
      cand_j <= next_j;
      cand_slot <= slot_of(next_kind, next_k, next_i, next_j);
    end else if (!cand_valid && !pipe_busy && busy) begin
      busy <= 1'b0;
    end
  end

  // S0: ISSUE
  logic signed [8:0] pr_shift;

  assign pr_shift = 9'sd14 - 9'(2 * row_exp) + 9'(acc_exp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
    s1_scaling <= cand_kind == OP_SL || cand_kind == OP_SX;
    s1_column <= cand_kind == OP_SL;
    s1_const <= cand_kind == OP_SX && cand_j == cand_k;
    s1_x <= (cand_kind == OP_PR) ? cand_j : cand_i;
    s1_y <= (cand_kind == OP_PR) ? cand_i : cand_j;
    s1_x_v2 <= cand_kind == OP_PR;
    s1_y_v1 <= cand_kind == OP_CH;
    s1_plain <= cand_kind == OP_IV;
    s1_late <= cand_late;
    case (cand_kind)
      OP_SL: s1_rshift <= 6'd30;
      OP_SX: s1_rshift <= 6'd31;
      OP_CH: s1_rshift <= 6'd18;
      OP_IV: s1_rshift <= 6'(8'sd13 - row_exp);
      default: s1_rshift <= (pr_shift > 9'sd50) ? 6'd50 : pr_shift[5:0];
    endcase
    s1_delta <= (cand_kind == OP_PR) ? acc_delta : 6'd0;
    s1_sub <= cand_kind == OP_CH || cand_kind == OP_IV;
    s1_capture_v1 <= cand_kind == OP_SL;
    s1_capture_v2 <= cand_kind == OP_SX;
    s1_capture <= (cand_kind == OP_SL) ? cand_i : cand_j;
    s1_write <= cand_kind == OP_CH || cand_kind == OP_IV || cand_kind == OP_PR;
    s1_slot <= cand_slot;
    s1_pivot <= cand_kind == OP_CH && cand_i == cand_k + 3'd1 && cand_j == cand_k + 3'd1;
    s1_final_row <= cand_kind == OP_IV && cand_i == cand_k + 3'd1;
    s1_last_step <= cand_kind == OP_PR && cand_k == 3'd7;
  end

  // PIPELINE ADVANCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
    s2_scaling <= s1_scaling;
    s2_const <= s1_const;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_x_v2 <= s1_x_v2;
    s2_y_v1 <= s1_y_v1;
    s2_plain <= s1_plain;
    s2_late <= s1_late;
    s2_rshift <= s1_rshift;
    s2_delta <= s1_delta;
    s2_sub <= s1_sub;
    s2_capture_v1 <= s1_capture_v1;
    s2_capture_v2 <= s1_capture_v2;
    s2_capture <= s1_capture;
    s2_write <= s1_write;
    s2_slot <= s1_slot;
    s2_pivot <= s1_pivot;
    s2_final_row <= s1_final_row;
    s2_last_step <= s1_last_step;

    s3_scaling <= s2_scaling;
    s3_plain <= s2_plain;
    s3_late <= s2_late;
    s3_rshift <= s2_rshift;
    s3_delta <= s2_delta;
    s3_sub <= s2_sub;
    s3_capture_v1 <= s2_capture_v1;
    s3_capture_v2 <= s2_capture_v2;
    s3_capture <= s2_capture;
    s3_write <= s2_write;
    s3_slot <= s2_slot;
    s3_pivot <= s2_pivot;
    s3_final_row <= s2_final_row;
    s3_last_step <= s2_last_step;

    s4_late <= s3_late;
    s4_rshift <= s3_rshift;
    s4_delta <= s3_delta;
    s4_sub <= s3_sub;
    s4_capture_v1 <= s3_capture_v1;
    s4_capture_v2 <= s3_capture_v2;
    s4_capture <= s3_capture;
    s4_write <= s3_write;
    s4_slot <= s3_slot;
    s4_pivot <= s3_pivot;
    s4_final_row <= s3_final_row;
    s4_last_step <= s3_last_step;

    s5_late <= s4_late;
    s5_rshift <= s4_rshift;
    s5_delta <= s4_delta;
    s5_sub <= s4_sub;
    s5_capture_v1 <= s4_capture_v1;
    s5_capture_v2 <= s4_capture_v2;
    s5_capture <= s4_capture;
    s5_write <= s4_write;
    s5_slot <= s4_slot;
    s5_pivot <= s4_pivot;
    s5_final_row <= s4_final_row;
    s5_last_step <= s4_last_step;

    s6_late <= s5_late;
    s6_rshift_re_low <= s5_rshift;
    s6_rshift_re_high <= s5_rshift;
    s6_rshift_im_low <= s5_rshift;
    s6_rshift_im_high <= s5_rshift;
    s6_delta_re <= s5_delta;
    s6_delta_im <= s5_delta;
    s6_sub <= s5_sub;
    s6_capture_v1 <= s5_capture_v1;
    s6_capture_v2 <= s5_capture_v2;
    s6_capture <= s5_capture;
    s6_write <= s5_write;
    s6_slot <= s5_slot;
    s6_pivot <= s5_pivot;
    s6_final_row <= s5_final_row;
    s6_last_step <= s5_last_step;

    s7_sub <= s6_sub;
    s7_capture_v1 <= s6_capture_v1;
    s7_capture_v2 <= s6_capture_v2;
    s7_capture <= s6_capture;
    s7_write <= s6_write;
    s7_slot <= s6_slot;
    s7_pivot <= s6_pivot;
    s7_final_row <= s6_final_row;
    s7_last_step <= s6_last_step;

    s8_write <= s7_write;
    s8_slot <= s7_slot;
    s8_pivot <= s7_pivot;
    s8_final_row <= s7_final_row;
    s8_last_step <= s7_last_step;
  end

  // S1: NORMALIZATION SHIFT
  // One copy of the shift for each half of each component, to limit the fan-out of the shifter controls.
  logic [4:0] norm_next;
  logic [4:0] s2_norm_re_low;
  logic [4:0] s2_norm_re_high;
  logic [4:0] s2_norm_im_low;
  logic [4:0] s2_norm_im_high;

  assign norm_next = s1_column ? 5'd14 - 5'(r_s) : row_shift + 5'd1;

  always_ff @(posedge clk) begin
    s2_norm_re_low <= norm_next;
    s2_norm_re_high <= norm_next;
    s2_norm_im_low <= norm_next;
    s2_norm_im_high <= norm_next;
  end

  // S2: OPERAND SELECT AND NORMALIZATION SHIFT
  // The shift is at most 16. The round bit and the range check are registered, the add is in S3.
  typedef struct packed {
    logic [17:0] value;
    logic        round_bit;
    logic        high;        // above the 18-bit range
    logic        low;         // below it
  } shifted_t;

  function automatic shifted_t shift_operand(input logic signed [31:0] x, input logic [4:0] low_shift,
                                             input logic [4:0] high_shift);
    logic signed [32:0] doubled;
    logic signed [32:0] low_part;
    logic signed [32:0] high_part;
    shifted_t           result;
    doubled = {x, 1'b0};
    low_part = doubled >>> low_shift;
    high_part = doubled >>> high_shift;
    result.value = low_part[17:0];
    result.round_bit = (low_shift == 5'd0) ? 1'b0 : doubled[low_shift - 5'd1];
    result.high = !high_part[32] && (|high_part[31:17]);
    result.low = high_part[32] && !(&high_part[31:17]);
    return result;
  endfunction

  function automatic logic signed [17:0] round_operand(input shifted_t x);
    logic signed [18:0] rounded;
    rounded = 19'($signed(x.value)) + 19'(x.round_bit);
    if (x.high || (!rounded[18] && rounded[17])) begin
      return 18'sd131071;
    end else if (x.low) begin
      return -18'sd131072;
    end else begin
      return rounded[17:0];
    end
  endfunction

  logic signed [31:0] src_re;
  logic signed [31:0] src_im;
  shifted_t           s3_norm_re;
  shifted_t           s3_norm_im;
  logic signed [17:0] s3_a;
  logic signed [17:0] s3_b;
  logic signed [17:0] s3_c;
  logic signed [17:0] s3_d;

  always_comb begin
    if (s2_const) begin
      src_re = 32'sd262144;
      src_im = 32'sd0;
    end else begin
      src_re = rf_rdata[31:0];
      src_im = rf_rdata[63:32];
    end
  end

  always_ff @(posedge clk) begin
    s3_norm_re <= shift_operand(src_re, s2_norm_re_low, s2_norm_re_high);
    s3_norm_im <= shift_operand(src_im, s2_norm_im_low, s2_norm_im_high);
    s3_a <= s2_x_v2 ? v2_re[s2_x] : v1_re[s2_x];
    s3_b <= s2_x_v2 ? v2_im[s2_x] : v1_im[s2_x];
    s3_c <= s2_y_v1 ? v1_re[s2_y] : v2_re[s2_y];
    s3_d <= s2_y_v1 ? v1_im[s2_y] : v2_im[s2_y];
  end

  // S3: PRE-ADDS AND MULTIPLIER OPERANDS
  // x*y uses c(a+b) - b(c+d) and c(a+b) - a(c-d), x*conj(y) swaps c+d and c-d. A scaling
  // operation uses -Y on the two lower products and leaves the first one at zero.
  logic signed [18:0] sum_ab;
  logic signed [18:0] sum_cd;
  logic signed [18:0] diff_cd;
  logic signed [18:0] neg_y;
  logic signed [18:0] mul_p1;
  logic signed [17:0] mul_q1;
  logic signed [17:0] mul_p2;
  logic signed [18:0] mul_q2;
  logic signed [17:0] mul_p3;
  logic signed [18:0] mul_q3;

  always_comb begin
    sum_ab = 19'(s3_a) + 19'(s3_b);
    sum_cd = 19'(s3_c) + 19'(s3_d);
    diff_cd = 19'(s3_c) - 19'(s3_d);
    neg_y = -$signed({1'b0, r_y});
  end

  always_ff @(posedge clk) begin
    mul_q1 <= s3_c;
    if (s3_scaling) begin
      mul_p1 <= 19'sd0;
      mul_p2 <= round_operand(s3_norm_im);
      mul_q2 <= neg_y;
      mul_p3 <= round_operand(s3_norm_re);
      mul_q3 <= neg_y;
    end else begin
      mul_p1 <= sum_ab;
      mul_p2 <= s3_a;
      mul_q2 <= s3_plain ? diff_cd : sum_cd;
      mul_p3 <= s3_b;
      mul_q3 <= s3_plain ? sum_cd : diff_cd;
    end
  end

  // S4 AND S5: MULTIPLY
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;

  deq_solver_cmul u_cmul (
    .clk  (clk),
    .p1   (mul_p1),
    .q1   (mul_q1),
    .p2   (mul_p2),
    .q2   (mul_q2),
    .p3   (mul_p3),
    .q3   (mul_q3),
    .p_re (product_re),
    .p_im (product_im)
  );

  // S6: ALIGN PRODUCT AND RESCALE ACCUMULATOR
  // The low and high halves take their own copy of the shift, to limit the fan-out of its controls
  function automatic logic signed [34:0] align(input logic signed [36:0] p, input logic [5:0] low_shift,
                                               input logic [5:0] high_shift, output logic round_bit);
    logic signed [50:0] widened;
    logic signed [50:0] low_part;
    logic signed [50:0] high_part;
    widened = {p, 14'd0};
    low_part = widened >>> low_shift;
    high_part = widened >>> high_shift;
    round_bit = (low_shift == 6'd0) ? 1'b0 : widened[low_shift - 6'd1];
    if (!high_part[50] && |high_part[49:33]) begin
      return 35'sd8589934591;
    end else if (high_part[50] && !(&high_part[49:33])) begin
      return -35'sd8589934592;
    end else begin
      return {high_part[34:17], low_part[16:0]};
    end
  endfunction

  // Inverse accumulators move to the step's exponent before the add
  function automatic logic signed [31:0] rescale(input logic signed [31:0] x, input logic [5:0] shift,
                                                 output logic round_bit);
    round_bit = 1'b0;
    if (shift == 6'd0) begin
      return x;
    end
    if (shift > 6'd32) begin
      return 32'sd0;
    end
    round_bit = x[shift - 6'd1];
    return x >>> shift;
  endfunction

  logic signed [34:0] s7_term_re;
  logic signed [34:0] s7_term_im;
  logic               s7_round_re;
  logic               s7_round_im;
  logic signed [31:0] s7_acc_re;
  logic signed [31:0] s7_acc_im;
  logic               s7_acc_round_re;
  logic               s7_acc_round_im;

  logic signed [34:0] s6_term_re;
  logic signed [34:0] s6_term_im;
  logic               s6_round_re;
  logic               s6_round_im;
  logic signed [31:0] s6_acc_re;
  logic signed [31:0] s6_acc_im;
  logic               s6_acc_round_re;
  logic               s6_acc_round_im;

  always_comb begin
    s6_term_re = align(product_re, s6_rshift_re_low, s6_rshift_re_high, s6_round_re);
    s6_term_im = align(product_im, s6_rshift_im_low, s6_rshift_im_high, s6_round_im);
    s6_acc_re = rescale(rf_rdata[31:0], s6_delta_re, s6_acc_round_re);
    s6_acc_im = rescale(rf_rdata[63:32], s6_delta_im, s6_acc_round_im);
  end

  always_ff @(posedge clk) begin
    s7_term_re <= s6_term_re;
    s7_term_im <= s6_term_im;
    s7_round_re <= s6_round_re;
    s7_round_im <= s6_round_im;
    if (s6_late) begin
      s7_acc_re <= s6_acc_re;
      s7_acc_im <= s6_acc_im;
      s7_acc_round_re <= s6_acc_round_re;
      s7_acc_round_im <= s6_acc_round_im;
    end else begin
      s7_acc_re <= 32'sd0;
      s7_acc_im <= 32'sd0;
      s7_acc_round_re <= 1'b0;
      s7_acc_round_im <= 1'b0;
    end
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

  function automatic logic signed [35:0] accumulate(input logic signed [31:0] acc, input logic acc_round,
                                                    input logic signed [34:0] term, input logic round_bit,
                                                    input logic sub);
    if (sub) begin
      return 36'(acc) + 36'(acc_round) + 36'(~term) + 36'(!round_bit);
    end else begin
      return 36'(acc) + 36'(acc_round) + 36'(term) + 36'(round_bit);
    end
  endfunction

  logic signed [35:0] s8_sum_re;
  logic signed [35:0] s8_sum_im;

  always_ff @(posedge clk) begin
    s8_sum_re <= accumulate(s7_acc_re, s7_acc_round_re, s7_term_re, s7_round_re, s7_sub);
    s8_sum_im <= accumulate(s7_acc_im, s7_acc_round_im, s7_term_im, s7_round_im, s7_sub);
  end

  always_ff @(posedge clk) begin
    if (s7_valid && s7_capture_v1) begin
      v1_re[s7_capture] <= capture(s7_term_re, s7_round_re);
      v1_im[s7_capture] <= capture(s7_term_im, s7_round_im);
    end
    if (s7_valid && s7_capture_v2) begin
      v2_re[s7_capture] <= capture(s7_term_re, s7_round_re);
      v2_im[s7_capture] <= capture(s7_term_im, s7_round_im);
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
  logic [31:0]        result_bits;

  always_comb begin
    result_re = sat32(s8_sum_re);
    result_im = sat32(s8_sum_im);
    result_bits = (result_re[31] ? 32'(-result_re) : 32'(result_re)) |
                  (result_im[31] ? 32'(-result_im) : 32'(result_im));
  end

  assign rf_wen = s8_valid && s8_write;
  assign rf_waddr = {region_reg, s8_slot};
  assign rf_wdata = {result_im, result_re};
  assign pivot_start = s8_valid && s8_pivot;
  assign pivot_value = result_re;
  assign pivot_index = pivot_step;

  // SCOREBOARD AND STEP REGISTERS
  logic [63:0] pending_set;
  logic [63:0] pending_clear;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (issue && (cand_kind == OP_CH || cand_kind == OP_IV || cand_kind == OP_PR)) begin
      pending_set[cand_slot] = 1'b1;
    end
    if (rf_wen) begin
      pending_clear[s8_slot] = 1'b1;
    end
  end

  assign pipe_busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid | s8_valid;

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
        row_bits <= ROW_START;
        max_magnitude <= '0;
        acc_exp <= EXP_START;
      end else begin
        pending <= (pending & ~pending_clear) | pending_set;
        if (issue && cand_kind == OP_SL && cand_i == cand_k + 3'd1) begin
          v1_valid <= '0;
        end else if (s7_valid && s7_capture_v1) begin
          v1_valid[s7_capture] <= 1'b1;
        end
        if (step_open) begin
          v2_valid <= '0;
        end else if (s7_valid && s7_capture_v2) begin
          v2_valid[s7_capture] <= 1'b1;
        end
        if (step_open) begin
          row_shift <= shift_now;
          row_exp <= exp_now;
          acc_exp <= acc_exp_now;
          acc_delta <= 6'(acc_exp_now - acc_exp);
        end
        if (issue && cand_kind == OP_CH && cand_i == cand_k + 3'd1 && cand_j == cand_k + 3'd1) begin
          pivot_step <= cand_k + 3'd1;
        end
        if (issue && cand_kind == OP_IV && cand_i == cand_k + 3'd1 && cand_j == 3'd0) begin
          row_bits <= ROW_START;
        end else if (s8_valid && s8_final_row) begin
          row_bits <= row_bits | result_bits;
        end
        if (s8_valid && s8_last_step) begin
          max_magnitude <= max_magnitude | result_bits;
        end
      end
    end
  end

  assign inverse_exp = acc_exp;

endmodule
