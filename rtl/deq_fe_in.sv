// Front-end input: skid buffer, beat counting by configuration and resynchronization.
module deq_fe_in
  import deq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cfg_t        cfg,

  input  logic [95:0] fe_tdata,
  input  logic [7:0]  fe_tuser,
  input  logic        fe_tlast,
  input  logic        fe_tvalid,
  output logic        fe_tready,

  input  logic        data_enable,   // the current slot's filter is complete

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data,
  output logic        out_estimate,
  output logic [2:0]  out_layer,
  output logic [5:0]  out_group,
  output logic        out_group_last,
  output logic        out_slot_last,

  output logic        resync,
  output logic        framing_event
);

  typedef struct packed {
    logic [95:0] data;
    logic        estimate;
    logic [2:0]  layer;
    logic [5:0]  group;
    logic        group_last;
    logic        slot_last;
  } beat_t;

  // BEAT POSITION
  logic       expect_data;
  logic [2:0] layer_count;
  logic [5:0] group_count;
  logic [5:0] tone_count;
  logic [3:0] symbol_count;
  logic [5:0] last_group;

  assign last_group = 6'(cfg.groups - 7'd1);

  logic accept;
  logic drop;
  logic push;

  assign accept = fe_tvalid && fe_tready;
  assign drop = resync && !fe_tuser[1];
  assign push = accept && !drop;

  logic layer_end;
  logic tone_end;
  logic group_end;
  logic symbol_end;
  logic slot_end;

  assign layer_end = layer_count == 3'd7;
  assign tone_end = tone_count == 6'(TONES_PER_GROUP - 1);
  assign group_end = expect_data ? tone_end : layer_end;
  assign symbol_end = group_end && group_count == last_group;
  assign slot_end = expect_data && symbol_end && symbol_count == 4'(cfg.symbols - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      layer_count <= '0;
      group_count <= '0;
      tone_count <= '0;
      symbol_count <= '0;
    end else if (push) begin
      if (!expect_data) begin
        layer_count <= layer_count + 3'd1;
        if (layer_end) begin
          group_count <= symbol_end ? 6'd0 : group_count + 6'd1;
          expect_data <= symbol_end;
        end
      end else begin
        tone_count <= tone_end ? 6'd0 : tone_count + 6'd1;
        if (tone_end) begin
          group_count <= symbol_end ? 6'd0 : group_count + 6'd1;
        end
        if (symbol_end) begin
          symbol_count <= slot_end ? 4'd0 : symbol_count + 4'd1;
          expect_data <= !slot_end;
        end
      end
    end
  end

  // RESYNCHRONIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync <= 1'b1;
    end else if (accept && fe_tuser[1]) begin
      resync <= 1'b0;
    end
  end

  // FRAMING
  // The count is kept on a mismatch; fe_tuser[0] is checked against the count
  // as well as fe_tlast.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_event <= 1'b0;
    end else begin
      framing_event <= push && ((fe_tlast != symbol_end) || (fe_tuser[0] == expect_data));
    end
  end

  // SKID BUFFER
  beat_t in_beat;
  beat_t main_beat;
  beat_t skid_beat;
  logic  main_valid;
  logic  skid_valid;
  logic  pop;
  logic  main_valid_next;
  logic  skid_valid_next;

  assign in_beat.data = fe_tdata;
  assign in_beat.estimate = !expect_data;
  assign in_beat.layer = layer_count;
  assign in_beat.group = group_count;
  assign in_beat.group_last = group_end;
  assign in_beat.slot_last = slot_end;

  assign pop = main_valid && out_ready;

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (!main_valid || pop) begin
      main_valid_next = skid_valid || push;
      skid_valid_next = skid_valid && push;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || pop) begin
      if (skid_valid) begin
        main_beat <= skid_beat;
      end else if (push) begin
        main_beat <= in_beat;
      end
      if (skid_valid && push) begin
        skid_beat <= in_beat;
      end
    end else if (push) begin
      skid_beat <= in_beat;
    end
  end

  // READY
  // Data beats wait at the port until the filter is complete. The reset is
  // gated in directly so that tready falls with it, not at the next edge.
  logic expect_data_next;
  logic ready;

  assign expect_data_next = push ? ((expect_data && !slot_end) || (!expect_data && symbol_end)) : expect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !skid_valid_next && !(expect_data_next && !data_enable);
    end
  end

  assign fe_tready = ready && rst_n;

  assign out_valid = main_valid;
  assign out_data = main_beat.data;
  assign out_estimate = main_beat.estimate;
  assign out_layer = main_beat.layer;
  assign out_group = main_beat.group;
  assign out_group_last = main_beat.group_last;
  assign out_slot_last = main_beat.slot_last;

endmodule
