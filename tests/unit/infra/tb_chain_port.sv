`timescale 1ps/1fs

module tb_chain_port;
  import deq_pkg::*;

  typedef logic [136:0] beat_t;   // {tlast, tuser, tdata}

  // CLOCKS
  real link_period = 2560.0;
  real core_period;
  int  seed;
  int  failures = 0;
  int  bad_beat = 0;

  logic clk_link = 0;
  logic clk_core = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_period = $test$plusargs("slow") ? 2034.5 : 1000.0;
    if ($test$plusargs("bad_beat")) bad_beat = 1;
  end

  initial begin
    #($urandom_range(0, 2559) * 1.0);
    forever begin
      clk_link = 1;
      #(link_period / 2.0);
      clk_link = 0;
      #(link_period / 2.0);
    end
  end

  initial begin
    #($urandom_range(0, 2000) * 1.0);
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  task automatic fail(input string message);
    failures++;
    if (failures < 20) $display("FAIL %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // DEVICE
  logic         rst_link_n = 0;
  logic         rst_core_n = 0;
  logic         core_rst_n;

  logic [127:0] rx_tdata = 0;
  logic [7:0]   rx_tuser = 0;
  logic         rx_tlast = 0;
  logic         rx_tvalid = 0;
  logic         rx_tready;
  logic [127:0] tx_tdata;
  logic [7:0]   tx_tuser;
  logic         tx_tlast;
  logic         tx_tvalid;
  logic         tx_tready = 0;

  logic         core_rx_valid;
  logic         core_rx_ready = 0;
  logic [127:0] core_rx_data;
  logic [7:0]   core_rx_user;
  logic         core_rx_last;
  logic         core_tx_valid = 0;
  logic         core_tx_ready;
  logic [127:0] core_tx_data = 0;
  logic [7:0]   core_tx_user = 0;
  logic         core_tx_last = 0;
  logic         link_reset_event;

  deq_rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  deq_chain_port u_port (
    .clk_link         (clk_link),
    .rst_link_n       (rst_link_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .rx_tdata         (rx_tdata),
    .rx_tuser         (rx_tuser),
    .rx_tlast         (rx_tlast),
    .rx_tvalid        (rx_tvalid),
    .rx_tready        (rx_tready),
    .tx_tdata         (tx_tdata),
    .tx_tuser         (tx_tuser),
    .tx_tlast         (tx_tlast),
    .tx_tvalid        (tx_tvalid),
    .tx_tready        (tx_tready),
    .core_rx_valid    (core_rx_valid),
    .core_rx_ready    (core_rx_ready),
    .core_rx_data     (core_rx_data),
    .core_rx_user     (core_rx_user),
    .core_rx_last     (core_rx_last),
    .core_tx_valid    (core_tx_valid),
    .core_tx_ready    (core_tx_ready),
    .core_tx_data     (core_tx_data),
    .core_tx_user     (core_tx_user),
    .core_tx_last     (core_tx_last),
    .link_reset_event (link_reset_event)
  );

  // TRAFFIC SETTINGS
  int  rx_send_percent = 100;     // chance to offer a beat in a free cycle
  int  rx_ready_percent = 100;
  int  tx_send_percent = 100;
  int  tx_ready_percent = 100;
  bit  tx_hold_back = 0;          // dn_tx held back by the neighbour
  bit  sparse = 0;                // one beat at a time, for latency
  bit  traffic_on = 0;

  // PACKET GENERATOR
  // Beat numbering follows the chain formats: Gram 18 beats, inverse 9, data 2. tdata carries a
  // running number so every beat is unique.
  function automatic int packet_beats(input logic [1:0] kind);
    case (kind)
      KIND_GRAM:    return GRAM_BEATS;
      KIND_INVERSE: return INVERSE_BEATS;
      default:      return 2;
    endcase
  endfunction

  function automatic beat_t make_beat(input logic [1:0] kind, input int index, input int tone,
                                      input int number, input int stream);
    beat_t       beat;
    logic [7:0]  user;
    user[1:0] = kind;
    user[2] = 1'b0;
    if (kind == KIND_DATA) begin
      user[7:4] = tone[3:0];
      user[3] = index[0];
    end else begin
      user[7:3] = index[4:0];
    end
    beat[127:0] = {32'(stream), 32'(number), 32'(index), 32'hC0DE_0000 | 32'(kind)};
    beat[135:128] = user;
    beat[136] = index == packet_beats(kind) - 1;
    return beat;
  endfunction

  // RECEIVE: LINK SENDER
  beat_t   rx_expected [$];
  realtime rx_accept_time [$];
  int      rx_kind = 0;
  int      rx_index = 0;
  int      rx_tone = 0;
  int      rx_number = 0;
  int      rx_sent = 0;
  int      rx_received = 0;

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      rx_tvalid <= 0;
      rx_index = 0;
    end else begin
      if (rx_tvalid && rx_tready) begin
        rx_expected.push_back({rx_tlast, rx_tuser, rx_tdata});
        rx_accept_time.push_back($realtime);
        rx_sent++;
        rx_number++;
        if (rx_tlast) begin
          rx_index = 0;
          rx_kind = $urandom_range(0, 2);
          rx_tone++;
        end else begin
          rx_index++;
        end
      end
      if (!rx_tvalid || rx_tready) begin
        if (traffic_on && $urandom_range(1, 100) <= rx_send_percent && !(sparse && rx_expected.size() != 0)) begin
          {rx_tlast, rx_tuser, rx_tdata} <= make_beat(rx_kind[1:0], rx_index, rx_tone, rx_number, 1);
          rx_tvalid <= 1;
        end else begin
          rx_tvalid <= 0;
        end
      end
    end
  end

  // A neighbour keeps its offered beat across our reset, so the sender holds TVALID then.
  always @(posedge clk_link) begin
    if ((!rst_link_n || !rst_core_n) && rx_tready) fail("rx_tready high while the port is in reset");
  end

  // RECEIVE: CORE SINK
  real rx_latency_max = 0.0;
  bit  rx_latency_on = 0;
  beat_t rx_seen_beat;
  bit    rx_seen = 0;
  realtime core_edge_prev = 0;

  always @(posedge clk_core) begin
    beat_t got;
    got = {core_rx_last, core_rx_user, core_rx_data};
    if (core_rx_valid && (!rx_seen || got != rx_seen_beat)) begin
      if (rx_expected.size() != 0 && got == rx_expected[0] && rx_latency_on) begin
        if (core_edge_prev - rx_accept_time[0] > rx_latency_max) rx_latency_max = core_edge_prev - rx_accept_time[0];
      end
      rx_seen_beat = got;
      rx_seen = 1;
    end
    if (core_rx_valid && core_rx_ready) begin
      if (rx_expected.size() == 0) begin
        fail($sformatf("receive: unexpected beat %h", got));
      end else begin
        if (got != rx_expected[0]) fail($sformatf("receive: got %h expected %h", got, rx_expected[0]));
        void'(rx_expected.pop_front());
        void'(rx_accept_time.pop_front());
      end
      rx_received++;
      rx_seen = 0;
    end
    core_rx_ready <= $urandom_range(1, 100) <= rx_ready_percent;
    core_edge_prev = $realtime;
  end

  // TRANSMIT: CORE SOURCE
  beat_t   tx_expected [$];
  realtime tx_write_time [$];
  beat_t   tx_last_expected = '0;
  int      tx_kind = 0;
  int      tx_index = 0;
  int      tx_tone = 0;
  int      tx_number = 0;
  int      tx_written = 0;
  int      tx_delivered = 0;
  int      abort_beats = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_tx_valid <= 0;
      tx_index = 0;
    end else begin
      if (core_tx_valid && core_tx_ready) begin
        beat_t written;
        written = {core_tx_last, core_tx_user, core_tx_data};
        tx_expected.push_back(written);
        tx_write_time.push_back($realtime);
        tx_last_expected = written;
        tx_written++;
        tx_number++;
        if (core_tx_last) begin
          tx_index = 0;
          tx_kind = $urandom_range(0, 2);
          tx_tone++;
        end else begin
          tx_index++;
        end
      end
      if (!core_tx_valid || core_tx_ready) begin
        if (traffic_on && $urandom_range(1, 100) <= tx_send_percent && !(sparse && tx_expected.size() != 0)) begin
          {core_tx_last, core_tx_user, core_tx_data} <= make_beat(tx_kind[1:0], tx_index, tx_tone, tx_number, 2);
          core_tx_valid <= 1;
        end else begin
          core_tx_valid <= 0;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (!core_rst_n && core_tx_ready) fail("core_tx_ready high while the core is in reset");
  end

  // TRANSMIT: LINK SINK
  real   tx_latency_max = 0.0;
  bit    tx_latency_on = 0;
  bit    tx_prev_valid = 0;
  bit    tx_prev_ready = 0;
  beat_t tx_prev_beat;
  bit    tx_seen = 0;
  realtime link_edge_prev = 0;

  always @(posedge clk_link) begin
    beat_t got;
    got = {tx_tlast, tx_tuser, tx_tdata};
    if (rst_link_n && tx_prev_valid && !tx_prev_ready) begin
      if (!tx_tvalid) fail("tx_tvalid withdrawn before its handshake");
      else if (got != tx_prev_beat) fail("tx beat changed before its handshake");
    end
    if (tx_tvalid && !tx_seen) begin
      if (tx_expected.size() != 0 && got == tx_expected[0] && tx_latency_on) begin
        if (link_edge_prev - tx_write_time[0] > tx_latency_max) tx_latency_max = link_edge_prev - tx_write_time[0];
      end
      tx_seen = 1;
    end
    if (tx_tvalid && tx_tready) begin
      if (bad_beat && tx_delivered == 100) got[40] = ~got[40];
      if (tx_expected.size() == 0) begin
        fail($sformatf("transmit: unexpected beat %h", got));
      end else begin
        if (got != tx_expected[0]) fail($sformatf("transmit: got %h expected %h", got, tx_expected[0]));
        void'(tx_expected.pop_front());
        void'(tx_write_time.pop_front());
      end
      tx_delivered++;
      tx_seen = 0;
    end
    tx_prev_valid = tx_tvalid;
    tx_prev_ready = tx_tready;
    tx_prev_beat = got;
    tx_tready <= !tx_hold_back && $urandom_range(1, 100) <= tx_ready_percent;
    link_edge_prev = $realtime;
  end

  // RESET MODEL
  // A link reset resets the neighbour too, so everything in flight on that link is gone. A core
  // reset loses the receive FIFO; on transmit the started packet is completed with marked beats.
  int link_events = 0;

  always @(posedge clk_core) begin
    if (link_reset_event) link_events++;
  end

  task automatic link_reset(input int length_ps);
    rst_link_n = 0;
    rx_expected.delete();
    rx_accept_time.delete();
    tx_expected.delete();
    tx_write_time.delete();
    tx_last_expected = '0;
    tx_last_expected[136] = 1;
    tx_seen = 0;
    rx_seen = 0;
    #(length_ps * 1.0);
    rst_link_n = 1;
  endtask

  task automatic core_reset(input int length_ps);
    rst_core_n = 0;
    rx_expected.delete();
    rx_accept_time.delete();
    rx_seen = 0;
    if (!tx_last_expected[136]) begin
      logic [1:0] kind;
      logic [4:0] number;
      beat_t      beat;
      kind = tx_last_expected[129:128];
      number = tx_last_expected[135:131];
      do begin
        number++;
        beat = '0;
        beat[135:128] = {number, 1'b1, kind};
        case (kind)
          KIND_GRAM:    beat[136] = number >= 17;
          KIND_INVERSE: beat[136] = number >= 8;
          KIND_DATA:    beat[136] = number[0];
          default:      beat[136] = 1;
        endcase
        tx_expected.push_back(beat);
        tx_write_time.push_back($realtime);
        abort_beats++;
      end while (!beat[136]);
      tx_last_expected = beat;
    end
    #(length_ps * 1.0);
    rst_core_n = 1;
  endtask

  task automatic run_traffic(input int duration_ns);
    traffic_on = 1;
    #(duration_ns * 1000.0);
  endtask

  task automatic drain();
    traffic_on = 0;
    rx_ready_percent = 100;
    tx_ready_percent = 100;
    tx_hold_back = 0;
    #200000;
    if (rx_expected.size() != 0) fail($sformatf("receive: %0d beats never arrived", rx_expected.size()));
    if (tx_expected.size() != 0) fail($sformatf("transmit: %0d beats never left", tx_expected.size()));
  endtask

  // SEQUENCE
  initial begin
    int resets;
    if (!$value$plusargs("resets=%d", resets)) resets = 20;
    tx_last_expected[136] = 1;

    #20000;
    rst_link_n = 1;
    rst_core_n = 1;
    #50000;

    // Latency without backpressure, one beat in flight at a time
    sparse = 1;
    rx_latency_on = 1;
    tx_latency_on = 1;
    run_traffic(20000);
    drain();
    rx_latency_on = 0;
    tx_latency_on = 0;
    sparse = 0;

    // Full rate, then random stalls on every side
    run_traffic(10000);
    rx_send_percent = 70;
    rx_ready_percent = 60;
    tx_send_percent = 70;
    tx_ready_percent = 50;
    run_traffic(40000);
    drain();

    // Each reset alone in mid-traffic; the sender offers a beat in the first cycle after each
    rx_send_percent = 90;
    rx_ready_percent = 80;
    tx_send_percent = 90;
    tx_ready_percent = 60;
    for (int i = 0; i < resets; i++) begin
      run_traffic($urandom_range(200, 3000));
      link_reset($urandom_range(3000, 30000));
      run_traffic($urandom_range(200, 3000));
      tx_hold_back = $urandom_range(0, 1);
      core_reset($urandom_range(3000, 30000));
      run_traffic($urandom_range(100, 500));
      tx_hold_back = 0;
    end
    drain();
    if (link_events != resets) fail($sformatf("%0d link reset events for %0d link resets", link_events, resets));

    $display("FIGURE receive_beats %0d transmit_beats %0d abort_beats %0d", rx_received, tx_delivered, abort_beats);
    $display("FIGURE rx_link_to_core_valid_ns %0.3f", rx_latency_max / 1000.0);
    $display("FIGURE tx_core_to_link_valid_ns %0.3f", tx_latency_max / 1000.0);
    $display("FIGURE passthrough_bound_ns %0.3f", (rx_latency_max + 2 * core_period + tx_latency_max) / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS tb_chain_port");
    end else begin
      $display("BENCH FAIL tb_chain_port %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL tb_chain_port timeout");
    $finish;
  end

endmodule
