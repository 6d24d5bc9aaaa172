// Regularized Cholesky solver of the tail: inverts each summed Gram group with one block exponent.
module deq_solver
  import deq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  cfg_t                         cfg,
  input  logic                         slot_start,
  input  logic [6:0]                   sum_groups_done,

  // GRAM BANK CLIENT
  output logic [GRAM_BANKS-1:0]        gram_req,
  output logic [GRAM_BANKS-1:0]        gram_we,
  output logic [GRAM_BANKS-1:0][7:0]   gram_addr,
  output logic [GRAM_BANKS-1:0][63:0]  gram_wdata,
  input  logic [GRAM_BANKS-1:0]        gram_gnt,
  input  logic [GRAM_BANKS-1:0]        gram_rvalid,
  input  logic [GRAM_BANKS-1:0][63:0]  gram_rdata,

  // INVERSE STREAM
  output logic                         inverse_valid,
  input  logic                         inverse_ready,
  output logic [127:0]                 inverse_data,
  output logic [7:0]                   inverse_user,
  output logic                         inverse_last,

  // STATUS
  output logic [6:0]                   solve_groups_done,
  output logic                         exponent_we,
  output logic [5:0]                   exponent_group,
  output logic [7:0]                   exponent_value,
  output logic                         pivot_event
);

  // CLOCK GATE
  // The gate stays open while rst_n is low so that the synchronous reset reaches every flop.
  logic active;
  logic send;
  logic gated_clk;

  assign active = is_tail(cfg.role);
  assign send = cfg.role == ROLE_TAIL;

  deq_icg u_icg (
    .clk     (clk),
    .enable  (active || !rst_n),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // WORKING STORE
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic [63:0] rf_rdata;
  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;

  deq_rf_128x64 u_store (
    .clk   (gated_clk),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata)
  );

  // ENGINES
  logic               scan_start;
  logic [5:0]         scan_group;
  logic               scan_busy;
  logic               scan_done;
  logic               fill_start;
  logic               fill_busy;
  logic               fill_done;
  logic signed [5:0]  scale;
  logic [29:0]        floor_level;
  logic               load_req;
  logic [3:0]         load_macro;
  logic [7:0]         load_addr;
  logic               load_gnt;
  logic [63:0]        load_rdata;
  logic               load_wen;
  logic [6:0]         load_waddr;
  logic [63:0]        load_wdata;
  logic               load_pivot_start;
  logic signed [31:0] load_pivot_value;

  logic [6:0]         group;

  deq_solver_load u_load (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .noise_var   (cfg.noise_var),
    .pivot_floor (cfg.pivot_floor),
    .scan_start  (scan_start),
    .scan_group  (scan_group),
    .scan_busy   (scan_busy),
    .scan_done   (scan_done),
    .fill_start  (fill_start),
    .fill_group  (group[5:0]),
    .region      (group[0]),
    .fill_busy   (fill_busy),
    .fill_done   (fill_done),
    .scale       (scale),
    .floor_level (floor_level),
    .bank_req    (load_req),
    .bank_macro  (load_macro),
    .bank_addr   (load_addr),
    .bank_gnt    (load_gnt),
    .bank_rdata  (load_rdata),
    .rf_wen      (load_wen),
    .rf_waddr    (load_waddr),
    .rf_wdata    (load_wdata),
    .pivot_start (load_pivot_start),
    .pivot_value (load_pivot_value)
  );

  logic               elim_start;
  logic               elim_busy;
  logic               elim_done;
  logic [31:0]        max_magnitude;
  logic signed [7:0]  inverse_exp;
  logic               elim_ren;
  logic [6:0]         elim_raddr;
  logic               elim_wen;
  logic [6:0]         elim_waddr;
  logic [63:0]        elim_wdata;
  logic               elim_pivot_start;
  logic signed [31:0] elim_pivot_value;
  logic [2:0]         elim_pivot_index;
  logic               r_valid;
  logic [2:0]         r_index;
  logic [17:0]        r_y;
  logic [3:0]         r_s;
  logic               clamp_event;

  deq_solver_elim u_elim (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .start         (elim_start),
    .region        (group[0]),
    .busy          (elim_busy),
    .done          (elim_done),
    .max_magnitude (max_magnitude),
    .inverse_exp   (inverse_exp),
    .rf_ren        (elim_ren),
    .rf_raddr      (elim_raddr),
    .rf_rdata      (rf_rdata),
    .rf_wen        (elim_wen),
    .rf_waddr      (elim_waddr),
    .rf_wdata      (elim_wdata),
    .pivot_start   (elim_pivot_start),
    .pivot_value   (elim_pivot_value),
    .pivot_index   (elim_pivot_index),
    .r_valid       (r_valid),
    .r_index       (r_index),
    .r_y           (r_y),
    .r_s           (r_s)
  );

  deq_solver_isqrt u_isqrt (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (elim_pivot_start || load_pivot_start),
    .pivot        (load_pivot_start ? load_pivot_value : elim_pivot_value),
    .index        (load_pivot_start ? 3'd0 : elim_pivot_index),
    .floor_level  (floor_level),
    .busy         (),
    .result_valid (r_valid),
    .result_index (r_index),
    .y            (r_y),
    .s            (r_s),
    .clamp_event  (clamp_event)
  );

  logic               out_start;
  logic               out_busy;
  logic               out_reading;
  logic               out_done;
  logic signed [6:0]  out_shift;
  logic [7:0]         out_exponent;
  logic               out_ren;
  logic [6:0]         out_raddr;
  logic [8:0]         out_req;
  logic [8:0][7:0]    out_addr;
  logic [8:0][63:0]   out_wdata;
  logic               out_valid;

  logic [GRAM_BANKS-1:0] out_present;

  deq_solver_out u_out (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .send          (send),
    .start         (out_start),
    .region        (group[0]),
    .group         (group[5:0]),
    .shift         (out_shift),
    .exponent      (out_exponent),
    .busy          (out_busy),
    .reading       (out_reading),
    .done          (out_done),
    .rf_ren        (out_ren),
    .rf_raddr      (out_raddr),
    .rf_rdata      (rf_rdata),
    .bank_req      (out_req),
    .bank_addr     (out_addr),
    .bank_wdata    (out_wdata),
    .bank_gnt      (gram_gnt & out_present),
    .inverse_valid (out_valid),
    .inverse_ready (inverse_ready),
    .inverse_data  (inverse_data),
    .inverse_user  (inverse_user),
    .inverse_last  (inverse_last)
  );

  // PORT SHARING
  // Output writes take a macro before the load reads of the next group, except where a load read
  // was refused in the cycle before: a refused request must stay on the port until it is granted.
  logic                  load_present;
  logic                  load_waiting;

  always_comb begin
    rf_ren = elim_busy ? elim_ren : out_ren;
    rf_raddr = elim_busy ? elim_raddr : out_raddr;
    rf_wen = elim_busy ? elim_wen : load_wen;
    rf_waddr = elim_busy ? elim_waddr : load_waddr;
    rf_wdata = elim_busy ? elim_wdata : load_wdata;
    for (int m = 0; m < GRAM_BANKS; m++) begin
      out_present[m] = out_req[m] && !(load_waiting && load_macro == 4'(m));
    end
    load_present = load_req && !out_present[load_macro];
    load_gnt = load_present && gram_gnt[load_macro];
    load_rdata = '0;
    for (int m = 0; m < GRAM_BANKS; m++) begin
      gram_req[m] = active && (out_present[m] || (load_present && load_macro == 4'(m)));
      gram_we[m] = out_present[m];
      gram_addr[m] = out_present[m] ? out_addr[m] : load_addr;
      gram_wdata[m] = out_wdata[m];
      if (gram_rvalid[m]) begin
        load_rdata = load_rdata | gram_rdata[m];
      end
    end
    inverse_valid = out_valid && send;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_waiting <= 1'b0;
    end else begin
      load_waiting <= load_present && !gram_gnt[load_macro];
    end
  end

  // GROUP SEQUENCE
  typedef enum logic [2:0] {
    WAIT_SCAN,
    FILL,
    WAIT_READS,
    ELIM,
    HANDOFF,
    FINISHED
  } phase_t;

  phase_t            phase;
  logic [6:0]        scan_next;
  logic              scan_valid;
  logic              floor_hit;
  logic [31:0]       result_magnitude;
  logic signed [7:0] result_exp;
  logic signed [5:0] result_scale;
  logic              result_floor;

  assign scan_start = active && !scan_valid && !scan_done && !scan_busy && !fill_busy && !slot_start &&
                      scan_next < 7'(cfg.groups) && sum_groups_done > scan_next;
  assign scan_group = scan_next[5:0];
  assign fill_start = phase == WAIT_SCAN && scan_valid && !scan_busy && !elim_busy && !slot_start;
  assign elim_start = phase == WAIT_READS && !out_reading && !slot_start;
  assign out_start = phase == HANDOFF && !out_busy && !slot_start;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || slot_start) begin
      phase <= WAIT_SCAN;
      group <= '0;
      scan_next <= '0;
      scan_valid <= 1'b0;
      solve_groups_done <= '0;
      floor_hit <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_next <= scan_next + 7'd1;
      end
      if (scan_done) begin
        scan_valid <= 1'b1;
      end
      if (fill_start) begin
        scan_valid <= 1'b0;
      end
      if (fill_start) begin
        floor_hit <= 1'b0;
      end else if (clamp_event) begin
        floor_hit <= 1'b1;
      end
      if (out_done) begin
        solve_groups_done <= solve_groups_done + 7'd1;
      end
      case (phase)
        WAIT_SCAN: begin
          if (fill_start) begin
            phase <= FILL;
          end
        end
        FILL: begin
          if (fill_done) begin
            phase <= WAIT_READS;
          end
        end
        WAIT_READS: begin
          if (elim_start) begin
            phase <= ELIM;
          end
        end
        ELIM: begin
          if (elim_done) begin
            result_magnitude <= max_magnitude;
            result_exp <= inverse_exp;
            result_scale <= scale;
            result_floor <= floor_hit;
            phase <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (out_start) begin
            group <= group + 7'd1;
            phase <= (group + 7'd1 < 7'(cfg.groups)) ? WAIT_SCAN : FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // OUTPUT EXPONENT
  logic [5:0]        magnitude_length;
  logic signed [8:0] raw_shift;
  logic signed [8:0] raw_exp;

  always_comb begin
    magnitude_length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (result_magnitude[b]) begin
        magnitude_length = 6'(b + 1);
      end
    end
    raw_shift = 9'(magnitude_length) - 9'sd11;
    raw_exp = raw_shift + 9'(result_exp) - 9'sd19 - 9'(result_scale);
    if (result_magnitude == 32'd0) begin
      out_shift = 7'sd0;
      out_exponent = 8'd0;
    end else if (raw_exp > 9'sd63) begin
      out_shift = 7'(raw_shift - (raw_exp - 9'sd63));
      out_exponent = 8'sd63;
    end else if (raw_exp < -9'sd64) begin
      out_shift = 7'(raw_shift + (-9'sd64 - raw_exp));
      out_exponent = -8'sd64;
    end else begin
      out_shift = 7'(raw_shift);
      out_exponent = 8'(raw_exp);
    end
  end

  // EXPONENT TABLE AND EVENTS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      exponent_we <= 1'b0;
      pivot_event <= 1'b0;
    end else begin
      exponent_we <= out_start;
      pivot_event <= out_start && result_floor;
    end
    exponent_group <= group[5:0];
    exponent_value <= out_exponent;
  end

endmodule
