// MAC array: Gram, filter and data schedules over MAC_COLUMNS complex MAC columns.
module deq_mac_array
  import deq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  cfg_t                           cfg,
  input  phase_t                         phase,

  // FRONT END
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [95:0]                    in_data,
  input  logic                           in_estimate,
  input  logic [2:0]                     in_layer,
  input  logic [5:0]                     in_group,
  input  logic                           in_group_last,
  input  logic                           in_slot_last,

  // SEQUENCER
  output logic                           pilot_start,
  output logic                           gram_group_written,
  output logic                           filter_done,
  output logic                           data_done,

  // GRAM BANK CLIENT
  output logic [GRAM_BANKS-1:0]          gram_req,
  output logic [GRAM_BANKS-1:0]          gram_we,
  output logic [GRAM_BANKS-1:0][7:0]     gram_addr,
  output logic [GRAM_BANKS-1:0][63:0]    gram_wdata,
  input  logic [GRAM_BANKS-1:0]          gram_gnt,
  input  logic [GRAM_BANKS-1:0]          gram_rvalid,
  input  logic [GRAM_BANKS-1:0][63:0]    gram_rdata,

  // ESTIMATE STORE
  output logic                           estimate_ce,
  output logic                           estimate_we,
  output logic [7:0]                     estimate_addr,
  output logic [ANTENNAS-1:0][63:0]      estimate_wdata,
  input  logic [ANTENNAS-1:0][63:0]      estimate_rdata,

  // WEIGHT STORE
  output logic                           weight_ce,
  output logic                           weight_we,
  output logic [7:0]                     weight_addr,
  output logic [ANTENNAS-1:0][63:0]      weight_wdata,
  input  logic [ANTENNAS-1:0][63:0]      weight_rdata,

  // PARTIALS
  output logic                           partial_valid,
  input  logic                           partial_ready,
  output logic [255:0]                   partial_data
);

  localparam int COLUMNS = MAC_COLUMNS;
  localparam int WEIGHTS = ANTENNAS * LAYERS;
  localparam int GRAM_ROUNDS = (GRAM_ENTRIES + COLUMNS - 1) / COLUMNS;
  localparam int FILTER_ROUNDS = (WEIGHTS + COLUMNS - 1) / COLUMNS;
  localparam int DATA_ROUNDS = (LAYERS + COLUMNS - 1) / COLUMNS;

  localparam logic [1:0] MODE_GRAM = 2'd0;
  localparam logic [1:0] MODE_FILTER = 2'd1;
  localparam logic [1:0] MODE_DATA = 2'd2;

  // UPPER TRIANGLE INDEXING
  function automatic int entry_index(input int row, input int column);
    return row * LAYERS - (row * (row - 1)) / 2 + (column - row);
  endfunction

  function automatic logic [5:0] entry_pair(input logic [6:0] entry);
    logic [5:0] pair;
    pair = '0;
    for (int row = 0; row < LAYERS; row++) begin
      for (int column = row; column < LAYERS; column++) begin
        if (entry == 7'(entry_index(row, column))) begin
          pair = {3'(row), 3'(column)};
        end
      end
    end
    return pair;
  endfunction

  function automatic logic [11:0] saturate12(input logic [31:0] value);
    if (value[31:11] == {21{value[31]}}) begin
      return value[11:0];
    end
    return value[31] ? 12'h800 : 12'h7ff;
  endfunction

  function automatic logic [15:0] saturate16(input logic [31:0] value);
    if (value[31:15] == {17{value[31]}}) begin
      return value[15:0];
    end
    return value[31] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [3:0] mode_shift(input logic [1:0] mode, input cfg_t config_word);
    case (mode)
      MODE_FILTER: return config_word.filter_shift;
      MODE_DATA:   return config_word.data_shift;
      default:     return 4'd0;
    endcase
  endfunction

  // OPERAND REGISTERS
  // The matrix register holds H[a][l] in the Gram and filter steps and W[l][a]
  // in the data step, both at [a][l]. The staging register collects the next
  // group's estimates, the filter results, or the next group's weights.
  logic [ANTENNAS-1:0][LAYERS-1:0][23:0] matrix;
  logic [ANTENNAS-1:0][LAYERS-1:0][23:0] staging;
  logic [GRAM_ENTRIES-1:0][23:0]         inverse;
  logic [7:0]                            inverse_exponent;

  // ARRAY STATE
  typedef enum logic [2:0] {
    ARRAY_IDLE,
    FILTER_LOAD,
    FILTER_RUN,
    FILTER_WAIT,
    DATA_LOAD,
    DATA_RUN,
    DATA_DRAIN
  } state_t;

  state_t     state;
  logic [5:0] last_group;

  assign last_group = 6'(cfg.groups - 7'd1);

  // PILOT: ESTIMATE COLLECTION AND GRAM ISSUE
  logic                  gram_run;
  logic [3:0]            gram_round;
  logic [1:0]            gram_step;
  logic [5:0]            gram_group;
  logic                  staging_full;
  logic [5:0]            staging_group;
  logic [GRAM_BANKS-1:0] write_req;
  logic                  gram_stall;
  logic                  gram_issue;
  logic                  gram_last_step;
  logic                  gram_copy;
  logic                  estimate_take;

  // A refused write holds the Gram issue from the next cycle on; the grant
  // is kept off the issue path for timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_stall <= 1'b0;
    end else begin
      gram_stall <= |(write_req & ~gram_gnt);
    end
  end

  assign gram_issue = gram_run && !gram_stall;
  assign gram_last_step = gram_round == 4'(GRAM_ROUNDS - 1) && gram_step == 2'd3;
  assign gram_copy = staging_full && (!gram_run || (gram_issue && gram_last_step));
  assign estimate_take = in_valid && in_estimate
                         && (phase == PHASE_IDLE || phase == PHASE_PILOT)
                         && (!staging_full || gram_copy);
  assign pilot_start = estimate_take && phase == PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_run <= 1'b0;
      gram_round <= '0;
      gram_step <= '0;
      gram_group <= '0;
      staging_full <= 1'b0;
      staging_group <= '0;
    end else begin
      if (gram_copy) begin
        gram_run <= 1'b1;
        gram_round <= '0;
        gram_step <= '0;
        gram_group <= staging_group;
      end else if (gram_issue) begin
        gram_step <= gram_step + 2'd1;
        if (gram_step == 2'd3) begin
          gram_round <= gram_round + 4'd1;
        end
        if (gram_last_step) begin
          gram_run <= 1'b0;
        end
      end

      if (estimate_take && in_layer == 3'd7) begin
        staging_full <= 1'b1;
        staging_group <= in_group;
      end else if (gram_copy) begin
        staging_full <= 1'b0;
      end
    end
  end

  // FILTER: LOADS AND ISSUE
  logic [5:0]                 filter_group;
  logic [3:0]                 filter_round;
  logic [2:0]                 filter_step;
  logic                       filter_last_step;
  logic                       filter_issue;
  logic [GRAM_BANKS-1:0][2:0] read_count;
  logic [GRAM_BANKS-1:0][2:0] return_count;
  logic [GRAM_BANKS-1:0]      read_req;
  logic [2:0]                 estimate_read_count;
  logic [2:0]                 estimate_return_count;
  logic                       load_complete;
  logic [5:0]                 write_group;
  logic [7:0]                 write_exponent;
  logic [6:0]                 weight_groups_written;

  assign filter_issue = state == FILTER_RUN;
  assign filter_last_step = filter_round == 4'(FILTER_ROUNDS - 1) && filter_step == 3'd7;

  always_comb begin
    load_complete = estimate_return_count == 3'd4;
    for (int b = 0; b < GRAM_BANKS; b++) begin
      read_req[b] = state == FILTER_LOAD && !read_count[b][2];
      if (return_count[b] != 3'd4) begin
        load_complete = 1'b0;
      end
    end
  end

  // DATA: PREFETCH AND ISSUE
  logic       prefetch_active;
  logic [2:0] prefetch_count;
  logic [2:0] prefetch_return_count;
  logic [5:0] prefetch_group;
  logic       staging_ready;
  logic       prefetch_start;
  logic [5:0] prefetch_start_group;
  logic       data_copy;
  logic       data_active;
  logic [3:0] data_round;
  logic [1:0] data_step;
  logic       data_last_step;
  logic       data_boundary;
  logic       data_issue;
  logic       data_start;
  logic       data_continue;
  logic [1:0] credit;
  logic       partial_take;
  logic       credit_ok;

  assign data_last_step = data_round == 4'(DATA_ROUNDS - 1) && data_step == 2'd3;
  assign data_boundary = data_last_step && in_group_last && !in_slot_last;
  assign partial_take = partial_valid && partial_ready;
  assign credit_ok = credit != 2'd2 || partial_take;

  // A tone starts on a data beat and a free partial slot; later steps wait
  // only at a group boundary for the next group's weights.
  assign data_start = state == DATA_RUN && !data_active && in_valid && !in_estimate && credit_ok;
  assign data_continue = state == DATA_RUN && data_active && !(data_boundary && !staging_ready);
  assign data_issue = data_start || data_continue;

  always_comb begin
    data_copy = 1'b0;
    prefetch_start = 1'b0;
    prefetch_start_group = prefetch_group == last_group ? 6'd0 : prefetch_group + 6'd1;
    if (state == ARRAY_IDLE && phase == PHASE_DATA) begin
      prefetch_start = 1'b1;
      prefetch_start_group = 6'd0;
    end
    if (state == DATA_LOAD && staging_ready) begin
      data_copy = 1'b1;
      prefetch_start = 1'b1;
    end
    if (data_continue && data_boundary) begin
      data_copy = 1'b1;
      prefetch_start = 1'b1;
    end
  end

  assign in_ready = estimate_take || (data_continue && data_last_step);

  // ARRAY STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARRAY_IDLE;
      filter_group <= '0;
      filter_round <= '0;
      filter_step <= '0;
      write_group <= '0;
      write_exponent <= '0;
      data_active <= 1'b0;
      data_round <= '0;
      data_step <= '0;
      credit <= '0;
    end else begin
      case (state)
        ARRAY_IDLE: begin
          filter_group <= '0;
          if (phase == PHASE_FILTER) begin
            state <= FILTER_LOAD;
          end else if (phase == PHASE_DATA) begin
            state <= DATA_LOAD;
          end
        end
        FILTER_LOAD: begin
          filter_round <= '0;
          filter_step <= '0;
          if (load_complete) begin
            state <= FILTER_RUN;
          end
        end
        FILTER_RUN: begin
          filter_step <= filter_step + 3'd1;
          if (filter_step == 3'd7) begin
            filter_round <= filter_round + 4'd1;
          end
          if (filter_last_step) begin
            write_group <= filter_group;
            write_exponent <= inverse_exponent;
            if (filter_group == last_group) begin
              state <= FILTER_WAIT;
            end else begin
              filter_group <= filter_group + 6'd1;
              state <= FILTER_LOAD;
            end
          end
        end
        FILTER_WAIT: begin
          if (filter_done) begin
            state <= ARRAY_IDLE;
          end
        end
        DATA_LOAD: begin
          if (staging_ready) begin
            state <= DATA_RUN;
          end
        end
        DATA_RUN: begin
          if (data_issue) begin
            if (data_continue && data_last_step) begin
              data_active <= 1'b0;
              data_round <= '0;
              data_step <= '0;
              if (in_slot_last) begin
                state <= DATA_DRAIN;
              end
            end else begin
              data_active <= 1'b1;
              data_step <= data_step + 2'd1;
              if (data_step == 2'd3) begin
                data_round <= data_round + 4'd1;
              end
            end
          end
        end
        default: begin
          if (data_done) begin
            state <= ARRAY_IDLE;
          end
        end
      endcase

      case ({data_start, partial_take})
        2'b10:   credit <= credit + 2'd1;
        2'b01:   credit <= credit - 2'd1;
        default: credit <= credit;
      endcase
    end
  end

  assign filter_done = state == FILTER_WAIT && weight_groups_written == cfg.groups;
  assign data_done = state == DATA_DRAIN && credit == 2'd0 && !prefetch_active;

  // ISSUE CONTROL WORD
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] mode;
    logic [3:0] round;
    logic [5:0] group;
    logic [2:0] step;
  } control_t;

  control_t issue;

  // Only the valid bit depends on the issue conditions; the rest comes from
  // registers, so the row selection does not wait for them.
  always_comb begin
    issue = '0;
    issue.valid = gram_issue || filter_issue || data_issue;
    if (state == FILTER_RUN) begin
      issue.first = filter_step == 3'd0;
      issue.last = filter_step == 3'd7;
      issue.mode = MODE_FILTER;
      issue.round = filter_round;
      issue.group = filter_group;
      issue.step = filter_step;
    end else if (state == DATA_RUN) begin
      issue.first = data_step == 2'd0;
      issue.last = data_step == 2'd3;
      issue.mode = MODE_DATA;
      issue.round = data_round;
      issue.step = {1'b0, data_step};
    end else begin
      issue.first = gram_step == 2'd0;
      issue.last = gram_step == 2'd3;
      issue.mode = MODE_GRAM;
      issue.round = gram_round;
      issue.group = gram_group;
      issue.step = {1'b0, gram_step};
    end
  end

  // ROW SELECT
  // All columns share the antenna (Gram, data) or the inner index k (filter)
  // of a cycle, so the rows are selected once and registered.
  control_t                         row_control;
  logic [LAYERS-1:0][23:0]          row_a;
  logic [LAYERS-1:0]                row_a_conj;
  logic [LAYERS-1:0][23:0]          row_b;
  logic [COLUMNS-1:0][2:0]          select_a;
  logic [COLUMNS-1:0][2:0]          select_b;
  logic [COLUMNS-1:0]               column_valid;

  logic [1:0] issue_antenna;

  assign issue_antenna = issue.step[1:0];

  for (genvar l = 0; l < LAYERS; l++) begin : g_row
    localparam logic [LAYERS-1:0] LOWER = LAYERS'((1 << l) - 1);  // k < l

    logic [LAYERS-1:0][23:0] inverse_column;

    for (genvar k = 0; k < LAYERS; k++) begin : g_inner
      if (l <= k) begin : g_upper
        assign inverse_column[k] = inverse[entry_index(l, k)];
      end else begin : g_lower
        assign inverse_column[k] = inverse[entry_index(k, l)];
      end
    end

    always_ff @(posedge clk) begin
      case (issue.mode)
        MODE_FILTER: begin
          row_a[l] <= inverse_column[issue.step];
          row_a_conj[l] <= LOWER[issue.step];
          if (l < ANTENNAS) begin
            row_b[l] <= matrix[l % ANTENNAS][issue.step];
          end else begin
            row_b[l] <= '0;
          end
        end
        MODE_DATA: begin
          row_a[l] <= matrix[issue_antenna][l];
          row_a_conj[l] <= 1'b0;
          row_b[l] <= in_data[24 * issue_antenna +: 24];
        end
        default: begin
          row_a[l] <= matrix[issue_antenna][l];
          row_a_conj[l] <= 1'b0;
          row_b[l] <= matrix[issue_antenna][l];
        end
      endcase
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_select
    logic [6:0] product;
    logic [5:0] pair;

    assign product = 7'(issue.round) * 7'(COLUMNS) + 7'(c);
    assign pair = entry_pair(product);

    always_ff @(posedge clk) begin
      case (issue.mode)
        MODE_FILTER: begin
          select_a[c] <= product[4:2];
          select_b[c] <= {1'b0, product[1:0]};
          column_valid[c] <= product < 7'(WEIGHTS);
        end
        MODE_DATA: begin
          select_a[c] <= product[2:0];
          select_b[c] <= 3'd0;
          column_valid[c] <= product < 7'(LAYERS);
        end
        default: begin
          select_a[c] <= pair[5:3];
          select_b[c] <= pair[2:0];
          column_valid[c] <= product < 7'(GRAM_ENTRIES);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_control <= '0;
    end else begin
      row_control <= issue;
    end
  end

  // RESULT CONTROL DELAY
  // Stages 2 to 6 follow the columns: 4 is the accumulate input, 5 holds
  // the finished dot product, 6 the shifted result.
  typedef struct packed {
    logic       done;
    logic [1:0] mode;
    logic [3:0] round;
    logic [5:0] group;
  } result_control_t;

  result_control_t [6:2] result_control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_control <= '0;
    end else begin
      result_control[2] <= '{done:  row_control.valid && row_control.last,
                             mode:  row_control.mode,
                             round: row_control.round,
                             group: row_control.group};
      for (int s = 3; s <= 6; s++) begin
        result_control[s] <= result_control[s - 1];
      end
    end
  end

  // COLUMNS
  logic [3:0]  accumulate_shift;
  logic [31:0] bias;
  logic [3:0]  result_shift;

  assign accumulate_shift = mode_shift(result_control[4].mode, cfg);
  assign bias = (32'd1 << accumulate_shift) >> 1;
  assign result_shift = mode_shift(result_control[5].mode, cfg);

  logic [COLUMNS-1:0]        column_done;
  logic [COLUMNS-1:0][31:0]  column_re;
  logic [COLUMNS-1:0][31:0]  column_im;
  logic [COLUMNS-1:0][31:0]  result_re;
  logic [COLUMNS-1:0][31:0]  result_im;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic conj_a;

    assign conj_a = row_control.mode == MODE_GRAM
                    || (row_control.mode == MODE_FILTER && row_a_conj[select_a[c]]);

    deq_cmac u_cmac (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (row_control.valid && column_valid[c]),
      .in_first  (row_control.first),
      .in_last   (row_control.last),
      .in_a      (row_a[select_a[c]]),
      .in_b      (row_b[select_b[c]]),
      .in_conj_a (conj_a),
      .in_conj_b (row_control.mode == MODE_FILTER),
      .bias      (bias),
      .out_valid (column_done[c]),
      .out_re    (column_re[c]),
      .out_im    (column_im[c])
    );

    always_ff @(posedge clk) begin
      if (column_done[c]) begin
        result_re[c] <= $signed(column_re[c]) >>> result_shift;
        result_im[c] <= $signed(column_im[c]) >>> result_shift;
      end
    end
  end

  // GRAM WRITES
  logic                       gram_result;
  logic [GRAM_BANKS-1:0]      write_hit;
  logic [GRAM_BANKS-1:0][2:0] write_column_next;
  logic [GRAM_BANKS-1:0][1:0] write_word_next;
  logic [GRAM_BANKS-1:0][2:0] write_column;
  logic [GRAM_BANKS-1:0][7:0] write_addr;
  logic                       write_last_round;

  assign gram_result = result_control[5].done && result_control[5].mode == MODE_GRAM;

  always_comb begin
    write_hit = '0;
    write_column_next = '0;
    write_word_next = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int b = 0; b < GRAM_BANKS; b++) begin
        for (int w = 0; w < 4; w++) begin
          if (int'(result_control[5].round) * COLUMNS + c == w * GRAM_BANKS + b) begin
            write_hit[b] = 1'b1;
            write_column_next[b] = 3'(c);
            write_word_next[b] = 2'(w);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_req <= '0;
      write_last_round <= 1'b0;
    end else begin
      if (gram_result) begin
        write_req <= write_hit;
        write_last_round <= result_control[5].round == 4'(GRAM_ROUNDS - 1);
      end else begin
        write_req <= write_req & ~gram_gnt;
        if (gram_group_written) begin
          write_last_round <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gram_result) begin
      write_column <= write_column_next;
      for (int b = 0; b < GRAM_BANKS; b++) begin
        write_addr[b] <= {result_control[5].group, write_word_next[b]};
      end
    end
  end

  assign gram_group_written = write_last_round && (write_req & ~gram_gnt) == '0;

  // The bank grants this client first, so a write is never held; a result
  // arriving while one is held would be lost.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(gram_result && gram_stall))
        else $error("Gram write still held when the next results arrived");
    end
  end

  always_comb begin
    for (int b = 0; b < GRAM_BANKS; b++) begin
      gram_req[b] = read_req[b] || write_req[b];
      gram_we[b] = !read_req[b];
      gram_addr[b] = read_req[b] ? {filter_group, read_count[b][1:0]} : write_addr[b];
      gram_wdata[b] = {result_im[write_column[b]], result_re[write_column[b]]};
    end
  end

  // INVERSE LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      return_count <= '0;
    end else if (state != FILTER_LOAD) begin
      read_count <= '0;
      return_count <= '0;
    end else begin
      for (int b = 0; b < GRAM_BANKS; b++) begin
        if (read_req[b] && gram_gnt[b]) begin
          read_count[b] <= read_count[b] + 3'd1;
        end
        if (gram_rvalid[b]) begin
          return_count[b] <= return_count[b] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < GRAM_BANKS; b++) begin
      for (int w = 0; w < 4; w++) begin
        if (gram_rvalid[b] && return_count[b] == 3'(w)) begin
          inverse[w * GRAM_BANKS + b] <= gram_rdata[b][23:0];
        end
      end
    end
    if (gram_rvalid[0] && return_count[0] == 3'd0) begin
      inverse_exponent <= gram_rdata[0][31:24];
    end
  end

  // ESTIMATE STORE ACCESS
  // Pilot: an odd layer's beat is written with the even layer's beat held
  // before it. Filter: four words a group into the matrix register.
  logic [ANTENNAS-1:0][23:0] estimate_hold;
  logic                      estimate_read_1;
  logic                      estimate_read_2;
  logic [1:0]                estimate_word_1;
  logic [1:0]                estimate_word_2;

  always_ff @(posedge clk) begin
    if (estimate_take && !in_layer[0]) begin
      estimate_hold <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_ce <= 1'b0;
      estimate_we <= 1'b0;
      estimate_read_count <= '0;
      estimate_return_count <= '0;
      estimate_read_1 <= 1'b0;
      estimate_read_2 <= 1'b0;
    end else begin
      estimate_ce <= 1'b0;
      estimate_we <= 1'b0;
      if (estimate_take && in_layer[0]) begin
        estimate_ce <= 1'b1;
        estimate_we <= 1'b1;
      end else if (state == FILTER_LOAD && !estimate_read_count[2]) begin
        estimate_ce <= 1'b1;
        estimate_read_count <= estimate_read_count + 3'd1;
      end
      estimate_read_1 <= estimate_ce && !estimate_we;
      estimate_read_2 <= estimate_read_1;
      if (state != FILTER_LOAD) begin
        estimate_read_count <= '0;
        estimate_return_count <= '0;
      end else if (estimate_read_2) begin
        estimate_return_count <= estimate_return_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_take && in_layer[0]) begin
      estimate_addr <= {in_group, in_layer[2:1]};
      for (int a = 0; a < ANTENNAS; a++) begin
        estimate_wdata[a] <= {16'd0, in_data[24 * a +: 24], estimate_hold[a]};
      end
    end else begin
      estimate_addr <= {filter_group, estimate_read_count[1:0]};
    end
    estimate_word_1 <= estimate_addr[1:0];
    estimate_word_2 <= estimate_word_1;
  end

  // WEIGHT STORE ACCESS
  logic       weight_write_start;
  logic       weight_write_active;
  logic [1:0] weight_write_word;
  logic       weight_read_1;
  logic       weight_read_2;
  logic [1:0] weight_word_1;
  logic [1:0] weight_word_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write_start <= 1'b0;
      weight_write_active <= 1'b0;
      weight_write_word <= '0;
      weight_groups_written <= '0;
      weight_ce <= 1'b0;
      weight_we <= 1'b0;
      prefetch_active <= 1'b0;
      prefetch_count <= '0;
      prefetch_return_count <= '0;
      prefetch_group <= '0;
      staging_ready <= 1'b0;
      weight_read_1 <= 1'b0;
      weight_read_2 <= 1'b0;
    end else begin
      weight_write_start <= result_control[6].done && result_control[6].mode == MODE_FILTER
                            && result_control[6].round == 4'(FILTER_ROUNDS - 1);
      if (weight_write_start) begin
        weight_write_active <= 1'b1;
      end else if (weight_write_active && weight_write_word == 2'd3) begin
        weight_write_active <= 1'b0;
      end
      if (weight_write_active) begin
        weight_write_word <= weight_write_word + 2'd1;
        if (weight_write_word == 2'd3) begin
          weight_groups_written <= weight_groups_written + 7'd1;
        end
      end
      if (state == ARRAY_IDLE) begin
        weight_groups_written <= '0;
      end

      weight_ce <= 1'b0;
      weight_we <= 1'b0;
      if (weight_write_active) begin
        weight_ce <= 1'b1;
        weight_we <= 1'b1;
      end else if (prefetch_active && !prefetch_count[2]) begin
        weight_ce <= 1'b1;
        prefetch_count <= prefetch_count + 3'd1;
      end

      weight_read_1 <= weight_ce && !weight_we;
      weight_read_2 <= weight_read_1;

      if (prefetch_start) begin
        prefetch_active <= 1'b1;
        prefetch_count <= '0;
        prefetch_return_count <= '0;
        prefetch_group <= prefetch_start_group;
        staging_ready <= 1'b0;
      end else if (weight_read_2) begin
        prefetch_return_count <= prefetch_return_count + 3'd1;
        if (prefetch_return_count == 3'd3) begin
          prefetch_active <= 1'b0;
          staging_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_write_active) begin
      weight_addr <= {write_group, weight_write_word};
      for (int a = 0; a < ANTENNAS; a++) begin
        weight_wdata[a] <= {8'd0, write_exponent, staging[a][weight_write_word + 3'd4],
                            staging[a][weight_write_word]};
      end
    end else begin
      weight_addr <= {prefetch_group, prefetch_count[1:0]};
    end
    weight_word_1 <= weight_addr[1:0];
    weight_word_2 <= weight_word_1;
  end

  // STAGING REGISTER
  logic filter_result;
  logic data_result;

  assign filter_result = result_control[6].done && result_control[6].mode == MODE_FILTER;
  assign data_result = result_control[6].done && result_control[6].mode == MODE_DATA;

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (estimate_take && in_layer == 3'(l)) begin
          staging[a][l] <= in_data[24 * a +: 24];
        end
        if (filter_result && int'(result_control[6].round) == (l * ANTENNAS + a) / COLUMNS) begin
          staging[a][l] <= {saturate12(result_im[(l * ANTENNAS + a) % COLUMNS]),
                            saturate12(result_re[(l * ANTENNAS + a) % COLUMNS])};
        end
        if (weight_read_2 && l % 4 == int'(weight_word_2)) begin
          staging[a][l] <= l < 4 ? weight_rdata[a][23:0] : weight_rdata[a][47:24];
        end
      end
    end
  end

  // MATRIX REGISTER
  always_ff @(posedge clk) begin
    if (gram_copy || data_copy) begin
      matrix <= staging;
    end else if (estimate_read_2) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int l = 0; l < LAYERS; l++) begin
          if (l / 2 == int'(estimate_word_2)) begin
            matrix[a][l] <= l % 2 == 0 ? estimate_rdata[a][23:0] : estimate_rdata[a][47:24];
          end
        end
      end
    end
  end

  // PARTIAL COLLECTION AND OUTPUT
  logic [LAYERS-1:0][31:0] collect;
  logic                    collect_full;
  logic                    collect_move;

  assign collect_move = collect_full && (!partial_valid || partial_ready);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (data_result && int'(result_control[6].round) == l / COLUMNS) begin
        collect[l] <= {saturate16(result_im[l % COLUMNS]), saturate16(result_re[l % COLUMNS])};
      end
    end
    if (collect_move) begin
      partial_data <= collect;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_full <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      if (data_result && result_control[6].round == 4'(DATA_ROUNDS - 1)) begin
        collect_full <= 1'b1;
      end else if (collect_move) begin
        collect_full <= 1'b0;
      end
      if (collect_move) begin
        partial_valid <= 1'b1;
      end else if (partial_take) begin
        partial_valid <= 1'b0;
      end
    end
  end

endmodule
