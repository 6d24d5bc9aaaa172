// Chain port: receive and transmit FIFOs between a link clock and clk_core.
module deq_chain_port
  import deq_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic [127:0] rx_tdata,
  input  logic [7:0]   rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  output logic [127:0] tx_tdata,
  output logic [7:0]   tx_tuser,
  output logic         tx_tlast,
  output logic         tx_tvalid,
  input  logic         tx_tready,

  output logic         core_rx_valid,
  input  logic         core_rx_ready,
  output logic [127:0] core_rx_data,
  output logic [7:0]   core_rx_user,
  output logic         core_rx_last,
  input  logic         core_tx_valid,
  output logic         core_tx_ready,
  input  logic [127:0] core_tx_data,
  input  logic [7:0]   core_tx_user,
  input  logic         core_tx_last,

  output logic         link_reset_event
);

  localparam int BEAT_BITS = 137;

  // RESETS
  logic link_rst_n;       // link domain, link reset
  logic rx_link_rst_n;    // link domain, link or core reset
  logic link_rst_core_n;  // core domain, link reset
  logic rx_core_rst_n;    // core domain, link or core reset

  deq_rst_sync u_link_rst_sync (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  deq_rst_sync u_rx_link_rst_sync (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rx_link_rst_n)
  );

  deq_rst_sync u_link_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_core_n)
  );

  assign rx_core_rst_n = core_rst_n & link_rst_core_n;

  // RECEIVE FIFO
  logic                 rx_fifo_valid;
  logic                 rx_fifo_ready;
  logic [BEAT_BITS-1:0] rx_fifo_data;
  logic                 rx_out_valid;

  deq_async_fifo #(
    .WIDTH (BEAT_BITS)
  ) u_rx_fifo (
    .wr_clk   (clk_link),
    .wr_rst_n (rx_link_rst_n),
    .wr_valid (rx_tvalid),
    .wr_ready (rx_tready),
    .wr_data  ({rx_tlast, rx_tuser, rx_tdata}),
    .rd_clk   (clk_core),
    .rd_rst_n (rx_core_rst_n),
    .rd_valid (rx_fifo_valid),
    .rd_ready (rx_fifo_ready),
    .rd_data  (rx_fifo_data)
  );

  // Receive output register
  assign rx_fifo_ready = ~rx_out_valid | core_rx_ready;

  always_ff @(posedge clk_core) begin
    if (!rx_core_rst_n) begin
      rx_out_valid <= 1'b0;
    end else if (rx_fifo_valid & rx_fifo_ready) begin
      rx_out_valid <= 1'b1;
    end else if (core_rx_ready) begin
      rx_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rx_fifo_valid & rx_fifo_ready) begin
      {core_rx_last, core_rx_user, core_rx_data} <= rx_fifo_data;
    end
  end

  assign core_rx_valid = rx_out_valid & rx_core_rst_n;

  // TRANSMIT FIFO, CORE SIDE
  // A core reset leaves both pointers alone. It raises abort_request until the link side has
  // completed any packet it started, and writes stay closed until the acknowledge has dropped.
  logic                 abort_request;
  logic                 abort_ack;
  logic                 abort_ack_core;
  logic                 tx_write_open;
  logic                 tx_fifo_wr_ready;
  logic                 tx_fifo_valid;
  logic                 tx_fifo_ready;
  logic [BEAT_BITS-1:0] tx_fifo_data;

  deq_sync u_abort_ack_sync (
    .clk   (clk_core),
    .rst_n (link_rst_core_n),
    .d     (abort_ack),
    .q     (abort_ack_core)
  );

  always_ff @(posedge clk_core) begin
    if (!link_rst_core_n) begin
      abort_request <= 1'b0;
    end else if (!core_rst_n) begin
      abort_request <= 1'b1;
    end else if (abort_ack_core) begin
      abort_request <= 1'b0;
    end
  end

  assign tx_write_open = core_rst_n & ~abort_request & ~abort_ack_core;
  assign core_tx_ready = tx_fifo_wr_ready & tx_write_open;

  deq_async_fifo #(
    .WIDTH (BEAT_BITS)
  ) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (link_rst_core_n),
    .wr_valid (core_tx_valid & tx_write_open),
    .wr_ready (tx_fifo_wr_ready),
    .wr_data  ({core_tx_last, core_tx_user, core_tx_data}),
    .rd_clk   (clk_link),
    .rd_rst_n (link_rst_n),
    .rd_valid (tx_fifo_valid),
    .rd_ready (tx_fifo_ready),
    .rd_data  (tx_fifo_data)
  );

  // TRANSMIT FIFO, LINK SIDE
  logic       abort_request_link;
  logic       abort_request_held;
  logic       tx_out_valid;
  logic       tx_slot_free;
  logic       packet_open;
  logic [1:0] packet_kind;
  logic [4:0] packet_beat;
  logic [4:0] abort_beat;
  logic       abort_final;
  logic       abort_load;

  deq_sync u_abort_request_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (abort_request),
    .q     (abort_request_link)
  );

  // The request waits one more link cycle, because the write pointer's last change may cross
  // one cycle behind it, and the FIFO must be seen empty only once it is.
  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      abort_request_held <= 1'b0;
    end else begin
      abort_request_held <= abort_request_link;
    end
  end

  // Beat numbers run in tuser[7:3]; a data tone keeps its tone bits and counts in tuser[3].
  assign abort_beat = packet_beat + 5'd1;

  always_comb begin
    case (packet_kind)
      KIND_GRAM:    abort_final = abort_beat >= 5'(GRAM_BEATS - 1);
      KIND_INVERSE: abort_final = abort_beat >= 5'(INVERSE_BEATS - 1);
      KIND_DATA:    abort_final = abort_beat[0];
      default:      abort_final = 1'b1;
    endcase
  end

  assign tx_slot_free = ~tx_out_valid | tx_tready;
  assign tx_fifo_ready = tx_slot_free;
  assign abort_load = abort_request_held & ~abort_ack & ~tx_fifo_valid & packet_open & tx_slot_free;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      tx_out_valid <= 1'b0;
      packet_open <= 1'b0;
      packet_kind <= '0;
      packet_beat <= '0;
      abort_ack <= 1'b0;
    end else begin
      if (tx_fifo_valid & tx_slot_free) begin
        tx_out_valid <= 1'b1;
        packet_open <= ~tx_fifo_data[BEAT_BITS-1];
        packet_kind <= tx_fifo_data[129:128];
        packet_beat <= tx_fifo_data[135:131];
      end else if (abort_load) begin
        tx_out_valid <= 1'b1;
        packet_open <= ~abort_final;
        packet_beat <= abort_beat;
      end else if (tx_tready) begin
        tx_out_valid <= 1'b0;
      end
      if (!abort_request_held) begin
        abort_ack <= 1'b0;
      end else if (~tx_fifo_valid & ~packet_open) begin
        abort_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (tx_fifo_valid & tx_slot_free) begin
      {tx_tlast, tx_tuser, tx_tdata} <= tx_fifo_data;
    end else if (abort_load) begin
      tx_tdata <= '0;
      tx_tuser <= {abort_beat, 1'b1, packet_kind};
      tx_tlast <= abort_final;
    end
  end

  assign tx_tvalid = tx_out_valid & link_rst_n;

  // LINK RESET EVENT
  logic link_active;
  logic link_active_prev;

  deq_sync u_link_active_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (link_rst_core_n),
    .q     (link_active)
  );

  always_ff @(posedge clk_core) begin
    link_active_prev <= link_active;
  end

  assign link_reset_event = link_active_prev & ~link_active;

endmodule
