// Unit testbench of the Gram bank, alignment buffer, chain adder and equalized output.
`timescale 1ns/1ps

module tb_chain;
  import deq_pkg::*;

  // CLOCK, RESET, CONFIGURATION
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_n;
  cfg_t cfg;
  int   cycle;
  int   errors;
  logic bad_expect;

  always @(posedge clk) cycle <= cycle + 1;

  // Units run alone for their own tests; the bench then drives their ports.
  logic bank_alone;
  logic align_alone;

  // GRAM BANK
  logic [8:0]        mac_req, mac_we, mac_gnt, mac_rvalid;
  logic [8:0][7:0]   mac_addr;
  logic [8:0][63:0]  mac_wdata, mac_rdata;
  logic [8:0]        chain_req, chain_we, chain_gnt, chain_rvalid;
  logic [8:0][7:0]   chain_addr;
  logic [8:0][63:0]  chain_wdata, chain_rdata;
  logic [8:0]        solver_req, solver_we, solver_gnt, solver_rvalid;
  logic [8:0][7:0]   solver_addr;
  logic [8:0][63:0]  solver_wdata, solver_rdata;
  logic [8:0]        adder_req, adder_we;
  logic [8:0][7:0]   adder_addr;
  logic [8:0][63:0]  adder_wdata;
  logic [8:0]        bench_chain_req, bench_chain_we;
  logic [8:0][7:0]   bench_chain_addr;
  logic [8:0][63:0]  bench_chain_wdata;
  logic              gram_clk_en;

  assign chain_req = bank_alone ? bench_chain_req : adder_req;
  assign chain_we = bank_alone ? bench_chain_we : adder_we;
  assign chain_addr = bank_alone ? bench_chain_addr : adder_addr;
  assign chain_wdata = bank_alone ? bench_chain_wdata : adder_wdata;

  deq_gram_bank u_gram_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_en        (gram_clk_en),
    .scan_en       (1'b0),
    .mac_req       (mac_req),
    .mac_we        (mac_we),
    .mac_addr      (mac_addr),
    .mac_wdata     (mac_wdata),
    .mac_gnt       (mac_gnt),
    .mac_rvalid    (mac_rvalid),
    .mac_rdata     (mac_rdata),
    .chain_req     (chain_req),
    .chain_we      (chain_we),
    .chain_addr    (chain_addr),
    .chain_wdata   (chain_wdata),
    .chain_gnt     (chain_gnt),
    .chain_rvalid  (chain_rvalid),
    .chain_rdata   (chain_rdata),
    .solver_req    (solver_req),
    .solver_we     (solver_we),
    .solver_addr   (solver_addr),
    .solver_wdata  (solver_wdata),
    .solver_gnt    (solver_gnt),
    .solver_rvalid (solver_rvalid),
    .solver_rdata  (solver_rdata)
  );

  // ALIGNMENT BUFFER
  logic         partial_valid, partial_ready;
  logic [255:0] partial_data;
  logic         local_valid, local_ready, adder_local_ready, bench_local_ready;
  logic [255:0] local_data;

  assign local_ready = align_alone ? bench_local_ready : adder_local_ready;

  deq_align_buf u_align_buf (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .wr_valid (partial_valid),
    .wr_ready (partial_ready),
    .wr_data  (partial_data),
    .rd_valid (local_valid),
    .rd_ready (local_ready),
    .rd_data  (local_data)
  );

  // CHAIN ADDER
  logic         up_rx_valid, up_rx_ready, up_rx_last;
  logic [127:0] up_rx_data;
  logic [7:0]   up_rx_user;
  logic         dn_rx_valid, dn_rx_ready, dn_rx_last;
  logic [127:0] dn_rx_data;
  logic [7:0]   dn_rx_user;
  logic         dn_tx_valid, dn_tx_ready, dn_tx_last;
  logic [127:0] dn_tx_data;
  logic [7:0]   dn_tx_user;
  logic         up_tx_valid, up_tx_ready, up_tx_last;
  logic [127:0] up_tx_data;
  logic [7:0]   up_tx_user;
  logic [6:0]   gram_groups_done, inverse_groups_done, sum_groups_done, solve_groups_done;
  logic         slot_done, chain_idle, solver_slot_start;
  logic         inverse_valid, inverse_ready, inverse_last;
  logic [127:0] inverse_data;
  logic [7:0]   inverse_user;
  logic         exponent_we;
  logic [5:0]   exponent_group;
  logic [7:0]   exponent_value;
  logic         eq_valid, eq_ready;
  logic [255:0] eq_data;
  logic [7:0]   eq_user;
  logic         tone_missing_event, framing_event;

  deq_chain_adder u_chain_adder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg                 (cfg),
    .up_rx_valid         (up_rx_valid),
    .up_rx_ready         (up_rx_ready),
    .up_rx_data          (up_rx_data),
    .up_rx_user          (up_rx_user),
    .up_rx_last          (up_rx_last),
    .dn_rx_valid         (dn_rx_valid),
    .dn_rx_ready         (dn_rx_ready),
    .dn_rx_data          (dn_rx_data),
    .dn_rx_user          (dn_rx_user),
    .dn_rx_last          (dn_rx_last),
    .dn_tx_valid         (dn_tx_valid),
    .dn_tx_ready         (dn_tx_ready),
    .dn_tx_data          (dn_tx_data),
    .dn_tx_user          (dn_tx_user),
    .dn_tx_last          (dn_tx_last),
    .up_tx_valid         (up_tx_valid),
    .up_tx_ready         (up_tx_ready),
    .up_tx_data          (up_tx_data),
    .up_tx_user          (up_tx_user),
    .up_tx_last          (up_tx_last),
    .local_valid         (local_valid),
    .local_ready         (adder_local_ready),
    .local_data          (local_data),
    .gram_req            (adder_req),
    .gram_we             (adder_we),
    .gram_addr           (adder_addr),
    .gram_wdata          (adder_wdata),
    .gram_gnt            (chain_gnt),
    .gram_rvalid         (chain_rvalid),
    .gram_rdata          (chain_rdata),
    .gram_groups_done    (gram_groups_done),
    .inverse_groups_done (inverse_groups_done),
    .slot_done           (slot_done),
    .idle                (chain_idle),
    .solver_slot_start   (solver_slot_start),
    .sum_groups_done     (sum_groups_done),
    .solve_groups_done   (solve_groups_done),
    .inverse_valid       (inverse_valid),
    .inverse_ready       (inverse_ready),
    .inverse_data        (inverse_data),
    .inverse_user        (inverse_user),
    .inverse_last        (inverse_last),
    .exponent_we         (exponent_we),
    .exponent_group      (exponent_group),
    .exponent_value      (exponent_value),
    .eq_valid            (eq_valid),
    .eq_ready            (eq_ready),
    .eq_data             (eq_data),
    .eq_user             (eq_user),
    .tone_missing_event  (tone_missing_event),
    .framing_event       (framing_event)
  );

  // EQUALIZED OUTPUT
  logic [63:0] eq_tdata;
  logic [7:0]  eq_tuser;
  logic        eq_tlast, eq_tvalid, eq_tready;

  deq_eq_out u_eq_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (eq_valid),
    .in_ready  (eq_ready),
    .in_data   (eq_data),
    .in_user   (eq_user),
    .eq_tdata  (eq_tdata),
    .eq_tuser  (eq_tuser),
    .eq_tlast  (eq_tlast),
    .eq_tvalid (eq_tvalid),
    .eq_tready (eq_tready)
  );

  // CHECK HELPERS
  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [31:0] sat32(input logic [31:0] a, input logic [31:0] b);
    longint s;
    s = longint'($signed(a)) + longint'($signed(b));
    if (s > 64'sd2147483647) return 32'h7fff_ffff;
    if (s < -64'sd2147483648) return 32'h8000_0000;
    return s[31:0];
  endfunction

  function automatic logic [15:0] sat16(input logic [15:0] a, input logic [15:0] b);
    int s;
    s = int'($signed(a)) + int'($signed(b));
    if (s > 32767) return 16'h7fff;
    if (s < -32768) return 16'h8000;
    return s[15:0];
  endfunction

  function automatic logic [127:0] gram_add(input logic [127:0] a, input logic [127:0] b);
    for (int i = 0; i < 4; i++) gram_add[32*i +: 32] = sat32(a[32*i +: 32], b[32*i +: 32]);
  endfunction

  function automatic logic [255:0] tone_add(input logic [255:0] a, input logic [255:0] b);
    for (int i = 0; i < 16; i++) tone_add[16*i +: 16] = sat16(a[16*i +: 16], b[16*i +: 16]);
  endfunction

  function automatic logic [31:0] rand_lane32();
    case ($urandom_range(7))
      0: return 32'h7fff_0000 + $urandom_range(65535);
      1: return 32'h8000_ffff - $urandom_range(65535);
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [15:0] rand_lane16();
    case ($urandom_range(7))
      0: return 16'h7f00 + 16'($urandom_range(255));
      1: return 16'h80ff - 16'($urandom_range(255));
      default: return 16'($urandom);
    endcase
  endfunction

  // GRAM BANK MONITOR
  // Shadow of every macro, updated at a granted write; every granted read must return exactly 3 cycles later.
  logic [63:0] shadow [9][256];
  logic        expect_valid [9][4];
  int          expect_client [9][4];
  logic [63:0] expect_data [9][4];
  int          bank_reads_checked;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 9; b++) begin
        for (int s = 0; s < 4; s++) expect_valid[b][s] = 1'b0;
      end
    end else begin
      for (int b = 0; b < 9; b++) begin
        logic [2:0] req, gnt, rv, we;
        logic [7:0] addr [3];
        logic [63:0] wd [3];
        logic [63:0] rd [3];
        int slot;
        req = {solver_req[b], chain_req[b], mac_req[b]};
        gnt = {solver_gnt[b], chain_gnt[b], mac_gnt[b]};
        rv = {solver_rvalid[b], chain_rvalid[b], mac_rvalid[b]};
        we = {solver_we[b], chain_we[b], mac_we[b]};
        addr[0] = mac_addr[b];
        addr[1] = chain_addr[b];
        addr[2] = solver_addr[b];
        wd[0] = mac_wdata[b];
        wd[1] = chain_wdata[b];
        wd[2] = solver_wdata[b];
        rd[0] = mac_rdata[b];
        rd[1] = chain_rdata[b];
        rd[2] = solver_rdata[b];
        if ((gnt & ~req) != 0) fail($sformatf("bank %0d grant without request", b));
        if (req[0] && gnt != 3'b001) fail($sformatf("bank %0d mac request not granted alone", b));
        if (!req[0] && req[1] && gnt != 3'b010) fail($sformatf("bank %0d chain request not granted alone", b));
        if (req == 3'b100 && gnt != 3'b100) fail($sformatf("bank %0d solver request not granted", b));
        slot = cycle % 4;
        for (int c = 0; c < 3; c++) begin
          if (expect_valid[b][slot] && expect_client[b][slot] == c) begin
            if (!rv[c]) fail($sformatf("bank %0d client %0d rvalid missing 3 cycles after the grant", b, c));
            else if (rd[c] !== expect_data[b][slot]) fail($sformatf("bank %0d client %0d read %h expected %h", b, c, rd[c], expect_data[b][slot]));
            else bank_reads_checked++;
          end else if (rv[c]) begin
            fail($sformatf("bank %0d client %0d rvalid without a read 3 cycles before", b, c));
          end
        end
        expect_valid[b][slot] = 1'b0;
        for (int c = 0; c < 3; c++) begin
          if (gnt[c] && !we[c]) begin
            expect_valid[b][(cycle + 3) % 4] = 1'b1;
            expect_client[b][(cycle + 3) % 4] = c;
            expect_data[b][(cycle + 3) % 4] = shadow[b][addr[c]];
          end
        end
        for (int c = 0; c < 3; c++) begin
          if (gnt[c] && we[c]) shadow[b][addr[c]] = wd[c];
        end
      end
    end
  end

  // MAC CLIENT
  // Top priority, so each access is granted in the cycle it is made.
  task automatic mac_write(input int g, input int e, input logic [63:0] value);
    @(negedge clk);
    mac_req = '0;
    mac_req[e % 9] = 1'b1;
    mac_we[e % 9] = 1'b1;
    mac_addr[e % 9] = 8'(4 * g + e / 9);
    mac_wdata[e % 9] = value;
    @(negedge clk);
    mac_req = '0;
  endtask

  task automatic mac_read(input int g, input int e, output logic [63:0] value);
    @(negedge clk);
    mac_req = '0;
    mac_req[e % 9] = 1'b1;
    mac_we[e % 9] = 1'b0;
    mac_addr[e % 9] = 8'(4 * g + e / 9);
    @(negedge clk);
    mac_req = '0;
    repeat (2) @(negedge clk);
    if (!mac_rvalid[e % 9]) fail("mac read without rvalid");
    value = mac_rdata[e % 9];
  endtask

  // STREAM DRIVERS
  typedef struct {
    logic [127:0] data;
    logic [7:0]   user;
    logic         last;
  } beat_t;

  beat_t up_queue [$];
  beat_t dn_rx_queue [$];
  beat_t inverse_queue [$];
  beat_t dn_expect [$];
  beat_t up_expect [$];
  typedef struct {
    logic [63:0] data;
    logic [7:0]  user;
    logic        last;
  } eq_beat_t;
  eq_beat_t eq_expect [$];
  int dn_seen, up_seen, eq_seen;
  int missing_events, framing_events, slot_done_count;
  int gap_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      up_rx_valid <= 1'b0;
      dn_rx_valid <= 1'b0;
      inverse_valid <= 1'b0;
    end else begin
      if (!up_rx_valid || up_rx_ready) begin
        if (up_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
          beat_t b;
          b = up_queue.pop_front();
          up_rx_valid <= 1'b1;
          up_rx_data <= b.data;
          up_rx_user <= b.user;
          up_rx_last <= b.last;
        end else begin
          up_rx_valid <= 1'b0;
        end
      end
      if (!dn_rx_valid || dn_rx_ready) begin
        if (dn_rx_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
          beat_t b;
          b = dn_rx_queue.pop_front();
          dn_rx_valid <= 1'b1;
          dn_rx_data <= b.data;
          dn_rx_user <= b.user;
          dn_rx_last <= b.last;
        end else begin
          dn_rx_valid <= 1'b0;
        end
      end
      if (!inverse_valid || inverse_ready) begin
        if (inverse_queue.size() != 0) begin
          beat_t b;
          b = inverse_queue.pop_front();
          inverse_valid <= 1'b1;
          inverse_data <= b.data;
          inverse_user <= b.user;
          inverse_last <= b.last;
        end else begin
          inverse_valid <= 1'b0;
        end
      end
      dn_tx_ready <= ($urandom_range(99) >= gap_percent);
      up_tx_ready <= ($urandom_range(99) >= gap_percent);
      eq_tready <= ($urandom_range(99) >= gap_percent);
    end
  end

  // STREAM CHECKERS
  always @(posedge clk) begin
    if (rst_n) begin
      if (dn_tx_valid && dn_tx_ready) begin
        if (dn_expect.size() == 0) begin
          fail($sformatf("unexpected dn_tx beat user %h", dn_tx_user));
        end else begin
          beat_t e;
          e = dn_expect.pop_front();
          if (e.data !== dn_tx_data || e.user !== dn_tx_user || e.last !== dn_tx_last)
            fail($sformatf("dn_tx beat %0d: %h/%h/%b expected %h/%h/%b", dn_seen, dn_tx_data, dn_tx_user,
                           dn_tx_last, e.data, e.user, e.last));
        end
        dn_seen++;
      end
      if (up_tx_valid && up_tx_ready) begin
        if (up_expect.size() == 0) begin
          fail("unexpected up_tx beat");
        end else begin
          beat_t e;
          e = up_expect.pop_front();
          if (e.data !== up_tx_data || e.user !== up_tx_user || e.last !== up_tx_last)
            fail($sformatf("up_tx beat %0d: %h/%h/%b expected %h/%h/%b", up_seen, up_tx_data, up_tx_user,
                           up_tx_last, e.data, e.user, e.last));
        end
        up_seen++;
      end
      if (eq_tvalid && eq_tready) begin
        if (eq_expect.size() == 0) begin
          fail("unexpected eq beat");
        end else begin
          eq_beat_t e;
          e = eq_expect.pop_front();
          if (e.data !== eq_tdata || e.user !== eq_tuser || e.last !== eq_tlast)
            fail($sformatf("eq beat %0d: %h/%h/%b expected %h/%h/%b", eq_seen, eq_tdata, eq_tuser,
                           eq_tlast, e.data, e.user, e.last));
        end
        eq_seen++;
      end
      if (tone_missing_event) missing_events++;
      if (framing_event) framing_events++;
      if (slot_done) slot_done_count++;
    end
  end

  // AXI4-Stream rule on the outputs: an offered beat stays unchanged until it moves.
  logic         dn_hold, up_hold, eq_hold;
  logic [136:0] dn_held, up_held;
  logic [72:0]  eq_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      dn_hold <= 1'b0;
      up_hold <= 1'b0;
      eq_hold <= 1'b0;
    end else begin
      if (dn_hold && (!dn_tx_valid || {dn_tx_data, dn_tx_user, dn_tx_last} !== dn_held)) fail("dn_tx beat changed before it moved");
      if (up_hold && (!up_tx_valid || {up_tx_data, up_tx_user, up_tx_last} !== up_held)) fail("up_tx beat changed before it moved");
      if (eq_hold && (!eq_tvalid || {eq_tdata, eq_tuser, eq_tlast} !== eq_held)) fail("eq beat changed before it moved");
      dn_hold <= dn_tx_valid && !dn_tx_ready;
      up_hold <= up_tx_valid && !up_tx_ready;
      eq_hold <= eq_tvalid && !eq_tready;
      dn_held <= {dn_tx_data, dn_tx_user, dn_tx_last};
      up_held <= {up_tx_data, up_tx_user, up_tx_last};
      eq_held <= {eq_tdata, eq_tuser, eq_tlast};
    end
  end

  // LOCAL PARTIAL WRITER
  logic [255:0] partial_queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (!align_alone) begin
      if (!partial_valid || partial_ready) begin
        if (partial_queue.size() != 0) begin
          partial_valid <= 1'b1;
          partial_data <= partial_queue.pop_front();
        end else begin
          partial_valid <= 1'b0;
        end
      end
    end
  end

  // RESET
  task automatic reset_all(input logic [1:0] role, input int groups, input int symbols);
    rst_n = 1'b0;
    cfg = CFG_RESET;
    cfg.role = role;
    cfg.groups = 7'(groups);
    cfg.symbols = 4'(symbols);
    mac_req = '0;
    mac_we = '0;
    solver_req = '0;
    solver_we = '0;
    bench_chain_req = '0;
    bench_chain_we = '0;
    gram_groups_done = '0;
    solve_groups_done = '0;
    exponent_we = 1'b0;
    bench_local_ready = 1'b0;
    gram_clk_en = 1'b1;
    up_queue.delete();
    dn_rx_queue.delete();
    inverse_queue.delete();
    dn_expect.delete();
    up_expect.delete();
    eq_expect.delete();
    partial_queue.delete();
    missing_events = 0;
    framing_events = 0;
    slot_done_count = 0;
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  // TEST 1: GRAM BANK
  task automatic test_gram_bank();
    int checked_before;
    bank_alone = 1'b1;
    align_alone = 1'b1;
    reset_all(ROLE_MIDDLE, 1, 1);
    checked_before = bank_reads_checked;

    // Same cycle on bank 3: the MAC array wins, the chain adder next, the solver last.
    @(negedge clk);
    mac_req[3] = 1'b1;
    mac_we[3] = 1'b1;
    mac_addr[3] = 8'd10;
    mac_wdata[3] = 64'h1111;
    bench_chain_req[3] = 1'b1;
    bench_chain_we[3] = 1'b1;
    bench_chain_addr[3] = 8'd11;
    bench_chain_wdata[3] = 64'h2222;
    solver_req[3] = 1'b1;
    solver_we[3] = 1'b1;
    solver_addr[3] = 8'd12;
    solver_wdata[3] = 64'h3333;
    #0.1;
    if ({solver_gnt[3], chain_gnt[3], mac_gnt[3]} != 3'b001) fail("first grant not to the MAC array");
    @(negedge clk);
    mac_req[3] = 1'b0;
    #0.1;
    if ({solver_gnt[3], chain_gnt[3], mac_gnt[3]} != 3'b010) fail("second grant not to the chain adder");
    @(negedge clk);
    bench_chain_req[3] = 1'b0;
    #0.1;
    if ({solver_gnt[3], chain_gnt[3], mac_gnt[3]} != 3'b100) fail("third grant not to the solver");
    @(negedge clk);
    solver_req[3] = 1'b0;

    // Reads by all three clients with the phase enable low; the solver waits a cycle behind the MAC array on bank 3.
    gram_clk_en = 1'b0;
    mac_req[3] = 1'b1;
    mac_we[3] = 1'b0;
    mac_addr[3] = 8'd12;
    bench_chain_req[4] = 1'b1;
    bench_chain_we[4] = 1'b0;
    bench_chain_addr[4] = 8'd0;
    solver_req[3] = 1'b1;
    solver_we[3] = 1'b0;
    solver_addr[3] = 8'd10;
    @(negedge clk);
    mac_req = '0;
    bench_chain_req = '0;
    @(negedge clk);
    solver_req = '0;
    repeat (4) @(negedge clk);
    if (shadow[3][12] !== 64'h3333 || shadow[3][10] !== 64'h1111) fail("bank shadow out of step");
    gram_clk_en = 1'b1;

    // Random traffic from all clients; each holds a refused request until it is granted.
    for (int a = 0; a < 16; a++) begin
      @(negedge clk);
      mac_req = '1;
      mac_we = '1;
      for (int b = 0; b < 9; b++) begin
        mac_addr[b] = 8'(a);
        mac_wdata[b] = {$urandom, $urandom};
      end
    end
    fork
      for (int n = 0; n < 600; n++) begin
        @(negedge clk);
        for (int b = 0; b < 9; b++) begin
          if (!mac_req[b] || mac_gnt[b]) begin
            mac_req[b] = ($urandom_range(3) == 0);
            mac_we[b] = (n < 100) || $urandom_range(1);
            mac_addr[b] = 8'($urandom_range(15));
            mac_wdata[b] = {$urandom, $urandom};
          end
          if (!bench_chain_req[b] || chain_gnt[b]) begin
            bench_chain_req[b] = ($urandom_range(2) == 0);
            bench_chain_we[b] = (n < 100) || $urandom_range(1);
            bench_chain_addr[b] = 8'($urandom_range(15));
            bench_chain_wdata[b] = {$urandom, $urandom};
          end
          if (!solver_req[b] || solver_gnt[b]) begin
            solver_req[b] = ($urandom_range(1) == 0);
            solver_we[b] = (n < 100) || $urandom_range(1);
            solver_addr[b] = 8'($urandom_range(15));
            solver_wdata[b] = {$urandom, $urandom};
          end
        end
      end
    join
    @(negedge clk);
    mac_req = '0;
    bench_chain_req = '0;
    solver_req = '0;
    repeat (6) @(negedge clk);
    $display("gram bank: %0d reads checked for latency and data", bank_reads_checked - checked_before);
    if (bank_reads_checked - checked_before < 500) fail("too few bank reads checked");
    bank_alone = 1'b0;
  endtask

  // TEST 2: ALIGNMENT BUFFER
  function automatic logic [255:0] tone_pattern(input int n);
    return {8{n[15:0], 16'hA5C3 ^ n[15:0]}};
  endfunction

  task automatic test_align_buf();
    int written, taken, pending, full_cycles;
    bank_alone = 1'b0;
    align_alone = 1'b1;
    reset_all(ROLE_MIDDLE, 1, 1);
    written = 0;
    taken = 0;
    full_cycles = 0;

    // Fill with no reads until the buffer refuses.
    while (full_cycles < 20) begin
      @(negedge clk);
      partial_valid = 1'b1;
      partial_data = tone_pattern(written);
      bench_local_ready = 1'b0;
      #0.1;
      pending = written - taken;
      if (partial_ready !== (pending < 256)) fail($sformatf("wr_ready %b with %0d pending", partial_ready, pending));
      @(posedge clk);
      if (partial_ready) written++;
      else full_cycles++;
    end
    if (written != 256) fail($sformatf("buffer took %0d tones before wr_ready fell", written));
    if (!local_valid || local_data !== tone_pattern(0)) fail("oldest tone not prefetched");
    $display("alignment buffer: full after %0d tones", written);

    // Drain with random reads and writes, wrapping the tone counts.
    while (taken < 700) begin
      @(negedge clk);
      partial_valid = (written < 700) && ($urandom_range(2) == 0);
      partial_data = tone_pattern(written);
      bench_local_ready = $urandom_range(1);
      #0.1;
      pending = written - taken;
      if (partial_ready !== (pending < 256)) fail($sformatf("wr_ready %b with %0d pending", partial_ready, pending));
      if (local_valid && local_data !== tone_pattern(taken)) fail($sformatf("tone %0d read wrong", taken));
      @(posedge clk);
      if (partial_valid && partial_ready) written++;
      if (local_valid && bench_local_ready) taken++;
    end
    @(negedge clk);
    partial_valid = 1'b0;
    bench_local_ready = 1'b0;
    $display("alignment buffer: %0d tones written and read in order", taken);
    align_alone = 1'b0;
  endtask

  // SLOT STIMULUS
  logic [63:0]  local_gram [64][36];
  logic [63:0]  up_gram [64][36];
  logic [255:0] local_tone [$];
  logic [255:0] up_tone [$];
  logic [6:0]   exponent [64];

  function automatic logic [127:0] gram_beat(input logic [63:0] entries [36], input int k);
    return {entries[2*k+1], entries[2*k]};
  endfunction

  task automatic make_gram(input int groups);
    for (int g = 0; g < groups; g++) begin
      for (int e = 0; e < 36; e++) begin
        local_gram[g][e] = {rand_lane32(), rand_lane32()};
        up_gram[g][e] = {rand_lane32(), rand_lane32()};
      end
    end
  endtask

  task automatic make_tones(input int count);
    local_tone.delete();
    up_tone.delete();
    for (int t = 0; t < count; t++) begin
      logic [255:0] l, u;
      for (int i = 0; i < 16; i++) begin
        l[16*i +: 16] = rand_lane16();
        u[16*i +: 16] = rand_lane16();
      end
      local_tone.push_back(l);
      up_tone.push_back(u);
    end
  endtask

  task automatic send_up_gram(input int groups);
    for (int g = 0; g < groups; g++) begin
      for (int k = 0; k < 18; k++) begin
        up_queue.push_back('{gram_beat(up_gram[g], k), {5'(k), 1'b0, 2'd0}, k == 17});
      end
    end
  endtask

  task automatic write_local_gram(input int g);
    for (int e = 0; e < 36; e++) mac_write(g, e, local_gram[g][e]);
  endtask

  function automatic beat_t data_beat(input logic [255:0] tone, input int t, input int b, input logic mark);
    return '{tone[128*b +: 128], {4'(t), 1'(b), mark, 2'd2}, b == 1};
  endfunction

  // TEST 3: MIDDLE NODE
  task automatic test_middle();
    localparam int GROUPS = 2;
    localparam int SYMBOLS = 2;
    localparam int TONES = 48 * GROUPS * SYMBOLS;
    logic [63:0] inverse [GROUPS][36];
    logic [7:0]  inverse_exp [GROUPS];
    int          expect_missing;

    reset_all(ROLE_MIDDLE, GROUPS, SYMBOLS);
    gap_percent = 30;
    make_gram(GROUPS);
    make_tones(TONES);

    // Gram step: the upstream sum of group 1 waits for the local group.
    write_local_gram(0);
    gram_groups_done = 7'd1;
    send_up_gram(GROUPS);
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 18; k++) begin
        dn_expect.push_back('{gram_add(gram_beat(local_gram[g], k), gram_beat(up_gram[g], k)),
                              {5'(k), 1'b0, 2'd0}, k == 17});
      end
    end
    repeat (200) @(negedge clk);
    if (dn_seen != 18 && !bad_expect) fail($sformatf("%0d dn_tx beats before local group 1, expected 18", dn_seen));
    write_local_gram(1);
    gram_groups_done = 7'd2;
    wait (dn_expect.size() == 0);

    // Inverse return: written into the bank and forwarded upstream.
    for (int g = 0; g < GROUPS; g++) begin
      inverse_exp[g] = 8'($urandom_range(127) - 64);
      for (int e = 0; e < 36; e++) inverse[g][e] = {32'd0, inverse_exp[g], 24'($urandom)};
      for (int k = 0; k < 9; k++) begin
        beat_t b;
        b.data = '0;
        for (int j = 0; j < 4; j++) b.data[24*j +: 24] = inverse[g][4*k+j][23:0];
        b.data[103:96] = inverse_exp[g];
        b.user = {5'(k), 1'b0, 2'd1};
        b.last = (k == 8);
        dn_rx_queue.push_back(b);
        up_expect.push_back(b);
      end
    end
    wait (inverse_groups_done == 7'(GROUPS));
    wait (up_expect.size() == 0);
    for (int g = 0; g < GROUPS; g++) begin
      for (int e = 0; e < 36; e++) begin
        logic [63:0] word;
        mac_read(g, e, word);
        if (word !== inverse[g][e]) fail($sformatf("inverse group %0d entry %0d: %h expected %h", g, e, word, inverse[g][e]));
      end
    end

    // Data step with missing, marked and cut tones.
    expect_missing = 0;
    for (int t = 0; t < TONES; t++) begin
      int tone;
      tone = t % (48 * GROUPS);
      partial_queue.push_back(local_tone[t]);
      if (t == 5 || t == 20 || t == 21 || t == 41 || t == 110) begin
        // missing upstream: sent alone with the error mark
        dn_expect.push_back(data_beat(local_tone[t], tone, 0, 1'b1));
        dn_expect.push_back(data_beat(local_tone[t], tone, 1, 1'b1));
        expect_missing++;
      end else if (t == 40) begin
        // upstream beat 1 lost: beat 0 summed, beat 1 alone with the mark
        up_queue.push_back(data_beat(up_tone[t], tone, 0, 1'b0));
        dn_expect.push_back(data_beat(tone_add(local_tone[t], up_tone[t]), tone, 0, 1'b0));
        dn_expect.push_back(data_beat(local_tone[t], tone, 1, 1'b1));
        expect_missing++;
      end else begin
        logic mark;
        mark = (t == 30);
        if (t == 41 + 1) begin
          // beats of tone 41 broken: beat 0 after a lost beat 1, then its own beat 1
          up_queue.push_back(data_beat(up_tone[41], 41, 0, 1'b0));
          up_queue.push_back(data_beat(up_tone[41], 41, 1, 1'b0));
        end
        up_queue.push_back(data_beat(up_tone[t], tone, 0, mark));
        up_queue.push_back(data_beat(up_tone[t], tone, 1, mark));
        dn_expect.push_back(data_beat(tone_add(local_tone[t], up_tone[t]), tone, 0, mark));
        dn_expect.push_back(data_beat(tone_add(local_tone[t], up_tone[t]), tone, 1, mark));
        if (mark) expect_missing++;
      end
    end
    if (bad_expect) dn_expect[7].data[5] = ~dn_expect[7].data[5];
    fork
      wait (dn_expect.size() == 0);
      begin
        repeat (20000) @(negedge clk);
        fail("middle data step did not finish");
      end
    join_any
    disable fork;
    repeat (10) @(negedge clk);
    if (missing_events != expect_missing) fail($sformatf("%0d tone-missing events, expected %0d", missing_events, expect_missing));
    if (framing_events != 1) fail($sformatf("%0d framing events, expected 1", framing_events));
    if (slot_done_count != 1) fail($sformatf("%0d slot-done pulses, expected 1", slot_done_count));
    if (!chain_idle) fail("chain adder not idle after the slot");
    $display("middle node: %0d dn_tx beats, %0d up_tx beats checked, %0d tone-missing events", dn_seen, up_seen,
             missing_events);
  endtask

  // TEST 4: TAIL NODE
  task automatic test_tail();
    localparam int GROUPS = 2;
    localparam int SYMBOLS = 1;
    localparam int TONES = 48 * GROUPS * SYMBOLS;
    int expect_missing;

    reset_all(ROLE_TAIL, GROUPS, SYMBOLS);
    gap_percent = 20;
    make_gram(GROUPS);
    make_tones(TONES);

    // Gram step: sums written back over the local groups.
    write_local_gram(0);
    write_local_gram(1);
    gram_groups_done = 7'd2;
    send_up_gram(GROUPS);
    fork
      wait (sum_groups_done == 7'(GROUPS));
      begin
        repeat (5000) @(negedge clk);
        fail("tail sums not complete");
      end
    join_any
    disable fork;
    repeat (4) @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      for (int e = 0; e < 36; e++) begin
        logic [63:0] word, expected;
        mac_read(g, e, word);
        expected = {sat32(local_gram[g][e][63:32], up_gram[g][e][63:32]), sat32(local_gram[g][e][31:0], up_gram[g][e][31:0])};
        if (bad_expect && g == 1 && e == 7) expected[0] = ~expected[0];
        if (word !== expected) fail($sformatf("sum group %0d entry %0d: %h expected %h", g, e, word, expected));
      end
    end

    // Solver: exponents into the table, inverse stream passed upstream, count followed.
    exponent[0] = 7'h7d;
    exponent[1] = 7'h3f;
    for (int g = 0; g < GROUPS; g++) begin
      @(negedge clk);
      exponent_we = 1'b1;
      exponent_group = 6'(g);
      exponent_value = {exponent[g][6], exponent[g]};
    end
    @(negedge clk);
    exponent_we = 1'b0;
    for (int k = 0; k < 9; k++) begin
      beat_t b;
      b = '{{24'd0, 8'h7d, 96'($urandom) << k}, {5'(k), 1'b0, 2'd1}, k == 8};
      inverse_queue.push_back(b);
      up_expect.push_back(b);
    end
    solve_groups_done = 7'd2;
    wait (up_expect.size() == 0);
    repeat (3) @(negedge clk);
    if (inverse_groups_done != 7'd2) fail("inverse count does not follow the solver at the tail");

    // Data step to the equalized output.
    expect_missing = 0;
    for (int t = 0; t < TONES; t++) begin
      logic [255:0] sum;
      logic mark;
      partial_queue.push_back(local_tone[t]);
      mark = 1'b0;
      if (t == 7 || t == 60) begin
        sum = local_tone[t];
        mark = 1'b1;
      end else begin
        mark = (t == 10);
        up_queue.push_back(data_beat(up_tone[t], t, 0, mark));
        up_queue.push_back(data_beat(up_tone[t], t, 1, mark));
        sum = tone_add(local_tone[t], up_tone[t]);
      end
      if (mark) expect_missing++;
      for (int b = 0; b < 4; b++) begin
        eq_expect.push_back('{sum[64*b +: 64], {mark, exponent[t / 48]}, b == 3});
      end
    end
    fork
      wait (eq_expect.size() == 0);
      begin
        repeat (20000) @(negedge clk);
        fail("tail data step did not finish");
      end
    join_any
    disable fork;
    repeat (10) @(negedge clk);
    if (dn_seen != 0) fail("tail sent on dn_tx");
    if (missing_events != expect_missing) fail($sformatf("%0d tone-missing events, expected %0d", missing_events, expect_missing));
    if (slot_done_count != 1) fail($sformatf("%0d slot-done pulses, expected 1", slot_done_count));
    if (!chain_idle) fail("chain adder not idle after the slot");
    $display("tail node: %0d sums read back, %0d eq beats checked, %0d tone-missing events", 36 * GROUPS, eq_seen,
             missing_events);
  endtask

  // TEST 5: ABORTED GRAM PACKET AT A MIDDLE NODE
  task automatic test_gram_abort();
    reset_all(ROLE_MIDDLE, 1, 1);
    gap_percent = 25;
    make_gram(1);
    make_tones(48);
    write_local_gram(0);
    gram_groups_done = 7'd1;

    // Beats 5 to 17 of the first packet are abort beats; the group comes again whole.
    for (int k = 0; k < 18; k++) begin
      if (k < 5) begin
        up_queue.push_back('{gram_beat(up_gram[0], k), {5'(k), 1'b0, 2'd0}, 1'b0});
        dn_expect.push_back('{gram_add(gram_beat(local_gram[0], k), gram_beat(up_gram[0], k)), {5'(k), 1'b0, 2'd0}, 1'b0});
      end else begin
        up_queue.push_back('{128'd0, {5'(k), 1'b1, 2'd0}, k == 17});
        dn_expect.push_back('{128'd0, {5'(k), 1'b1, 2'd0}, k == 17});
      end
    end
    send_up_gram(1);
    for (int k = 0; k < 18; k++) begin
      dn_expect.push_back('{gram_add(gram_beat(local_gram[0], k), gram_beat(up_gram[0], k)), {5'(k), 1'b0, 2'd0}, k == 17});
    end
    for (int t = 0; t < 48; t++) begin
      partial_queue.push_back(local_tone[t]);
      up_queue.push_back(data_beat(up_tone[t], t, 0, 1'b0));
      up_queue.push_back(data_beat(up_tone[t], t, 1, 1'b0));
      dn_expect.push_back(data_beat(tone_add(local_tone[t], up_tone[t]), t, 0, 1'b0));
      dn_expect.push_back(data_beat(tone_add(local_tone[t], up_tone[t]), t, 1, 1'b0));
    end
    fork
      wait (dn_expect.size() == 0);
      begin
        repeat (10000) @(negedge clk);
        fail("aborted Gram test did not finish");
      end
    join_any
    disable fork;
    repeat (10) @(negedge clk);
    if (framing_events != 0) fail("abort beats counted as a framing error");
    if (slot_done_count != 1) fail($sformatf("%0d slot-done pulses, expected 1", slot_done_count));
    $display("aborted Gram packet: %0d dn_tx beats checked", dn_seen);
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    gap_percent = 0;
    bank_reads_checked = 0;
    bad_expect = $test$plusargs("bad_expect");
    bank_alone = 1'b0;
    align_alone = 1'b0;
    dn_seen = 0;
    up_seen = 0;
    eq_seen = 0;
    test_gram_bank();
    test_align_buf();
    dn_seen = 0;
    up_seen = 0;
    test_middle();
    dn_seen = 0;
    up_seen = 0;
    eq_seen = 0;
    test_tail();
    dn_seen = 0;
    test_gram_abort();
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL: timeout");
    $finish;
  end

endmodule
