// Inverse square root of one clamped pivot by a seed table and two Newton steps.
module deq_solver_isqrt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] pivot,       // working units, 2^-30
  input  logic [2:0]         index,
  input  logic [29:0]        floor_level, // at least 1
  output logic               busy,
  output logic               result_valid,
  output logic [2:0]         result_index,
  output logic [17:0]        y,           // Q1.16
  output logic [3:0]         s,           // 1/sqrt(pivot) = y * 2^(s-16), held until the next result
  output logic               clamp_event  // one cycle, two cycles after start
);

  typedef enum logic [2:0] {
    IDLE,
    CLAMP,
    NORM,
    SEED,
    WAIT1,
    WAIT2,
    POST,
    POST2
  } state_t;

  state_t             state;
  logic signed [31:0] sample;
  logic [29:0]        level;
  logic [29:0]        mant;
  logic [17:0]        m18;
  logic [17:0]        estimate;
  logic [3:0]         half_shift;
  logic [1:0]         op;
  logic               second;
  logic signed [17:0] mul_a;
  logic signed [17:0] mul_b;
  logic [35:0]        mul_sum;
  logic [35:0]        mul_carry;
  logic signed [35:0] product;
  logic signed [35:0] correction;

  logic [35:0]        tree_sum;
  logic [35:0]        tree_carry;

  deq_solver_mul18 u_mul (
    .a     (mul_a),
    .b     (mul_b),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // The product takes two stages, the adder tree and the final add
  always_ff @(posedge clk) begin
    mul_sum <= tree_sum;
    mul_carry <= tree_carry;
    product <= mul_sum + mul_carry;
  end

  // CLAMP
  logic        below;
  logic [29:0] clamped;

  always_comb begin
    below = sample < $signed({2'b00, floor_level});
    if (below) begin
      clamped = floor_level;
    end else if (sample > 32'sh3fff_ffff) begin
      clamped = 30'h3fff_ffff;
    end else begin
      clamped = sample[29:0];
    end
  end

  // NORMALIZE BY AN EVEN SHIFT
  logic [4:0] zeros;
  logic [4:0] even_shift;

  always_comb begin
    zeros = 5'd29;
    for (int b = 0; b < 30; b++) begin
      if (level[b]) begin
        zeros = 5'(29 - b);
      end
    end
    even_shift = {zeros[4:1], 1'b0};
  end

  // SEED TABLE
  function automatic logic [17:0] seed(input logic [5:0] position);
    case (position)
      6'd16: seed = 18'd129071;
      6'd17: seed = 18'd125329;
      6'd18: seed = 18'd121894;
      6'd19: seed = 18'd118728;
      6'd20: seed = 18'd115796;
      6'd21: seed = 18'd113071;
      6'd22: seed = 18'd110530;
      6'd23: seed = 18'd108152;
      6'd24: seed = 18'd105922;
      6'd25: seed = 18'd103824;
      6'd26: seed = 18'd101847;
      6'd27: seed = 18'd99978;
      6'd28: seed = 18'd98208;
      6'd29: seed = 18'd96529;
      6'd30: seed = 18'd94934;
      6'd31: seed = 18'd93415;
      6'd32: seed = 18'd91966;
      6'd33: seed = 18'd90583;
      6'd34: seed = 18'd89261;
      6'd35: seed = 18'd87995;
      6'd36: seed = 18'd86781;
      6'd37: seed = 18'd85616;
      6'd38: seed = 18'd84497;
      6'd39: seed = 18'd83420;
      6'd40: seed = 18'd82384;
      6'd41: seed = 18'd81385;
      6'd42: seed = 18'd80422;
      6'd43: seed = 18'd79492;
      6'd44: seed = 18'd78594;
      6'd45: seed = 18'd77726;
      6'd46: seed = 18'd76885;
      6'd47: seed = 18'd76072;
      6'd48: seed = 18'd75283;
      6'd49: seed = 18'd74519;
      6'd50: seed = 18'd73778;
      6'd51: seed = 18'd73058;
      6'd52: seed = 18'd72359;
      6'd53: seed = 18'd71679;
      6'd54: seed = 18'd71019;
      6'd55: seed = 18'd70376;
      6'd56: seed = 18'd69750;
      6'd57: seed = 18'd69141;
      6'd58: seed = 18'd68548;
      6'd59: seed = 18'd67969;
      6'd60: seed = 18'd67405;
      6'd61: seed = 18'd66855;
      6'd62: seed = 18'd66318;
      6'd63: seed = 18'd65794;
      default: seed = 18'd0;
    endcase
  endfunction

  // The first square of the seed comes from a table, which saves one multiplier pass
  function automatic logic [17:0] square(input logic [5:0] position);
    case (position)
      6'd16: square = 18'd127101;
      6'd17: square = 18'd119838;
      6'd18: square = 18'd113359;
      6'd19: square = 18'd107547;
      6'd20: square = 18'd102300;
      6'd21: square = 18'd97542;
      6'd22: square = 18'd93207;
      6'd23: square = 18'd89240;
      6'd24: square = 18'd85598;
      6'd25: square = 18'd82240;
      6'd26: square = 18'd79138;
      6'd27: square = 18'd76260;
      6'd28: square = 18'd73584;
      6'd29: square = 18'd71090;
      6'd30: square = 18'd68760;
      6'd31: square = 18'd66577;
      6'd32: square = 18'd64527;
      6'd33: square = 18'd62601;
      6'd34: square = 18'd60787;
      6'd35: square = 18'd59075;
      6'd36: square = 18'd57457;
      6'd37: square = 18'd55924;
      6'd38: square = 18'd54472;
      6'd39: square = 18'd53092;
      6'd40: square = 18'd51782;
      6'd41: square = 18'd50533;
      6'd42: square = 18'd49345;
      6'd43: square = 18'd48210;
      6'd44: square = 18'd47127;
      6'd45: square = 18'd46092;
      6'd46: square = 18'd45100;
      6'd47: square = 18'd44151;
      6'd48: square = 18'd43240;
      6'd49: square = 18'd42367;
      6'd50: square = 18'd41528;
      6'd51: square = 18'd40722;
      6'd52: square = 18'd39946;
      6'd53: square = 18'd39199;
      6'd54: square = 18'd38480;
      6'd55: square = 18'd37787;
      6'd56: square = 18'd37117;
      6'd57: square = 18'd36472;
      6'd58: square = 18'd35849;
      6'd59: square = 18'd35246;
      6'd60: square = 18'd34664;
      6'd61: square = 18'd34100;
      6'd62: square = 18'd33555;
      6'd63: square = 18'd33027;
      default: square = 18'd0;
    endcase
  endfunction

  // NEWTON STEP ARITHMETIC
  logic [16:0] mant_round;
  logic [34:0] u_round;
  logic [17:0] u18;
  logic signed [36:0] error_round;
  logic signed [17:0] e18;

  always_comb begin
    mant_round = mant[29:13] + 17'(mant[12]);
    u_round = 35'(product) + 35'd65536;
    u18 = (u_round[34:17] > 18'd131071) ? 18'd131071 : u_round[34:17];
    error_round = 37'sd4294968320 - 37'(product);
    if (error_round > 37'sd268435455) begin
      e18 = 18'sd131071;
    end else if (error_round < -37'sd268435456) begin
      e18 = -18'sd131072;
    end else begin
      e18 = error_round[28:11];
    end
  end

  logic signed [19:0] y_sum;

  always_comb begin
    y_sum = $signed({2'b00, estimate}) + 20'(correction >>> 22);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      result_valid <= 1'b0;
      clamp_event <= 1'b0;
    end else begin
      clamp_event <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            sample <= pivot;
            result_index <= index;
            result_valid <= 1'b0;
            state <= CLAMP;
          end
        end
        CLAMP: begin
          level <= clamped;
          clamp_event <= below;
          state <= NORM;
        end
        NORM: begin
          mant <= level << even_shift;
          half_shift <= even_shift[4:1];
          state <= SEED;
        end
        SEED: begin
          estimate <= seed(mant[29:24]);
          m18 <= (mant_round == 17'd0) ? 18'd131071 : 18'(mant_round);
          mul_a <= (mant_round == 17'd0) ? 18'sd131071 : 18'(mant_round);
          mul_b <= square(mant[29:24]);
          op <= 2'd1;
          second <= 1'b0;
          state <= WAIT1;
        end
        WAIT1: begin
          state <= WAIT2;
        end
        WAIT2: begin
          state <= POST;
        end
        POST: begin
          case (op)
            2'd0: begin
              mul_a <= m18;
              mul_b <= u18;
              op <= 2'd1;
              state <= WAIT1;
            end
            2'd1: begin
              mul_a <= estimate;
              mul_b <= e18;
              op <= 2'd2;
              state <= WAIT1;
            end
            default: begin
              correction <= product + 36'sd2097152;
              state <= POST2;
            end
          endcase
        end
        POST2: begin
          if (y_sum > 20'sd131071) begin
            estimate <= 18'd131071;
            mul_a <= 18'sd131071;
            mul_b <= 18'sd131071;
          end else begin
            estimate <= y_sum[17:0];
            mul_a <= y_sum[17:0];
            mul_b <= y_sum[17:0];
          end
          op <= 2'd0;
          second <= 1'b1;
          if (second) begin
            y <= (y_sum > 20'sd131071) ? 18'd131071 : y_sum[17:0];
            s <= half_shift;
            result_valid <= 1'b1;
            state <= IDLE;
          end else begin
            state <= WAIT1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
