// Chain adder: Gram sums, inverse return and data partial sums of one node.
module deq_chain_adder
  import deq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  cfg_t                         cfg,

  input  logic                         up_rx_valid,
  output logic                         up_rx_ready,
  input  logic [127:0]                 up_rx_data,
  input  logic [7:0]                   up_rx_user,
  input  logic                         up_rx_last,

  input  logic                         dn_rx_valid,
  output logic                         dn_rx_ready,
  input  logic [127:0]                 dn_rx_data,
  input  logic [7:0]                   dn_rx_user,
  input  logic                         dn_rx_last,

  output logic                         dn_tx_valid,
  input  logic                         dn_tx_ready,
  output logic [127:0]                 dn_tx_data,
  output logic [7:0]                   dn_tx_user,
  output logic                         dn_tx_last,

  output logic                         up_tx_valid,
  input  logic                         up_tx_ready,
  output logic [127:0]                 up_tx_data,
  output logic [7:0]                   up_tx_user,
  output logic                         up_tx_last,

  input  logic                         local_valid,
  output logic                         local_ready,
  input  logic [255:0]                 local_data,

  output logic [GRAM_BANKS-1:0]        gram_req,
  output logic [GRAM_BANKS-1:0]        gram_we,
  output logic [GRAM_BANKS-1:0][7:0]   gram_addr,
  output logic [GRAM_BANKS-1:0][63:0]  gram_wdata,
  input  logic [GRAM_BANKS-1:0]        gram_gnt,
  input  logic [GRAM_BANKS-1:0]        gram_rvalid,
  input  logic [GRAM_BANKS-1:0][63:0]  gram_rdata,

  input  logic [6:0]                   gram_groups_done,
  output logic [6:0]                   inverse_groups_done,
  output logic                         slot_done,
  output logic                         idle,

  output logic                         solver_slot_start,
  output logic [6:0]                   sum_groups_done,
  input  logic [6:0]                   solve_groups_done,
  input  logic                         inverse_valid,
  output logic                         inverse_ready,
  input  logic [127:0]                 inverse_data,
  input  logic [7:0]                   inverse_user,
  input  logic                         inverse_last,
  input  logic                         exponent_we,
  input  logic [5:0]                   exponent_group,
  input  logic [7:0]                   exponent_value,

  output logic                         eq_valid,
  input  logic                         eq_ready,
  output logic [255:0]                 eq_data,
  output logic [7:0]                   eq_user,

  output logic                         tone_missing_event,
  output logic                         framing_event
);

  // ENTRY PLACEMENT
  function automatic logic [GRAM_BANKS-1:0] entry_bank(input logic [5:0] entry);
    logic [GRAM_BANKS-1:0] bank;
    bank = '0;
    for (int e = 0; e < GRAM_ENTRIES; e++) begin
      if (entry == 6'(e)) begin
        bank = GRAM_BANKS'(1) << (e % GRAM_BANKS);
      end
    end
    return bank;
  endfunction

  function automatic logic [1:0] entry_row(input logic [5:0] entry);
    logic [1:0] row;
    row = '0;
    for (int e = 0; e < GRAM_ENTRIES; e++) begin
      if (entry == 6'(e)) begin
        row = 2'(e / GRAM_BANKS);
      end
    end
    return row;
  endfunction

  function automatic logic [127:0] add_sat32(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] sum;
    logic [32:0]  wide;
    for (int i = 0; i < 4; i++) begin
      wide = {a[32*i+31], a[32*i +: 32]} + {b[32*i+31], b[32*i +: 32]};
      if (wide[32] != wide[31]) begin
        sum[32*i +: 32] = wide[32] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        sum[32*i +: 32] = wide[31:0];
      end
    end
    return sum;
  endfunction

  function automatic logic [127:0] add_sat16(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] sum;
    logic [16:0]  wide;
    for (int i = 0; i < 8; i++) begin
      wide = {a[16*i+15], a[16*i +: 16]} + {b[16*i+15], b[16*i +: 16]};
      if (wide[16] != wide[15]) begin
        sum[16*i +: 16] = wide[16] ? 16'h8000 : 16'h7fff;
      end else begin
        sum[16*i +: 16] = wide[15:0];
      end
    end
    return sum;
  endfunction

  // ROLE
  logic has_upstream;
  logic has_downstream;
  logic head_node;
  logic single_node;
  logic returns_inverse;

  assign has_upstream = ~cfg.role[0];
  assign has_downstream = ~cfg.role[1];
  assign head_node = (cfg.role == ROLE_HEAD);
  assign single_node = (cfg.role == ROLE_SINGLE);
  assign returns_inverse = ~cfg.role[1];

  logic [5:0] last_group;
  assign last_group = 6'(cfg.groups - 7'd1);

  // RECEIVED FRAMING
  logic       up_take;
  logic       up_drop;
  logic       up_error;
  logic [4:0] up_number;
  logic [1:0] up_kind;
  logic       up_mark;
  logic [3:0] up_tone;

  assign up_kind = up_rx_user[1:0];
  assign up_mark = up_rx_user[2];
  assign up_tone = up_rx_user[7:4];

  deq_chain_frame u_up_frame (
    .clk    (clk),
    .rst_n  (rst_n),
    .valid  (up_rx_valid),
    .ready  (up_rx_ready),
    .data   (up_rx_data),
    .user   (up_rx_user),
    .last   (up_rx_last),
    .take   (up_take),
    .drop   (up_drop),
    .error  (up_error),
    .number (up_number)
  );

  logic       dn_take;
  logic       dn_drop;
  logic       dn_error;
  logic [4:0] dn_number;
  logic [1:0] dn_kind;

  assign dn_kind = dn_rx_user[1:0];

  deq_chain_frame u_dn_frame (
    .clk    (clk),
    .rst_n  (rst_n),
    .valid  (dn_rx_valid),
    .ready  (dn_rx_ready),
    .data   (dn_rx_data),
    .user   (dn_rx_user),
    .last   (dn_rx_last),
    .take   (dn_take),
    .drop   (dn_drop),
    .error  (dn_error),
    .number (dn_number)
  );

  // STEP CONTROL
  typedef enum logic [1:0] {
    STEP_IDLE = 2'd0,
    STEP_GRAM = 2'd1,
    STEP_DATA = 2'd2
  } step_t;

  step_t step;
  logic  gram_stale;
  logic  local_start;
  logic  upstream_start;
  logic  slot_start;
  logic  gram_end;
  logic  data_end;

  // The Gram count of the finished slot stays up until the core clears it for the next slot.
  assign local_start = ~gram_stale & (gram_groups_done != 7'd0);
  assign upstream_start = has_upstream & up_take & (up_kind == KIND_GRAM);
  assign slot_start = (step == STEP_IDLE) & (local_start | upstream_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      gram_stale <= 1'b0;
      solver_slot_start <= 1'b0;
    end else begin
      solver_slot_start <= slot_start;
      if (slot_start) begin
        step <= STEP_GRAM;
      end else if (gram_end) begin
        step <= STEP_DATA;
      end else if (data_end) begin
        step <= STEP_IDLE;
      end
      if (gram_end) begin
        gram_stale <= 1'b1;
      end else if (gram_groups_done == 7'd0) begin
        gram_stale <= 1'b0;
      end
    end
  end

  assign idle = (step == STEP_IDLE);

  // OUTPUT REGISTERS
  logic dn_free;
  logic up_free;
  logic eq_free;

  assign dn_free = ~dn_tx_valid | dn_tx_ready;
  assign up_free = ~up_tx_valid | up_tx_ready;
  assign eq_free = ~eq_valid | eq_ready;

  // LOCAL GRAM READER
  logic [6:0]            read_group;
  logic [4:0]            read_beat;
  logic [1:0]            read_pending;
  logic [GRAM_BANKS-1:0] read_bank [2];
  logic [7:0]            read_word [2];
  logic [1:0]            read_slot;
  logic [1:0]            issue_pointer;
  logic [1:0]            pop_pointer;
  logic [2:0]            slots_used;
  logic                  reader_flush;
  logic [1:0]            read_granted;
  logic                  read_free;
  logic                  read_group_ready;
  logic                  read_issue;
  logic                  fifo_pop;
  logic                  returns_idle;

  logic [GRAM_BANKS-1:0] write_request;
  logic [GRAM_BANKS-1:0] read_request;
  logic [GRAM_BANKS-1:0] write_granted;
  logic [GRAM_BANKS-1:0] read_bank_granted;

  // Gram bank write engine, declared here because both steps use it
  logic                       write_load;
  logic                       write_free;
  logic [5:0]                 map_first;
  logic [GRAM_BANKS-1:0]      map_valid;
  logic [GRAM_BANKS-1:0][1:0] map_source;
  logic [GRAM_BANKS-1:0][1:0] map_row;
  logic [GRAM_BANKS-1:0]      write_pending;
  logic [GRAM_BANKS-1:0][1:0] write_source;
  logic [GRAM_BANKS-1:0][1:0] write_row;
  logic [5:0]                 write_group;
  logic                       write_inverse;
  logic [127:0]               write_data;
  logic                       write_group_end;
  logic                       write_done;

  assign read_free = ((read_pending & ~read_granted) == 2'b00);
  assign read_group_ready = ~gram_stale & (gram_groups_done > read_group);
  assign read_issue = (step == STEP_GRAM) & ~single_node & ~reader_flush & read_free
                    & (read_group < cfg.groups) & read_group_ready
                    & ((slots_used - {2'b00, fifo_pop}) != 3'd4);

  logic [5:0] read_entry [2];
  assign read_entry[0] = {read_beat, 1'b0};
  assign read_entry[1] = {read_beat, 1'b1};

  // Read returns, lined up with the bank's fixed read latency
  logic [2:0]            return_valid [2];
  logic [GRAM_BANKS-1:0] return_bank [2][3];
  logic [1:0]            return_slot [2][3];
  logic [127:0]          fifo_data [4];
  logic [1:0]            fifo_half [4];

  assign returns_idle = ~(|return_valid[0]) & ~(|return_valid[1]);

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign read_granted[h] = read_pending[h] & |(read_bank_granted & read_bank[h]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      return_valid[0] <= '0;
      return_valid[1] <= '0;
    end else begin
      if (read_issue) begin
        read_pending <= 2'b11;
      end else begin
        read_pending <= read_pending & ~read_granted;
      end
      for (int h = 0; h < 2; h++) begin
        return_valid[h] <= {return_valid[h][1:0], read_granted[h]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      for (int h = 0; h < 2; h++) begin
        read_bank[h] <= entry_bank(read_entry[h]);
        read_word[h] <= {read_group[5:0], entry_row(read_entry[h])};
      end
      read_slot <= issue_pointer;
    end
    for (int h = 0; h < 2; h++) begin
      return_bank[h][0] <= read_bank[h];
      return_slot[h][0] <= read_slot;
      return_bank[h][1] <= return_bank[h][0];
      return_slot[h][1] <= return_slot[h][0];
      return_bank[h][2] <= return_bank[h][1];
      return_slot[h][2] <= return_slot[h][1];
    end
  end

  // Prefetch queue of local Gram beats
  logic         fifo_head_full;
  logic [127:0] fifo_head;
  logic [63:0]  return_data [2];

  assign fifo_head_full = (fifo_half[pop_pointer] == 2'b11);
  assign fifo_head = fifo_data[pop_pointer];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      return_data[h] = '0;
      for (int b = 0; b < GRAM_BANKS; b++) begin
        if (return_bank[h][2][b]) begin
          return_data[h] = return_data[h] | gram_rdata[b];
        end
      end
    end
  end

  logic reader_reset;
  assign reader_reset = slot_start | (reader_flush & (read_pending == 2'b00) & returns_idle);

  logic [6:0] sum_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group <= '0;
      read_beat <= '0;
      issue_pointer <= '0;
      pop_pointer <= '0;
      slots_used <= '0;
      for (int s = 0; s < 4; s++) begin
        fifo_half[s] <= '0;
      end
    end else if (reader_reset) begin
      read_group <= slot_start ? 7'd0 : sum_group;
      read_beat <= '0;
      issue_pointer <= '0;
      pop_pointer <= '0;
      slots_used <= '0;
      for (int s = 0; s < 4; s++) begin
        fifo_half[s] <= '0;
      end
    end else begin
      if (read_issue) begin
        issue_pointer <= issue_pointer + 2'd1;
        if (read_beat == 5'd17) begin
          read_beat <= '0;
          read_group <= read_group + 7'd1;
        end else begin
          read_beat <= read_beat + 5'd1;
        end
      end
      if (fifo_pop) begin
        pop_pointer <= pop_pointer + 2'd1;
      end
      slots_used <= slots_used + {2'b00, read_issue} - {2'b00, fifo_pop};
      for (int s = 0; s < 4; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (return_valid[h][2] & |(gram_rvalid & return_bank[h][2]) & (return_slot[h][2] == 2'(s))) begin
            fifo_half[s][h] <= 1'b1;
          end
        end
        if (fifo_pop & (pop_pointer == 2'(s))) begin
          fifo_half[s] <= 2'b00;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (return_valid[h][2] & (return_slot[h][2] == 2'(s))) begin
          fifo_data[s][64*h +: 64] <= return_data[h];
        end
      end
    end
  end

  // GRAM STEP
  logic [4:0] sum_beat;
  logic       upstream_open;   // an upstream packet has started and not ended
  logic       gram_abort_fill;
  logic [4:0] fill_beat;
  logic       gram_dest_free;
  logic       gram_send;
  logic       gram_cut;
  logic       gram_fill;
  logic       single_count;

  assign gram_dest_free = has_downstream ? dn_free : write_free;
  assign gram_send = (step == STEP_GRAM) & ~single_node & ~gram_abort_fill & ~reader_flush
                   & fifo_head_full & gram_dest_free
                   & (~has_upstream | (up_take & (up_kind == KIND_GRAM)));
  assign gram_cut = (step == STEP_GRAM) & has_upstream & up_drop & upstream_open;
  assign gram_fill = gram_abort_fill & dn_free;
  assign single_count = (step == STEP_GRAM) & single_node & ~gram_stale
                      & (gram_groups_done > sum_group);
  assign fifo_pop = gram_send;
  assign gram_end = (gram_send & (sum_beat == 5'd17) & (sum_group[5:0] == last_group))
                  | (single_count & (sum_group[5:0] == last_group));

  logic [127:0] gram_sum;
  assign gram_sum = add_sat32(fifo_head, has_upstream ? up_rx_data : 128'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_group <= '0;
      sum_beat <= '0;
      gram_abort_fill <= 1'b0;
      fill_beat <= '0;
      reader_flush <= 1'b0;
    end else begin
      if (slot_start) begin
        sum_group <= '0;
        sum_beat <= '0;
      end else if (gram_send) begin
        if (sum_beat == 5'd17) begin
          sum_beat <= '0;
          sum_group <= sum_group + 7'd1;
        end else begin
          sum_beat <= sum_beat + 5'd1;
        end
      end else if (single_count) begin
        sum_group <= sum_group + 7'd1;
      end else if (gram_cut) begin
        sum_beat <= '0;
      end

      // A cut packet is closed downstream with abort beats, and the group is read again for the next packet.
      if (gram_cut) begin
        gram_abort_fill <= has_downstream;
        fill_beat <= sum_beat;
        reader_flush <= 1'b1;
      end else begin
        if (gram_fill) begin
          fill_beat <= fill_beat + 5'd1;
          if (fill_beat == 5'd17) begin
            gram_abort_fill <= 1'b0;
          end
        end
        if (reader_reset) begin
          reader_flush <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_groups_done <= '0;
    end else if (slot_start) begin
      sum_groups_done <= '0;
    end else if (single_count | (write_done & write_group_end & ~write_inverse)) begin
      sum_groups_done <= sum_groups_done + 7'd1;
    end
  end

  // DATA STEP
  logic [5:0] tone_in_group;
  logic [5:0] tone_group;
  logic [3:0] tone_symbol;
  logic       last_tone;
  logic       data_beat;
  logic [3:0] skip_count;
  logic       flush_slot;
  logic       data_cut;
  logic       tone_mark;
  logic       alone_mode;
  logic       data_dest_free;
  logic       up_data_beat;
  logic       up_match;
  logic       alone_send;
  logic       sum_send;
  logic       single_send;
  logic       data_send;
  logic       data_mark;
  logic [3:0] tone_gap;
  logic       skip_start;
  logic       flush_start;
  logic       tone_advance;

  assign last_tone = (tone_in_group == 6'd47) & (tone_group == last_group)
                   & (tone_symbol == cfg.symbols - 4'd1);
  assign alone_mode = (skip_count != 4'd0) | flush_slot | data_cut;
  assign data_dest_free = cfg.role[1] ? (data_beat | eq_free) : dn_free;
  assign up_data_beat = up_take & (up_kind == KIND_DATA);
  assign tone_gap = up_tone - tone_in_group[3:0];
  assign up_match = up_data_beat & (data_beat | (tone_gap == 4'd0));

  assign alone_send = (step == STEP_DATA) & ~single_node & (head_node | alone_mode)
                    & local_valid & data_dest_free;
  assign sum_send = (step == STEP_DATA) & has_upstream & ~alone_mode
                  & up_match & local_valid & data_dest_free;
  assign single_send = (step == STEP_DATA) & single_node & local_valid & eq_free;
  assign skip_start = (step == STEP_DATA) & has_upstream & ~alone_mode
                    & up_data_beat & ~data_beat & (tone_gap != 4'd0);
  assign flush_start = (step == STEP_DATA) & has_upstream & up_take & (up_kind == KIND_GRAM);
  assign data_send = alone_send | sum_send;
  assign data_mark = head_node ? 1'b0 : (alone_mode | up_mark);

  assign tone_advance = (data_send & data_beat) | single_send;
  assign data_end = tone_advance & last_tone;
  assign local_ready = tone_advance;

  logic [127:0] local_beat;
  logic [127:0] data_sum;
  assign local_beat = data_beat ? local_data[255:128] : local_data[127:0];
  assign data_sum = add_sat16(local_beat, sum_send ? up_rx_data : 128'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_in_group <= '0;
      tone_group <= '0;
      tone_symbol <= '0;
      data_beat <= 1'b0;
      skip_count <= '0;
      flush_slot <= 1'b0;
      data_cut <= 1'b0;
      tone_mark <= 1'b0;
    end else if (slot_start) begin
      tone_in_group <= '0;
      tone_group <= '0;
      tone_symbol <= '0;
      data_beat <= 1'b0;
      skip_count <= '0;
      flush_slot <= 1'b0;
      data_cut <= 1'b0;
    end else begin
      if (data_send) begin
        data_beat <= ~data_beat;
        if (!data_beat) begin
          tone_mark <= data_mark;
        end
      end
      if (tone_advance) begin
        data_cut <= 1'b0;
        if (skip_count != 4'd0) begin
          skip_count <= skip_count - 4'd1;
        end
        if (last_tone) begin
          flush_slot <= 1'b0;
          skip_count <= '0;
        end
        if (tone_in_group == 6'd47) begin
          tone_in_group <= '0;
          if (tone_group == last_group) begin
            tone_group <= '0;
            tone_symbol <= tone_symbol + 4'd1;
          end else begin
            tone_group <= tone_group + 6'd1;
          end
        end else begin
          tone_in_group <= tone_in_group + 6'd1;
        end
      end
      if (skip_start) begin
        skip_count <= tone_gap;
      end
      if (flush_start & ~data_end) begin
        flush_slot <= 1'b1;
      end
      if ((step == STEP_DATA) & has_upstream & up_drop & upstream_open) begin
        data_cut <= 1'b1;
      end
    end
  end

  // Upstream packet state shared by the Gram and data steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upstream_open <= 1'b0;
    end else if (gram_cut | ((step == STEP_DATA) & up_drop) | slot_start) begin
      upstream_open <= 1'b0;
    end else if (gram_send & has_upstream) begin
      upstream_open <= (sum_beat != 5'd17);
    end else if (sum_send) begin
      upstream_open <= ~data_beat;
    end
  end

  // DOWNSTREAM OUTPUT
  logic dn_load;
  assign dn_load = has_downstream & (gram_send | gram_fill | data_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_tx_valid <= 1'b0;
    end else if (dn_free) begin
      dn_tx_valid <= dn_load;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_load & dn_free) begin
      if (gram_fill) begin
        dn_tx_data <= '0;
        dn_tx_user <= {fill_beat, 1'b1, KIND_GRAM};
        dn_tx_last <= (fill_beat == 5'd17);
      end else if (gram_send) begin
        dn_tx_data <= gram_sum;
        dn_tx_user <= {sum_beat, has_upstream & up_mark, KIND_GRAM};
        dn_tx_last <= (sum_beat == 5'd17);
      end else begin
        dn_tx_data <= data_sum;
        dn_tx_user <= {tone_in_group[3:0], data_beat, data_mark, KIND_DATA};
        dn_tx_last <= data_beat;
      end
    end
  end

  // EXPONENT TABLE
  logic [6:0] exponent_table [MAX_GROUPS];

  always_ff @(posedge clk) begin
    if (exponent_we) begin
      exponent_table[exponent_group] <= exponent_value[6:0];
    end
  end

  // EQUALIZED OUTPUT
  logic eq_load_low;
  logic eq_load_high;
  logic eq_tone_mark;

  assign eq_load_low = cfg.role[1] & ((data_send & ~data_beat) | single_send);
  assign eq_load_high = cfg.role[1] & ((data_send & data_beat) | single_send);
  assign eq_tone_mark = ~single_send & (tone_mark | data_mark);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else if (eq_load_high) begin
      eq_valid <= 1'b1;
    end else if (eq_ready | eq_load_low) begin
      eq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (eq_load_low) begin
      eq_data[127:0] <= single_send ? local_data[127:0] : data_sum;
    end
    if (eq_load_high) begin
      eq_data[255:128] <= single_send ? local_data[255:128] : data_sum;
      eq_user <= {eq_tone_mark, exponent_table[tone_group]};
    end
  end

  // UPSTREAM RX READY
  logic up_discard;
  logic up_wanted;

  always_comb begin
    up_discard = 1'b0;
    up_wanted = 1'b0;
    case (step)
      STEP_IDLE: up_discard = up_take & (up_kind != KIND_GRAM);
      STEP_GRAM: begin
        up_discard = up_take & (up_kind != KIND_GRAM);
        up_wanted = gram_send;
      end
      default: begin
        up_discard = up_take & (up_kind == KIND_INVERSE);
        up_wanted = sum_send;
      end
    endcase
  end

  assign up_rx_ready = has_upstream & (up_drop | up_discard | up_wanted);

  // INVERSE RETURN
  logic [6:0]            inverse_group;
  logic [3:0]            inverse_beat;
  logic                  inverse_open;
  logic                  inverse_abort_fill;
  logic [3:0]            inverse_fill_beat;
  logic                  inverse_active;
  logic                  inverse_take;
  logic                  inverse_cut;
  logic                  inverse_fill;
  logic                  dn_discard;
  logic [6:0]            returned_groups;

  assign inverse_active = (step != STEP_IDLE) & returns_inverse & (inverse_group < cfg.groups);
  assign inverse_take = inverse_active & ~inverse_abort_fill & dn_take & (dn_kind == KIND_INVERSE)
                      & write_free & (head_node | up_free);
  assign inverse_cut = inverse_active & dn_drop & inverse_open;
  assign inverse_fill = inverse_abort_fill & up_free;
  assign dn_discard = inverse_active & dn_take & (dn_kind != KIND_INVERSE);
  assign dn_rx_ready = inverse_active & (dn_drop | dn_discard | inverse_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_group <= '0;
      inverse_beat <= '0;
      inverse_open <= 1'b0;
      inverse_abort_fill <= 1'b0;
      inverse_fill_beat <= '0;
      returned_groups <= '0;
    end else begin
      if (slot_start) begin
        inverse_group <= '0;
        inverse_beat <= '0;
        inverse_open <= 1'b0;
      end else if (inverse_take) begin
        inverse_open <= (inverse_beat != 4'd8);
        if (inverse_beat == 4'd8) begin
          inverse_beat <= '0;
          inverse_group <= inverse_group + 7'd1;
        end else begin
          inverse_beat <= inverse_beat + 4'd1;
        end
      end else if (inverse_cut) begin
        inverse_beat <= '0;
        inverse_open <= 1'b0;
      end

      // A middle node closes a cut packet upstream with abort beats.
      if (inverse_cut) begin
        inverse_abort_fill <= ~head_node;
        inverse_fill_beat <= inverse_beat;
      end else if (inverse_fill) begin
        inverse_fill_beat <= inverse_fill_beat + 4'd1;
        if (inverse_fill_beat == 4'd8) begin
          inverse_abort_fill <= 1'b0;
        end
      end

      if (slot_start) begin
        returned_groups <= '0;
      end else if (write_done & write_group_end & write_inverse) begin
        returned_groups <= returned_groups + 7'd1;
      end
    end
  end

  // Tail and single: the solver's count, cleared with the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_groups_done <= '0;
    end else if (slot_start) begin
      inverse_groups_done <= '0;
    end else if (returns_inverse) begin
      inverse_groups_done <= returned_groups;
    end else if (!solver_slot_start) begin
      inverse_groups_done <= solve_groups_done;
    end
  end

  // UPSTREAM OUTPUT
  logic up_load;
  assign inverse_ready = cfg.role[1] & (single_node | up_free);
  assign up_load = (inverse_take & ~head_node) | inverse_fill
                 | (inverse_valid & inverse_ready & ~single_node);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_tx_valid <= 1'b0;
    end else if (up_free) begin
      up_tx_valid <= up_load;
    end
  end

  always_ff @(posedge clk) begin
    if (up_load & up_free) begin
      if (inverse_fill) begin
        up_tx_data <= '0;
        up_tx_user <= {1'b0, inverse_fill_beat, 1'b1, KIND_INVERSE};
        up_tx_last <= (inverse_fill_beat == 4'd8);
      end else if (cfg.role[1]) begin
        up_tx_data <= inverse_data;
        up_tx_user <= inverse_user;
        up_tx_last <= inverse_last;
      end else begin
        up_tx_data <= dn_rx_data;
        up_tx_user <= dn_rx_user;
        up_tx_last <= dn_rx_last;
      end
    end
  end

  // GRAM BANK WRITES
  // One beat is written at a time: a tail sum beat (two entries) or a returned inverse beat (four).

  assign write_load = (gram_send & ~has_downstream) | inverse_take;
  assign map_first = inverse_take ? {inverse_beat, 2'b00} : {sum_beat, 1'b0};
  assign write_free = ((write_pending & ~write_granted) == '0);
  assign write_done = (write_pending != '0) & write_free;

  always_comb begin
    logic [5:0]            entry;
    logic [GRAM_BANKS-1:0] bank;
    map_valid = '0;
    map_source = '0;
    map_row = '0;
    for (int j = 0; j < 4; j++) begin
      entry = map_first + 6'(j);
      bank = entry_bank(entry);
      if (inverse_take | (j < 2)) begin
        for (int b = 0; b < GRAM_BANKS; b++) begin
          if (bank[b]) begin
            map_valid[b] = 1'b1;
            map_source[b] = 2'(j);
            map_row[b] = entry_row(entry);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else if (write_load) begin
      write_pending <= map_valid;
    end else begin
      write_pending <= write_pending & ~write_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_source <= map_source;
      write_row <= map_row;
      write_group <= inverse_take ? inverse_group[5:0] : sum_group[5:0];
      write_inverse <= inverse_take;
      write_data <= inverse_take ? dn_rx_data : gram_sum;
      write_group_end <= inverse_take ? (inverse_beat == 4'd8) : (sum_beat == 5'd17);
    end
  end

  // GRAM BANK REQUESTS
  // Writes go ahead of the prefetch reads, so a write never waits behind the node's own reads.
  always_comb begin
    for (int b = 0; b < GRAM_BANKS; b++) begin
      read_request[b] = (read_pending[0] & read_bank[0][b]) | (read_pending[1] & read_bank[1][b]);
      if (write_pending[b]) begin
        gram_addr[b] = {write_group, write_row[b]};
      end else if (read_pending[1] & read_bank[1][b]) begin
        gram_addr[b] = read_word[1];
      end else begin
        gram_addr[b] = read_word[0];
      end
      if (write_inverse) begin
        gram_wdata[b] = {32'd0, write_data[103:96], write_data[24*write_source[b] +: 24]};
      end else begin
        gram_wdata[b] = write_source[b][0] ? write_data[127:64] : write_data[63:0];
      end
    end
  end

  assign write_request = write_pending;
  assign gram_req = write_request | read_request;
  assign gram_we = write_request;
  assign write_granted = gram_gnt & write_request;
  assign read_bank_granted = gram_gnt & ~write_request;

  // SLOT EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= 1'b0;
      tone_missing_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      slot_done <= data_end;
      tone_missing_event <= data_send & data_beat & (tone_mark | data_mark);
      framing_event <= (has_upstream & up_error) | (inverse_active & dn_error)
                     | ((up_discard & has_upstream) & (up_number == 5'd0))
                     | (dn_discard & (dn_number == 5'd0));
    end
  end

endmodule
