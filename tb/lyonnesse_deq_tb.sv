`timescale 1ns/1ps
// Self-checking top-level testbench of the equalizer node, driven and observed at its ports.
module lyonnesse_deq_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_ROLE        = 12'h004;
  localparam logic [11:0] REG_GROUPS      = 12'h008;
  localparam logic [11:0] REG_SYMBOLS     = 12'h00C;
  localparam logic [11:0] REG_NOISE_VAR   = 12'h010;
  localparam logic [11:0] REG_PIVOT_FLOOR = 12'h014;
  localparam logic [11:0] REG_SHIFTS      = 12'h018;
  localparam logic [11:0] REG_COMMIT      = 12'h01C;
  localparam logic [11:0] REG_CLK_SWITCH  = 12'h020;
  localparam logic [11:0] REG_STATUS      = 12'h024;
  localparam logic [11:0] REG_EVENTS      = 12'h028;
  localparam logic [11:0] REG_SLOTS       = 12'h02C;

  localparam int STATUS_CLK_SOURCE   = 0;
  localparam int STATUS_SWITCH_BUSY  = 1;
  localparam int STATUS_FAST_PRESENT = 2;
  localparam int STATUS_SLOW_PRESENT = 3;
  localparam int STATUS_CORE_IDLE    = 4;
  localparam int STATUS_FE_RESYNC    = 5;

  localparam int EVENT_SWITCH_REFUSED = 0;
  localparam int EVENT_SWITCH_DONE    = 1;
  localparam int EVENT_PIVOT_FLOOR    = 2;
  localparam int EVENT_TONE_MISSING   = 3;
  localparam int EVENT_FRAMING        = 4;
  localparam int EVENT_LINK_RESET_UP  = 5;
  localparam int EVENT_LINK_RESET_DN  = 6;
  localparam int EVENT_CORE_RESET     = 7;

  localparam logic [1:0] ROLE_MIDDLE = 2'd0;
  localparam logic [1:0] ROLE_HEAD   = 2'd1;
  localparam logic [1:0] ROLE_TAIL   = 2'd2;
  localparam logic [1:0] ROLE_SINGLE = 2'd3;

  localparam int KIND_GRAM    = 0;
  localparam int KIND_INVERSE = 1;
  localparam int KIND_DATA    = 2;

  localparam int DEPTH = 32768;

  // CLOCKS
  realtime fast_period = 1.0;
  realtime slow_period = 2.0345;
  realtime link_period = 2.56;
  realtime hclk_period = 4.0;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic clk_up   = 1'b0;
  logic clk_dn   = 1'b0;
  logic hclk     = 1'b0;
  bit   fast_running = 1;
  bit   slow_running = 1;
  bit   up_running = 1;
  bit   dn_running = 1;

  bit   hclk_running = 1;
  bit   seeded = 0;

  // Each clock starts at a random phase and restarts at a random phase after a stop.
  initial begin
    wait (seeded);
    #($urandom_range(999) * fast_period / 1000.0);
    forever begin
      if (fast_running) begin
        clk_fast = 1'b1;
        #(fast_period / 2.0);
        clk_fast = 1'b0;
        #(fast_period - fast_period / 2.0);
      end else begin
        #(fast_period * (1 + $urandom_range(99) / 100.0));
      end
    end
  end

  initial begin
    wait (seeded);
    #($urandom_range(999) * slow_period / 1000.0);
    forever begin
      if (slow_running) begin
        clk_slow = 1'b1;
        #(slow_period / 2.0);
        clk_slow = 1'b0;
        #(slow_period - slow_period / 2.0);
      end else begin
        #(slow_period * (1 + $urandom_range(99) / 100.0));
      end
    end
  end

  initial begin
    wait (seeded);
    #($urandom_range(999) * link_period / 1000.0);
    forever begin
      if (up_running) begin
        clk_up = 1'b1;
        #(link_period / 2.0);
        clk_up = 1'b0;
        #(link_period - link_period / 2.0);
      end else begin
        #(link_period * (1 + $urandom_range(99) / 100.0));
      end
    end
  end

  initial begin
    wait (seeded);
    #($urandom_range(999) * link_period / 1000.0);
    forever begin
      if (dn_running) begin
        clk_dn = 1'b1;
        #(link_period / 2.0);
        clk_dn = 1'b0;
        #(link_period - link_period / 2.0);
      end else begin
        #(link_period * (1 + $urandom_range(99) / 100.0));
      end
    end
  end

  initial begin
    wait (seeded);
    #($urandom_range(999) * hclk_period / 1000.0);
    forever begin
      if (hclk_running) begin
        hclk = 1'b1;
        #(hclk_period / 2.0);
        hclk = 1'b0;
        #(hclk_period - hclk_period / 2.0);
      end else begin
        #(hclk_period);
      end
    end
  end

  // PORTS
  logic         clk_core_out;
  logic         rst_core_n = 1'b1;
  logic         rst_up_n = 1'b1;
  logic         rst_dn_n = 1'b1;
  logic         rst_ahb_n = 1'b1;

  logic [95:0]  fe_tdata;
  logic [7:0]   fe_tuser;
  logic         fe_tlast;
  logic         fe_tvalid;
  logic         fe_tready;

  logic [63:0]  eq_tdata;
  logic [7:0]   eq_tuser;
  logic         eq_tlast;
  logic         eq_tvalid;
  logic         eq_tready;

  logic [127:0] up_rx_tdata;
  logic [7:0]   up_rx_tuser;
  logic         up_rx_tlast;
  logic         up_rx_tvalid;
  logic         up_rx_tready;
  logic [127:0] up_tx_tdata;
  logic [7:0]   up_tx_tuser;
  logic         up_tx_tlast;
  logic         up_tx_tvalid;
  logic         up_tx_tready;

  logic [127:0] dn_tx_tdata;
  logic [7:0]   dn_tx_tuser;
  logic         dn_tx_tlast;
  logic         dn_tx_tvalid;
  logic         dn_tx_tready;
  logic [127:0] dn_rx_tdata;
  logic [7:0]   dn_rx_tuser;
  logic         dn_rx_tlast;
  logic         dn_rx_tvalid;
  logic         dn_rx_tready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lyonnesse_deq dut (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .clk_up        (clk_up),
    .clk_dn        (clk_dn),
    .hclk          (hclk),
    .clk_core_out  (clk_core_out),
    .rst_core_n    (rst_core_n),
    .rst_up_n      (rst_up_n),
    .rst_dn_n      (rst_dn_n),
    .rst_ahb_n     (rst_ahb_n),
    .fe_tdata      (fe_tdata),
    .fe_tuser      (fe_tuser),
    .fe_tlast      (fe_tlast),
    .fe_tvalid     (fe_tvalid),
    .fe_tready     (fe_tready),
    .eq_tdata      (eq_tdata),
    .eq_tuser      (eq_tuser),
    .eq_tlast      (eq_tlast),
    .eq_tvalid     (eq_tvalid),
    .eq_tready     (eq_tready),
    .up_rx_tdata   (up_rx_tdata),
    .up_rx_tuser   (up_rx_tuser),
    .up_rx_tlast   (up_rx_tlast),
    .up_rx_tvalid  (up_rx_tvalid),
    .up_rx_tready  (up_rx_tready),
    .up_tx_tdata   (up_tx_tdata),
    .up_tx_tuser   (up_tx_tuser),
    .up_tx_tlast   (up_tx_tlast),
    .up_tx_tvalid  (up_tx_tvalid),
    .up_tx_tready  (up_tx_tready),
    .dn_tx_tdata   (dn_tx_tdata),
    .dn_tx_tuser   (dn_tx_tuser),
    .dn_tx_tlast   (dn_tx_tlast),
    .dn_tx_tvalid  (dn_tx_tvalid),
    .dn_tx_tready  (dn_tx_tready),
    .dn_rx_tdata   (dn_rx_tdata),
    .dn_rx_tuser   (dn_rx_tuser),
    .dn_rx_tlast   (dn_rx_tlast),
    .dn_rx_tvalid  (dn_rx_tvalid),
    .dn_rx_tready  (dn_rx_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STREAM ENDS
  deq_tb_axis_source #(.DATA(96), .DEPTH(DEPTH)) fe_source (
    .clk    (clk_core_out),
    .tdata  (fe_tdata),
    .tuser  (fe_tuser),
    .tlast  (fe_tlast),
    .tvalid (fe_tvalid),
    .tready (fe_tready)
  );

  deq_tb_axis_source #(.DATA(128), .DEPTH(DEPTH)) up_source (
    .clk    (clk_up),
    .tdata  (up_rx_tdata),
    .tuser  (up_rx_tuser),
    .tlast  (up_rx_tlast),
    .tvalid (up_rx_tvalid),
    .tready (up_rx_tready)
  );

  deq_tb_axis_source #(.DATA(128), .DEPTH(DEPTH)) dn_source (
    .clk    (clk_dn),
    .tdata  (dn_rx_tdata),
    .tuser  (dn_rx_tuser),
    .tlast  (dn_rx_tlast),
    .tvalid (dn_rx_tvalid),
    .tready (dn_rx_tready)
  );

  // The stream rules hold once the first reset has been applied, because
  // the design's registers may start at any value.
  bit reset_applied = 1'b0;

  deq_tb_axis_sink #(.DATA(128), .DEPTH(DEPTH), .NAME("dn_tx")) dn_sink (
    .clk      (clk_dn),
    .rules_on (rst_dn_n && reset_applied),
    .tdata    (dn_tx_tdata),
    .tuser    (dn_tx_tuser),
    .tlast    (dn_tx_tlast),
    .tvalid   (dn_tx_tvalid),
    .tready   (dn_tx_tready)
  );

  deq_tb_axis_sink #(.DATA(128), .DEPTH(DEPTH), .NAME("up_tx")) up_sink (
    .clk      (clk_up),
    .rules_on (rst_up_n && reset_applied),
    .tdata    (up_tx_tdata),
    .tuser    (up_tx_tuser),
    .tlast    (up_tx_tlast),
    .tvalid   (up_tx_tvalid),
    .tready   (up_tx_tready)
  );

  deq_tb_axis_sink #(.DATA(64), .DEPTH(DEPTH), .NAME("eq")) eq_sink (
    .clk      (clk_core_out),
    .rules_on (rst_core_n && reset_applied),
    .tdata    (eq_tdata),
    .tuser    (eq_tuser),
    .tlast    (eq_tlast),
    .tvalid   (eq_tvalid),
    .tready   (eq_tready)
  );

  deq_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (rst_ahb_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  deq_tb_clock_monitor clock_monitor (
    .clk_core_out (clk_core_out),
    .clk_fast     (clk_fast),
    .clk_slow     (clk_slow)
  );

  realtime slot_limit = 90000.0;  // longest wait for one case or slot

  // FAILURES
  int    errors = 0;
  string test_name;
  string test_list;
  int    test_start;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("BENCH FAIL: %s at %0.3f ns: %s", test_name, $realtime, text);
  endtask

  function automatic int all_errors();
    return errors + dn_sink.errors + up_sink.errors + eq_sink.errors
           + ahb.errors + clock_monitor.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = all_errors();
    dn_sink.summary();
    up_sink.summary();
    eq_sink.summary();
    $display("%s ended at %0.0f ns; clk_core_out phases: shortest high %0.3f ns, shortest low %0.3f ns",
             test_name, $realtime, clock_monitor.shortest_high, clock_monitor.shortest_low);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d failed checks", test_name, total);
      $error("%s: %0d failed checks", test_name, total);
    end
    $finish;
  endtask

  // PORT RESET RULES
  // A port whose logic is in reset must refuse beats and offer none. The first edge after the reset
  // asserts is exempt, because logic that resets synchronously clears on that edge.
  bit core_reset_seen = 0;
  bit up_reset_seen = 0;
  bit dn_reset_seen = 0;

  always @(posedge clk_core_out) begin
    if (core_reset_seen && !rst_core_n && fe_tready)
      fail("fe_tready high while rst_core_n is asserted");
    if (core_reset_seen && !rst_core_n && eq_tvalid)
      fail("eq_tvalid high while rst_core_n is asserted");
    core_reset_seen = !rst_core_n;
  end

  always @(posedge clk_up) begin
    if (up_reset_seen && !rst_up_n && up_rx_tready)
      fail("up_rx_tready high while rst_up_n is asserted");
    if (up_reset_seen && !rst_up_n && up_tx_tvalid)
      fail("up_tx_tvalid high while rst_up_n is asserted");
    up_reset_seen = !rst_up_n;
  end

  always @(posedge clk_dn) begin
    if (dn_reset_seen && !rst_dn_n && dn_rx_tready)
      fail("dn_rx_tready high while rst_dn_n is asserted");
    if (dn_reset_seen && !rst_dn_n && dn_tx_tvalid)
      fail("dn_tx_tvalid high while rst_dn_n is asserted");
    dn_reset_seen = !rst_dn_n;
  end

  // AHB ACCESS
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    ahb.write(addr, data, error);
    if (error)
      fail($sformatf("ERROR response to a write of %h at %h", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb.read(addr, data, error);
    if (error)
      fail($sformatf("ERROR response to a read at %h", addr));
  endtask

  // Polls a register until the masked value matches; fails after the time limit.
  task automatic reg_wait(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input realtime limit, input string what);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    forever begin
      reg_read(addr, data);
      if ((data & mask) == value)
        break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: register %h reads %h after %0.1f ns", what, addr, data, limit));
        break;
      end
    end
  endtask

  // CASE DATA
  logic [31:0] case_config [16];
  string       case_name;
  string       case_root = "tests/cases/";
  int          case_copies;
  int          case_slots;
  int          fe_per_slot;
  int          up_per_slot;
  int          dn_per_slot;
  int          dn_tx_per_slot;
  int          up_tx_per_slot;
  int          eq_per_slot;
  int          data_tones_per_slot;

  task automatic load_case(input string name, input int copies = 1);
    string folder;
    folder = {case_root, name, "/"};
    for (int i = 0; i < 16; i++)
      case_config[i] = 32'h0;
    $readmemh({folder, "config.hex"}, case_config, 0, 14);
    case_name = name;
    case_copies = copies;
    fe_source.paused = 1;
    up_source.paused = 1;
    dn_source.paused = 1;

    fe_source.load({folder, "fe.hex"}, case_config[6]);
    up_source.load({folder, "up_rx.hex"}, case_config[7]);
    dn_source.load({folder, "dn_rx.hex"}, case_config[8]);
    dn_sink.load({folder, "dn_tx.hex"}, case_config[9]);
    up_sink.load({folder, "up_tx.hex"}, case_config[10]);
    eq_sink.load({folder, "eq.hex"}, case_config[11]);
    for (int copy = 1; copy < copies; copy++) begin
      fe_source.append_copy(0, case_config[6]);
      up_source.append_copy(0, case_config[7]);
      dn_source.append_copy(0, case_config[8]);
      dn_sink.append_copy(0, case_config[9]);
      up_sink.append_copy(0, case_config[10]);
      eq_sink.append_copy(0, case_config[11]);
    end

    case_slots = case_config[12] * copies;
    if (case_config[12] == 0)
      $fatal(1, "case %s has no slots", name);
    fe_per_slot = case_config[6] / case_config[12];
    up_per_slot = case_config[7] / case_config[12];
    dn_per_slot = case_config[8] / case_config[12];
    dn_tx_per_slot = case_config[9] / case_config[12];
    up_tx_per_slot = case_config[10] / case_config[12];
    eq_per_slot = case_config[11] / case_config[12];
    data_tones_per_slot = case_config[2] * 48 * case_config[1];
    $display("case %s: role %0d, %0d groups, %0d symbols, %0d slots, %0s clock, beats fe %0d up_rx %0d dn_rx %0d dn_tx %0d up_tx %0d eq %0d",
             name, case_config[0], case_config[1], case_config[2], case_slots,
             case_config[13] ? "fast" : "slow", fe_source.count, up_source.count, dn_source.count,
             dn_sink.expect_count, up_sink.expect_count, eq_sink.expect_count);
    prepare_gating();
  endtask

  // STREAM GATING
  // The bench stands in for the rest of the chain. An upstream data tone is offered a set number of
  // tone periods after the node took the samples of the same tone, as when the upstream node starts
  // its data later, and an inverse group only after its Gram group has left on dn_tx. A negative
  // lead lets upstream run that many tones ahead instead.
  int  up_tone [DEPTH];      // data tone of up_rx beat i, -1 for other packets
  int  up_slot_end [DEPTH];  // data tones up to the end of that tone's slot
  int  dn_need [DEPTH];      // dn_tx Gram groups that must have left before dn_rx beat i
  int  tone_lead = 8;
  bit  hold_data_for_stall = 0;  // keep upstream data back until the front end stalls
  bit  stall_seen = 0;
  int  lead_at_release;
  int  fe_data_taken;
  realtime fe_data_time [DEPTH];  // when the node took each data beat
  int  fe_seen;
  int  fe_pause_at = -1;
  int  dn_gram_left;
  bit  dn_hold = 0;
  int  slots_open;
  int  up_pointer;
  int  dn_pointer;
  bit  gating_on = 0;

  task automatic prepare_gating();
    int tone;
    int group;
    int running;
    tone = 0;
    for (int i = 0; i < up_source.count; i++) begin
      logic [7:0] user;
      user = up_source.user_of(i);
      up_tone[i] = -1;
      up_slot_end[i] = 0;
      if (user[1:0] == KIND_DATA) begin
        up_tone[i] = tone;
        up_slot_end[i] = (tone / data_tones_per_slot + 1) * data_tones_per_slot;
        if (up_source.last_of(i))
          tone = tone + 1;
      end
    end

    running = 0;
    group = 0;
    for (int i = 0; i < dn_source.count; i++) begin
      logic [7:0] user;
      user = dn_source.user_of(i);
      if (user[1:0] == KIND_INVERSE && group + 1 > running)
        running = group + 1;
      if (user[1:0] == KIND_INVERSE && dn_source.last_of(i))
        group = group + 1;
      dn_need[i] = running;
    end

    fe_data_taken = 0;
    fe_seen = 0;
    dn_gram_left = 0;
    up_pointer = 0;
    dn_pointer = 0;
    stall_seen = 0;
    lead_at_release = -1;
    slots_open = 1 << 20;
    gating_on = 1;
  endtask

  function automatic realtime core_period();
    return case_config[13][0] ? fast_period : slow_period;
  endfunction

  function automatic bit upstream_allowed(input int index);
    int need;
    if (up_tone[index] < 0)
      return 1;
    if (hold_data_for_stall)
      return stall_seen || fe_data_taken >= data_tones_per_slot * case_slots;
    if (tone_lead >= 0) begin
      if (up_tone[index] >= fe_data_taken)
        return 0;
      return $realtime >= fe_data_time[up_tone[index]] + tone_lead * 8 * core_period();
    end
    need = up_tone[index] + 1 + tone_lead;
    if (need > up_slot_end[index])
      need = up_slot_end[index];
    return need <= fe_data_taken;
  endfunction

  function automatic int slot_cap(input int per_slot, input int count);
    longint cap;
    cap = longint'(per_slot) * slots_open;
    return (cap > count) ? count : int'(cap);
  endfunction

  always #1
    update_gating();

  task automatic update_gating();
    if (gating_on) begin
      while (fe_seen < fe_source.sent) begin
        logic [7:0] user;
        user = fe_source.user_of(fe_seen);
        if (!user[0]) begin
          fe_data_time[fe_data_taken] = fe_source.accept_time[fe_seen];
          fe_data_taken = fe_data_taken + 1;
        end
        fe_seen = fe_seen + 1;
      end
      if (fe_pause_at >= 0 && fe_data_taken >= fe_pause_at)
        fe_source.paused = 1;
      while (up_pointer < up_source.count && upstream_allowed(up_pointer))
        up_pointer = up_pointer + 1;
      while (!dn_hold && dn_pointer < dn_source.count && dn_need[dn_pointer] <= dn_gram_left)
        dn_pointer = dn_pointer + 1;
      fe_source.limit = slot_cap(fe_per_slot, fe_source.count);
      up_source.limit = min_int(up_pointer, slot_cap(up_per_slot, up_source.count));
      dn_source.limit = min_int(dn_pointer, slot_cap(dn_per_slot, dn_source.count));
    end
  endtask

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // A Gram packet closed with abort beats does not count, because the downstream node drops it.
  bit dn_gram_aborted = 0;

  always @(posedge clk_dn)
    if (dn_tx_tvalid && dn_tx_tready && dn_tx_tuser[1:0] == KIND_GRAM) begin
      if (dn_tx_tuser[2] && dn_tx_tdata == '0)
        dn_gram_aborted = 1;
      if (dn_tx_tlast && !dn_gram_aborted)
        dn_gram_left = dn_gram_left + 1;
      if (dn_tx_tlast)
        dn_gram_aborted = 0;
    end

  // A full alignment buffer shows as the front end refusing data beats for a long time.
  int fe_refused_cycles = 0;
  always @(posedge clk_core_out) begin
    if (fe_tvalid && !fe_tready && !fe_tuser[0] && fe_data_taken > 0)
      fe_refused_cycles = fe_refused_cycles + 1;
    else
      fe_refused_cycles = 0;
    if (hold_data_for_stall && !stall_seen && fe_refused_cycles >= 200) begin
      stall_seen = 1;
      lead_at_release = fe_data_taken;
    end
  end

  // CONFIGURATION
  task automatic configure_node(input bit switch_clock = 1);
    logic [31:0] data;
    reg_write(REG_ROLE, case_config[0]);
    reg_write(REG_GROUPS, case_config[1]);
    reg_write(REG_SYMBOLS, case_config[2]);
    reg_write(REG_NOISE_VAR, case_config[3]);
    reg_write(REG_PIVOT_FLOOR, case_config[4]);
    reg_write(REG_SHIFTS, case_config[5]);
    reg_write(REG_COMMIT, 32'h1);
    reg_wait(REG_COMMIT, 32'h1, 32'h0, 2000.0, "COMMIT taken");
    if (switch_clock) begin
      reg_read(REG_STATUS, data);
      if (data[STATUS_CLK_SOURCE] != case_config[13][0])
        switch_clock_to(case_config[13][0], 0);
    end
  endtask

  // SWITCH RECORDS
  // The switch run prints one line a request, and for an accepted switch one more line with the
  // beats of the traffic after it, at the next accepted request or at the end of the run.
  bit      switch_records = 0;
  realtime switch_written;
  real     switch_fast_phase;
  real     switch_slow_phase;
  int      watch_wrong;
  int      traffic_switch = 0;  // switch whose traffic is counted, 0 for none
  int      traffic_eq;
  int      traffic_dn;
  int      traffic_up;
  int      traffic_mismatched;

  task automatic request_switch(input bit fast);
    clock_monitor.window_open();
    reg_write(REG_CLK_SWITCH, {31'h0, fast});
    switch_written = ahb.list_done_time[0];
    switch_fast_phase = clock_monitor.phase_at(1, switch_written, fast_period);
    switch_slow_phase = clock_monitor.phase_at(0, switch_written, slow_period);
  endtask

  function automatic int beats_missing(input int received, input int per_slot, input int expected);
    int due;
    due = slot_cap(per_slot, expected);
    return (due > received) ? due - received : 0;
  endfunction

  task automatic traffic_close();
    int mismatched;
    int missing;
    if (traffic_switch == 0)
      return;
    mismatched = eq_sink.mismatches + dn_sink.mismatches + up_sink.mismatches - traffic_mismatched;
    missing = beats_missing(eq_sink.count - eq_sink.compare_base, eq_per_slot, eq_sink.expect_count)
            + beats_missing(dn_sink.count - dn_sink.compare_base, dn_tx_per_slot, dn_sink.expect_count)
            + beats_missing(up_sink.count - up_sink.compare_base, up_tx_per_slot, up_sink.expect_count);
    $display("SWITCH TRAFFIC %0d eq=%0d dn_tx=%0d up_tx=%0d mismatched=%0d missing=%0d slots=%0d",
             traffic_switch, eq_sink.count - traffic_eq, dn_sink.count - traffic_dn,
             up_sink.count - traffic_up, mismatched, missing, slots_open);
    traffic_switch = 0;
  endtask

  task automatic traffic_open();
    traffic_switch = clock_monitor.window_number;
    traffic_eq = eq_sink.count;
    traffic_dn = dn_sink.count;
    traffic_up = up_sink.count;
    traffic_mismatched = eq_sink.mismatches + dn_sink.mismatches + up_sink.mismatches;
  endtask

  // Closes the switch window and prints its line; cycles and wrong edges are -1 where they do not apply
  task automatic switch_record(input string result, input bit fast, input real cycles, input int wrong);
    logic [31:0] status;
    logic [31:0] events;
    reg_read(REG_STATUS, status);
    reg_read(REG_EVENTS, events);
    clock_monitor.window_close();
    $display("SWITCH RECORD %0d %s to=%s request_ns=%0.3f fast_phase=%0.3f slow_phase=%0.3f cycles=%0.3f wrong_edges=%0d out_high_ns=%0.3f out_low_ns=%0.3f status=%02h events=%02h",
             clock_monitor.window_number, result, fast ? "fast" : "slow", switch_written,
             switch_fast_phase, switch_slow_phase, cycles, wrong,
             clock_monitor.window_high, clock_monitor.window_low, status[7:0], events[7:0]);
  endtask

  // Writes CLK_SWITCH and measures, from the hclk edge of the write to the first clk_core_out
  // edge of the new source, in cycles of clk_slow.
  realtime worst_switch_cycles = 0;

  task automatic switch_clock_to(input bit fast, input bit measure);
    realtime written;
    realtime seen;
    bit      arrived;
    if (switch_records)
      traffic_close();
    request_switch(fast);
    written = switch_written;
    arrived = 0;
    // The inner fork keeps disable fork away from threads that the run started before.
    fork
      begin
        fork
          begin
            forever begin
              @(posedge clk_core_out);
              #0.002;
              if (clock_monitor.last_source == (fast ? clock_monitor.SOURCE_FAST : clock_monitor.SOURCE_SLOW)) begin
                seen = clock_monitor.last_rise;
                arrived = 1;
                break;
              end
            end
          end
          #(40 * slow_period);
        join_any
        disable fork;
      end
    join
    if (!arrived) begin
      fail($sformatf("no clk_core_out edge from the %s clock within 40 slow cycles of the switch",
                     fast ? "fast" : "slow"));
    end else if (measure) begin
      realtime cycles;
      cycles = (seen - written) / slow_period;
      $display("switch to %s: %0.2f clk_slow cycles from the CLK_SWITCH write to the first edge",
               fast ? "fast" : "slow", cycles);
      if (cycles > worst_switch_cycles)
        worst_switch_cycles = cycles;
      if (cycles > 6.0)
        fail($sformatf("switch to %s took %0.2f clk_slow cycles", fast ? "fast" : "slow", cycles));
    end
    reg_wait(REG_STATUS, 32'h1 << STATUS_CLK_SOURCE, {31'h0, fast} << STATUS_CLK_SOURCE, 400.0,
             "STATUS.CLK_SOURCE after a switch");
    if (switch_records) begin
      switch_record("accepted", fast, arrived ? (seen - written) / slow_period : -1.0, -1);
      traffic_open();
    end
    clock_monitor.window_close();
  endtask

  // RUNNING CASES
  task automatic release_streams(input int fe_gap, input int link_gap, input int stall);
    fe_source.gap_percent = fe_gap;
    up_source.gap_percent = link_gap;
    dn_source.gap_percent = link_gap;
    dn_sink.stall_percent = stall;
    up_sink.stall_percent = stall;
    eq_sink.stall_percent = stall;
    update_gating();
    fe_source.paused = 0;
    up_source.paused = 0;
    dn_source.paused = 0;
  endtask

  function automatic bit slots_delivered(input int slots);
    return fe_source.sent >= min_int(fe_per_slot * slots, fe_source.count)
        && up_source.sent >= min_int(up_per_slot * slots, up_source.count)
        && dn_source.sent >= min_int(dn_per_slot * slots, dn_source.count)
        && dn_sink.count - dn_sink.compare_base >= min_int(dn_tx_per_slot * slots, dn_sink.expect_count)
        && up_sink.count - up_sink.compare_base >= min_int(up_tx_per_slot * slots, up_sink.expect_count)
        && eq_sink.count - eq_sink.compare_base >= min_int(eq_per_slot * slots, eq_sink.expect_count);
  endfunction

  task automatic wait_slots(input int slots, input realtime limit);
    realtime start;
    start = $realtime;
    while (!slots_delivered(slots)) begin
      #20;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: slot %0d not complete after %0.0f ns: fe %0d/%0d up_rx %0d/%0d dn_rx %0d/%0d, dn_tx %0d/%0d up_tx %0d/%0d eq %0d/%0d",
                       case_name, slots, limit, fe_source.sent, fe_source.count, up_source.sent,
                       up_source.count, dn_source.sent, dn_source.count,
                       dn_sink.count - dn_sink.compare_base, dn_sink.expect_count,
                       up_sink.count - up_sink.compare_base, up_sink.expect_count,
                       eq_sink.count - eq_sink.compare_base, eq_sink.expect_count));
        finish_run();
      end
    end
  endtask

  // Waits until the core reports a slot boundary, then checks the slot count.
  task automatic wait_idle(input int slots_expected);
    reg_wait(REG_STATUS, (32'h1 << STATUS_CORE_IDLE) | 32'hC0, 32'h1 << STATUS_CORE_IDLE, 5000.0,
             "core idle after the slot");
    // Status and count cross from the core separately, so the count may lag by a few cycles.
    if (slots_expected >= 0)
      reg_wait(REG_SLOTS, 32'hFFFF, {16'h0, slots_expected[15:0]}, 200.0, "SLOTS after the slot");
  endtask

  task automatic check_events(input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [31:0] data;
    reg_read(REG_EVENTS, data);
    if ((data[7:0] & mask) != value)
      fail($sformatf("%s: EVENTS reads %h, expected %h under mask %h", what, data[7:0], value, mask));
  endtask

  task automatic clear_events();
    reg_write(REG_EVENTS, 32'hFF);
  endtask

  // FIGURES
  task automatic report_cycles_per_tone(output real per_tone);
    int first;
    int last;
    int data_index;
    longint first_cycle;
    longint last_cycle;
    // Steady state: the middle half of the first data symbol, counted at fe acceptance.
    first = -1;
    last = -1;
    data_index = 0;
    for (int i = 0; i < fe_source.count; i++) begin
      logic [7:0] user;
      user = fe_source.user_of(i);
      if (!user[0]) begin
        if (data_index == data_tones_per_slot / case_config[2] / 4)
          first = i;
        if (data_index == 3 * data_tones_per_slot / case_config[2] / 4)
          last = i;
        data_index = data_index + 1;
      end
    end
    per_tone = 0.0;
    if (first < 0 || last <= first) begin
      fail("too few data tones to measure the tone rate");
    end else begin
      first_cycle = fe_source.accept_cycle[first];
      last_cycle = fe_source.accept_cycle[last];
      per_tone = real'(last_cycle - first_cycle) / real'(last - first);
    end
  endtask

  // Worst time from the clk_up edge that takes an upstream data beat to the clk_dn edge at which
  // the matching sum is first valid on dn_tx.
  task automatic report_passthrough(output real worst);
    int up_index;
    int dn_index;
    int pairs;
    int worst_pair;
    worst = 0.0;
    worst_pair = 0;
    pairs = 0;
    up_index = 0;
    dn_index = dn_sink.compare_base;
    forever begin
      logic [7:0] user;
      while (up_index < up_source.sent) begin
        user = up_source.user_of(up_index);
        if (user[1:0] == KIND_DATA)
          break;
        up_index = up_index + 1;
      end
      while (dn_index < dn_sink.count) begin
        user = dn_sink.user_of(dn_index);
        if (user[1:0] == KIND_DATA)
          break;
        dn_index = dn_index + 1;
      end
      if (up_index >= up_source.sent || dn_index >= dn_sink.count)
        break;
      if (dn_sink.first_valid_time[dn_index] - up_source.accept_time[up_index] > worst) begin
        worst = dn_sink.first_valid_time[dn_index] - up_source.accept_time[up_index];
        worst_pair = pairs;
      end
      if (trace_passthrough)
        $display("pass-through of data beat %0d: %0.2f ns", pairs,
                 dn_sink.first_valid_time[dn_index] - up_source.accept_time[up_index]);
      pairs = pairs + 1;
      up_index = up_index + 1;
      dn_index = dn_index + 1;
    end
    if (pairs == 0)
      fail("no data beats to measure the pass-through");
    else
      $display("pass-through: worst %0.2f ns at data beat %0d of %0d", worst, worst_pair, pairs);
  endtask

  bit trace_passthrough = 0;

  // RESET CONTROL
  task automatic start_up();
    #1;
    rst_core_n = 1'b0;
    rst_up_n = 1'b0;
    rst_dn_n = 1'b0;
    rst_ahb_n = 1'b0;
    reset_applied = 1'b1;
    #(20 * hclk_period);
    @(posedge hclk);
    #0.1;
    rst_ahb_n = 1'b1;
    #($urandom_range(1000) / 100.0);
    rst_core_n = 1'b1;
    if (up_running)
      rst_up_n = 1'b1;
    if (dn_running)
      rst_dn_n = 1'b1;
    clock_monitor.arm();
    #(20 * slow_period);
    dn_sink.hold = 0;
    up_sink.hold = 0;
    eq_sink.hold = 0;
  endtask

  bit expect_framing = 0;  // the run breaks the framing of a received stream on purpose

  // Plays the loaded case from configuration to its last beat and checks the slot and events.
  task automatic play_case(input int fe_gap, input int link_gap, input int stall, input realtime limit,
                           input int up_tx_stall = -1);
    logic [31:0] slots_before;
    reg_read(REG_SLOTS, slots_before);
    configure_node();
    clear_events();
    release_streams(fe_gap, link_gap, stall);
    if (up_tx_stall >= 0)
      up_sink.stall_percent = up_tx_stall;
    wait_slots(case_slots, limit);
    #(200);
    wait_idle(slots_before[15:0] + case_slots);
    check_events(8'h1C, {3'b000, expect_framing, 1'b0, case_config[14][0], 2'b00}, {"events after ", case_name});
  endtask

  // RUNS
  initial begin
    real period;
    int  seed;
    if ($value$plusargs("period_ns=%f", period))
      fast_period = period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    seeded = 1;
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("tone_lead=%d", tone_lead));
    if ($test$plusargs("trace_passthrough"))
      trace_passthrough = 1;
    if ($test$plusargs("trace")) begin
      dn_sink.trace = 1;
      up_sink.trace = 1;
      eq_sink.trace = 1;
    end
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    clock_monitor.shortest_allowed = ((fast_period < slow_period) ? fast_period : slow_period) / 2.0 - 0.002;

    // Tests listed with commas run in turn, each from its own reset
    test_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != ",")
        continue;
      test_name = test_list.substr(test_start, i - 1);
      test_start = i + 1;
      case (test_name)
        "workload":     run_workload();
        "slow":         run_slow();
        "switch":       run_switch();
        "resets":       run_resets();
        "head_single":  run_head_single();
        "deep":         run_deep();
        "singular":     run_singular();
        "rounding":     run_rounding();
        "ahb":          run_ahb();
        "backpressure": run_backpressure();
        default: begin
          fail({"unknown test ", test_name});
          finish_run();
        end
      endcase
    end
    test_name = test_list;
    finish_run();
  end

  // WATCHDOG
  initial begin
    realtime limit;
    limit = 100000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    finish_run();
  end

  // WORKLOAD
  task automatic run_workload();
    real per_tone;
    real passthrough;
    start_up();

    load_case("workload_middle");
    play_case(0, 0, 0, slot_limit);
    report_cycles_per_tone(per_tone);
    report_passthrough(passthrough);

    load_case("workload_tail");
    play_case(0, 0, 0, slot_limit);

    $display("FIGURE cycles_per_tone %0.2f", per_tone);
    $display("FIGURE passthrough_fast_ns %0.2f", passthrough);
    $display("FIGURE mac_columns %0d", (per_tone <= 8.5) ? 4 : 3);
  endtask

  // SLOW-MODE STREAM
  task automatic run_slow();
    real per_tone;
    real passthrough;
    start_up();
    load_case("slow_stream");
    play_case(0, 0, 0, slot_limit);
    report_cycles_per_tone(per_tone);
    report_passthrough(passthrough);
    $display("slow mode: %0.2f clk_core cycles a tone", per_tone);
    $display("FIGURE passthrough_slow_ns %0.2f", passthrough);
  endtask

  // HEAD AND SINGLE NODE WITH UNUSED LINKS STOPPED
  // The unused port's clock runs through the start-up reset, then stops with its reset held.
  task automatic check_stopped_port(input bit up_side);
    if (up_side && (up_rx_tready || up_tx_tvalid))
      fail($sformatf("head-side port active while stopped in reset: up_rx_tready %b up_tx_tvalid %b",
                     up_rx_tready, up_tx_tvalid));
    if (!up_side && (dn_rx_tready || dn_tx_tvalid))
      fail($sformatf("tail-side port active while stopped in reset: dn_rx_tready %b dn_tx_tvalid %b",
                     dn_rx_tready, dn_tx_tvalid));
  endtask

  bit watch_up_stopped = 0;
  bit watch_dn_stopped = 0;

  always @(posedge hclk) begin
    if (watch_up_stopped)
      check_stopped_port(1);
    if (watch_dn_stopped)
      check_stopped_port(0);
  end

  task automatic run_head_single();
    fork
      begin
        #(12 * hclk_period);
        up_running = 0;
      end
    join_none
    start_up();
    if (rst_up_n)
      fail("rst_up_n released with clk_up stopped");
    watch_up_stopped = 1;
    load_case("head");
    dn_hold = 1;
    fork
      stray_packets_on_dn_rx();
    join_none
    play_case(0, 10, 10, slot_limit);

    rst_dn_n = 1'b0;
    #(10 * link_period);
    dn_running = 0;
    watch_dn_stopped = 1;
    load_case("single");
    play_case(10, 0, 10, slot_limit);
  endtask

  // FRAMING OF THE RECEIVED STREAMS
  // A data packet has no place on dn_rx. Its beat 0 is discarded with a FRAMING event and the rest
  // of a well-formed packet is discarded quietly, while a beat 1 whose tone differs from beat 0
  // breaks the framing. EVENTS is cleared between the beats, so each beat's own event is seen.
  function automatic logic [139:0] data_beat(input int tone, input int beat);
    logic [7:0] user;
    user = {4'(tone), 1'(beat), 1'b0, 2'(KIND_DATA)};
    return {3'b000, beat == 1, user, {4{$urandom()}}};
  endfunction

  task automatic stray_packets_on_dn_rx();
    wait (dn_gram_left >= 1);
    dn_source.send_extra(data_beat(1, 0));
    reg_wait(REG_EVENTS, 32'h1 << EVENT_FRAMING, 32'h1 << EVENT_FRAMING, 400.0,
             "FRAMING for a data packet on dn_rx");
    reg_write(REG_EVENTS, 32'h1 << EVENT_FRAMING);
    dn_source.send_extra(data_beat(1, 1));
    #(200);
    check_events(8'h10, 8'h00, "beat 1 of a well-formed data packet on dn_rx");

    dn_source.send_extra(data_beat(1, 0));
    reg_wait(REG_EVENTS, 32'h1 << EVENT_FRAMING, 32'h1 << EVENT_FRAMING, 400.0,
             "FRAMING for a second data packet on dn_rx");
    reg_write(REG_EVENTS, 32'h1 << EVENT_FRAMING);
    dn_source.send_extra(data_beat(5, 1));
    reg_wait(REG_EVENTS, 32'h1 << EVENT_FRAMING, 32'h1 << EVENT_FRAMING, 400.0,
             "FRAMING for a beat 1 with another tone than its beat 0");
    clear_events();
    dn_hold = 0;
  endtask

  // An upstream Gram packet of the group is cut after the given number of beats by a repeated beat,
  // and the whole group follows. The node must close its own cut packet on dn_tx with zero beats
  // carrying the error mark, read its local group again and add it to the whole packet.
  function automatic int gram_packet_start(input int group, input bit upstream);
    int packets;
    packets = 0;
    for (int i = 0; i < (upstream ? up_source.count : dn_sink.expect_count); i++) begin
      logic [7:0] user;
      bit         last;
      user = upstream ? up_source.user_of(i) : dn_sink.expected[i][135:128];
      last = upstream ? up_source.last_of(i) : dn_sink.expected[i][136];
      if (user[1:0] == KIND_GRAM && user[7:3] == 5'd0 && packets == group)
        return i;
      if (user[1:0] == KIND_GRAM && last)
        packets = packets + 1;
    end
    $fatal(1, "Gram group %0d not found", group);
    return -1;
  endfunction

  task automatic cut_upstream_gram(input int group, input int beats);
    int          up_first;
    int          dn_first;
    logic [139:0] kept [18];
    up_first = gram_packet_start(group, 1);
    dn_first = gram_packet_start(group, 0);
    for (int k = 0; k < beats; k++)
      kept[k] = up_source.beats[up_first + k];
    up_source.insert(up_first, kept[beats - 1]);
    for (int k = beats - 1; k >= 0; k--)
      up_source.insert(up_first, kept[k]);
    for (int k = 0; k < beats; k++)
      kept[k] = dn_sink.expected[dn_first + k];
    for (int k = 17; k >= beats; k--)
      dn_sink.insert(dn_first, {3'b000, k == 17, 5'(k), 1'b1, 2'(KIND_GRAM), 128'h0});
    for (int k = beats - 1; k >= 0; k--)
      dn_sink.insert(dn_first, kept[k]);
    up_per_slot = up_per_slot + beats + 1;
    dn_tx_per_slot = dn_tx_per_slot + 18;
    prepare_gating();
  endtask

  // DEEP ALIGNMENT LEAD
  // Upstream data is held back until the front end has stopped taking data beats, so the node
  // runs more than 256 tones ahead of its upstream neighbour.
  task automatic run_deep();
    start_up();
    hold_data_for_stall = 1;
    load_case("deep_lead");
    cut_upstream_gram(9, 13);
    cut_upstream_gram(0, 5);
    expect_framing = 1;
    play_case(0, 0, 0, slot_limit);
    if (!stall_seen)
      fail("the front end never stopped taking data beats");
    else if (lead_at_release < 256)
      fail($sformatf("the front end stopped after %0d tones, under the 256-tone buffer", lead_at_release));
    $display("deep: the front end took %0d tones before the first upstream data tone", lead_at_release);
  endtask

  // SINGULAR GROUP
  task automatic run_singular();
    start_up();
    load_case("singular");
    if (case_config[14] == 0)
      fail("the singular case expects no pivot-floor event");
    play_case(0, 0, 0, slot_limit);
  endtask

  // ROUNDING BOUNDARY
  // One tail group in which four inverse entries depend on a low carry of the
  // solver's complex products, compared on up_tx and through the filter on eq.
  task automatic run_rounding();
    start_up();
    load_case("tail_rounding");
    play_case(0, 0, 0, slot_limit);
  endtask

  // BACKPRESSURE ON EVERY PORT
  task automatic run_backpressure();
    start_up();
    load_case("two_slots");
    play_case(30, 30, 30, slot_limit);
    load_case("workload_tail");
    play_case(30, 30, 30, slot_limit);

    // Many groups at the tail, with up_tx mostly refused, so the solver's inverse writes of one
    // group meet the reads of the next and the upstream Gram writes in the same macros
    load_case("tail_groups");
    play_case(30, 30, 30, slot_limit, 80);
  endtask

  // REGISTER ACCESS
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic expect_error(input bit is_write, input logic [11:0] addr, input logic [2:0] size,
                              input string what);
    ahb.set(0, is_write, addr, 32'hFFFF_FFFF, size);
    ahb.run(1);
    if (!ahb.list_error[0])
      fail($sformatf("%s: no ERROR response at %h", what, addr));
  endtask

  // Asserts rst_ahb_n, releases it on an hclk edge and makes a write in the first cycle after it.
  task automatic ahb_reset_with_access(input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    rst_ahb_n = 1'b0;
    #(3 * hclk_period);
    @(posedge hclk);
    #0.1;
    rst_ahb_n = 1'b1;
    ahb.set(0, 1, addr, data);
    ahb.run(1, 1);
    if (ahb.list_error[0])
      fail("ERROR response to the first write after rst_ahb_n");
  endtask

  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  task automatic run_ahb();
    register_t   writable [6];
    logic [31:0] data;
    logic [31:0] pattern;
    int          refused_seen;

    writable[0] = '{REG_ROLE, 32'h0000_0003, 32'h0000_0000};
    writable[1] = '{REG_GROUPS, 32'h0000_007F, 32'h0000_0040};
    writable[2] = '{REG_SYMBOLS, 32'h0000_000F, 32'h0000_000D};
    writable[3] = '{REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0000_0000};
    writable[4] = '{REG_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0000_0000};
    writable[5] = '{REG_SHIFTS, 32'h0000_0F0F, 32'h0000_0A0A};
    start_up();

    // Reset values
    expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4C44_5101, "ID");
    for (int i = 0; i < 6; i++)
      expect_read(writable[i].addr, 32'hFFFF_FFFF, writable[i].reset, "reset value");
    expect_read(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT reset value");
    expect_read(REG_CLK_SWITCH, 32'hFFFF_FFFF, 32'h0, "CLK_SWITCH reset value");
    expect_read(REG_SLOTS, 32'hFFFF_FFFF, 32'h0, "SLOTS reset value");
    expect_read(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_003C, "STATUS after reset");
    expect_read(REG_EVENTS, 32'hFFFF_FF1F, 32'h0, "EVENTS after reset");

    // Read and write, unused bits read 0
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 6; i++) begin
        case (round)
          0: pattern = 32'hFFFF_FFFF;
          1: pattern = 32'h0000_0000;
          2: pattern = 32'hA5A5_5A5A;
          default: pattern = $urandom();
        endcase
        reg_write(writable[i].addr, pattern);
        expect_read(writable[i].addr, 32'hFFFF_FFFF, pattern & writable[i].mask, "read back");
      end
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4C44_5101, "ID after a write");
    reg_write(REG_SLOTS, 32'hFFFF);
    expect_read(REG_SLOTS, 32'hFFFF_FFFF, 32'h0, "SLOTS after a write");

    // Back to back: a read in the data phase of a write to the same register
    ahb.set(0, 1, REG_NOISE_VAR, 32'h1234_5678);
    ahb.set(1, 0, REG_NOISE_VAR, 32'h0);
    ahb.set(2, 1, REG_PIVOT_FLOOR, 32'h8765_4321);
    ahb.set(3, 0, REG_PIVOT_FLOOR, 32'h0);
    ahb.set(4, 0, REG_NOISE_VAR, 32'h0);
    ahb.run(5);
    if (ahb.list_rdata[1] !== 32'h1234_5678 || ahb.list_rdata[3] !== 32'h8765_4321
        || ahb.list_rdata[4] !== 32'h1234_5678)
      fail($sformatf("back-to-back read after write returned %h, %h, %h", ahb.list_rdata[1],
                     ahb.list_rdata[3], ahb.list_rdata[4]));
    for (int i = 0; i < 5; i++)
      if (ahb.list_error[i])
        fail("ERROR response in a back-to-back sequence");

    // IDLE and BUSY transfers are ignored
    ahb.set(0, 1, REG_NOISE_VAR, 32'hDEAD_BEEF, 3'd2, 2'b00);
    ahb.set(1, 1, REG_NOISE_VAR, 32'hDEAD_BEEF, 3'd2, 2'b01);
    ahb.run(2);
    expect_read(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h1234_5678, "NOISE_VAR after IDLE and BUSY writes");

    // ERROR responses: reserved words, words from 0x100 and sizes other than 32 bits
    expect_error(1, 12'h030, 3'd2, "reserved write");
    expect_error(0, 12'h030, 3'd2, "reserved read");
    expect_error(0, 12'h0FC, 3'd2, "reserved read");
    expect_error(1, 12'h100, 3'd2, "write above the map");
    expect_error(0, 12'hFFC, 3'd2, "read above the map");
    expect_error(0, 12'h100 + 12'($urandom_range(959)) * 12'd4, 3'd2, "read above the map");
    expect_error(1, REG_NOISE_VAR, 3'd0, "byte write");
    expect_error(1, REG_NOISE_VAR, 3'd1, "halfword write");
    expect_error(0, REG_ID, 3'd0, "byte read");
    expect_read(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h1234_5678, "NOISE_VAR after refused writes");

    // An ERROR between two OKAY transfers
    ahb.set(0, 1, REG_PIVOT_FLOOR, 32'h0000_1111);
    ahb.set(1, 1, 12'h040, 32'h0);
    ahb.set(2, 0, REG_PIVOT_FLOOR, 32'h0);
    ahb.run(3);
    if (ahb.list_error[0] || !ahb.list_error[1] || ahb.list_error[2] || ahb.list_rdata[2] !== 32'h0000_1111)
      fail("OKAY, ERROR, OKAY sequence answered wrongly");

    // EVENTS is write-one-to-clear
    fast_running = 0;
    reg_wait(REG_STATUS, 32'h1 << STATUS_FAST_PRESENT, 32'h0, 400.0, "FAST_PRESENT falls when clk_fast stops");
    reg_write(REG_CLK_SWITCH, 32'h1);
    reg_wait(REG_EVENTS, 32'h1 << EVENT_SWITCH_REFUSED, 32'h1 << EVENT_SWITCH_REFUSED, 400.0,
             "SWITCH_REFUSED for a stopped clock");
    expect_read(REG_STATUS, 32'h1 << STATUS_CLK_SOURCE, 32'h0, "source after a refused switch");
    fast_running = 1;
    reg_wait(REG_STATUS, 32'h1 << STATUS_FAST_PRESENT, 32'h1 << STATUS_FAST_PRESENT, 400.0,
             "FAST_PRESENT rises when clk_fast runs");
    switch_clock_to(1, 1);
    reg_wait(REG_EVENTS, 32'h1 << EVENT_SWITCH_DONE, 32'h1 << EVENT_SWITCH_DONE, 400.0, "SWITCH_DONE");
    reg_write(REG_EVENTS, 32'h0);
    expect_read(REG_EVENTS, 32'h3, 32'h3, "EVENTS after writing 0");
    reg_write(REG_EVENTS, 32'h1);
    expect_read(REG_EVENTS, 32'h3, 32'h2, "EVENTS after clearing SWITCH_REFUSED");
    reg_write(REG_EVENTS, 32'h2);
    expect_read(REG_EVENTS, 32'h3, 32'h0, "EVENTS after clearing SWITCH_DONE");

    // COMMIT reads 1 until the core takes the copy
    reg_write(REG_ROLE, 32'h3);
    reg_write(REG_GROUPS, 32'h1);
    reg_write(REG_SYMBOLS, 32'h1);
    ahb.set(0, 1, REG_COMMIT, 32'h1);
    ahb.set(1, 0, REG_COMMIT, 32'h0);
    ahb.run(2);
    if (ahb.list_rdata[1][0] !== 1'b1)
      fail("COMMIT does not read 1 right after it is written");
    reg_wait(REG_COMMIT, 32'h1, 32'h0, 2000.0, "COMMIT taken by an idle core");

    // A write in the first cycle after the AHB reset is taken; the reset restores the defaults
    ahb_reset_with_access(REG_NOISE_VAR, 32'h0BAD_CAFE);
    expect_read(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0BAD_CAFE, "write in the first cycle after rst_ahb_n");
    expect_read(REG_ROLE, 32'hFFFF_FFFF, 32'h0, "ROLE after rst_ahb_n");
    expect_read(REG_GROUPS, 32'hFFFF_FFFF, 32'h40, "GROUPS after rst_ahb_n");
    expect_read(REG_CLK_SWITCH, 32'hFFFF_FFFF, 32'h0, "CLK_SWITCH after rst_ahb_n");
    expect_read(REG_STATUS, 32'h1 << STATUS_CLK_SOURCE, 32'h1 << STATUS_CLK_SOURCE,
                "source kept through rst_ahb_n");

    // A slot after the register tests
    load_case("singular");
    configure_node();
    clear_events();
    release_streams(0, 0, 0);
    wait_slots(case_slots, slot_limit);
  endtask

  // CLOCK SWITCHING
  // Counts clk_core_out edges over a time window that no edge of the given source explains. An edge
  // where both sources rise together passes for either.
  task automatic watch_source(input bit fast, input realtime duration, input string what);
    realtime stop;
    int      wrong;
    stop = $realtime + duration;
    wrong = 0;
    while ($realtime < stop) begin
      @(posedge clk_core_out);
      #0.002;
      if ((fast ? clock_monitor.fast_rise : clock_monitor.slow_rise) != clock_monitor.last_rise)
        wrong = wrong + 1;
    end
    watch_wrong = wrong;
    if (wrong > 0)
      fail($sformatf("%s: %0d clk_core_out edges not from clk_%s", what, wrong, fast ? "fast" : "slow"));
  endtask

  // A switch toward clk_fast that the slow side must refuse: SWITCH_REFUSED set, SWITCH_BUSY low
  // again, the source and every clk_core_out edge still from clk_slow.
  task automatic refused_switch(input string what);
    clear_events();
    request_switch(1);
    reg_wait(REG_EVENTS, 32'h1 << EVENT_SWITCH_REFUSED, 32'h1 << EVENT_SWITCH_REFUSED, 400.0, what);
    expect_read(REG_STATUS, (32'h1 << STATUS_SWITCH_BUSY) | (32'h1 << STATUS_CLK_SOURCE), 32'h0, what);
    check_events(8'h02, 8'h00, what);
    watch_source(0, 20 * hclk_period, what);
    if (switch_records)
      switch_record("refused", 1, -1.0, watch_wrong);
    clock_monitor.window_close();
  endtask

  task automatic run_switch();
    logic [31:0] data;
    switch_records = 1;
    start_up();
    load_case("two_slots", 2);
    configure_node(0);
    clear_events();
    slots_open = 0;
    release_streams(10, 10, 20);

    // Toward a stopped clock: refused, and the source stays
    fast_running = 0;
    reg_wait(REG_STATUS, 32'h1 << STATUS_FAST_PRESENT, 32'h0, 400.0, "FAST_PRESENT falls when clk_fast stops");
    request_switch(1);
    watch_source(0, 30 * hclk_period, "switch toward a stopped clk_fast");
    check_events(8'h03, 8'h01, "switch toward a stopped clock");
    expect_read(REG_STATUS, 32'h1 << STATUS_CLK_SOURCE, 32'h0, "source after a refused switch");
    switch_record("refused", 1, -1.0, watch_wrong);
    refused_switch("second switch toward a stopped clk_fast");
    fast_running = 1;
    reg_wait(REG_STATUS, 32'h1 << STATUS_FAST_PRESENT, 32'h1 << STATUS_FAST_PRESENT, 400.0,
             "FAST_PRESENT rises when clk_fast runs");
    clear_events();

    // Slow to fast at a random phase, then the first slot
    #($urandom_range(4000) / 1000.0);
    switch_clock_to(1, 1);
    check_events(8'h03, 8'h02, "switch to fast");
    slots_open = 1;

    // AHB reset alone in the middle of the slot
    wait (fe_source.sent >= fe_per_slot * 3 / 4);
    ahb_reset_with_access(REG_PIVOT_FLOOR, 32'h0000_5555);
    expect_read(REG_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0000_5555, "write in the first cycle after rst_ahb_n");
    expect_read(REG_CLK_SWITCH, 32'hFFFF_FFFF, 32'h0, "CLK_SWITCH after rst_ahb_n");
    expect_read(REG_STATUS, 32'h1 << STATUS_CLK_SOURCE, 32'h1 << STATUS_CLK_SOURCE, "source after rst_ahb_n");
    wait_slots(1, slot_limit);
    wait_idle(1);

    // The next slot gap: the core stays on clk_fast
    watch_source(1, 200.0, "slot gap after rst_ahb_n");
    expect_read(REG_STATUS, 32'h1 << STATUS_CLK_SOURCE, 32'h1 << STATUS_CLK_SOURCE, "source in the slot gap");

    // Fast to slow at a random phase with the links held back, then the second slot
    dn_sink.hold = 1;
    up_sink.hold = 1;
    #($urandom_range(4000) / 1000.0);
    switch_clock_to(0, 1);
    check_events(8'h03, 8'h02, "switch to slow");
    slots_open = 2;
    #(50 * slow_period);
    dn_sink.hold = 0;
    up_sink.hold = 0;

    // A request while the core runs a slot on clk_slow is refused by the slow side
    wait (fe_source.sent >= fe_per_slot + fe_per_slot / 2);
    expect_read(REG_STATUS, 32'h1 << STATUS_CORE_IDLE, 32'h0, "CORE_IDLE in the middle of a slot");
    refused_switch("switch while the core is busy on clk_slow");
    wait_slots(2, slot_limit);
    wait_idle(2);

    // Back to fast for the third slot, and to slow for the fourth
    clear_events();
    #($urandom_range(4000) / 1000.0);
    switch_clock_to(1, 1);
    check_events(8'h03, 8'h02, "switch to fast after slot 2");
    slots_open = 3;
    wait_slots(3, slot_limit);
    wait_idle(3);
    #($urandom_range(4000) / 1000.0);
    switch_clock_to(0, 1);
    check_events(8'h03, 8'h02, "switch to slow after slot 3");
    slots_open = 4;
    wait_slots(4, slot_limit);
    wait_idle(4);
    traffic_close();
    $display("switch: worst %0.2f clk_slow cycles; shortest clk_core_out phase %0.3f ns",
             worst_switch_cycles,
             (clock_monitor.shortest_high < clock_monitor.shortest_low) ? clock_monitor.shortest_high
                                                                         : clock_monitor.shortest_low);
  endtask

  // RESETS
  // Post-run checks of dn_tx against the expected stream, one slot at a time. A tone sent with the
  // error mark carries only its own partial, so only its tuser is compared.
  function automatic bit same_beat(input int received_index, input int expected_index, input bit marked_ok);
    logic [139:0] seen;
    logic [139:0] wanted;
    seen = dn_sink.received[received_index];
    wanted = dn_sink.expected[expected_index];
    if (seen === wanted)
      return 1;
    if (marked_ok && seen[130] && seen[139:136] === wanted[139:136]
        && {seen[135:131], seen[129:128]} === {wanted[135:131], wanted[129:128]})
      return 1;
    return 0;
  endfunction

  // Every expected beat of the slot arrives in order; marked tones are allowed where upstream beats were lost.
  task automatic check_slot_complete(input int received_first, input int slot, input bit marked_ok,
                                     output int marked_tones, input string what);
    int expected_first;
    int wrong;
    expected_first = slot * dn_tx_per_slot;
    marked_tones = 0;
    if (dn_sink.count - received_first < dn_tx_per_slot) begin
      fail($sformatf("%s: %0d dn_tx beats, expected %0d", what, dn_sink.count - received_first, dn_tx_per_slot));
      return;
    end
    wrong = 0;
    for (int i = 0; i < dn_tx_per_slot; i++) begin
      if (!same_beat(received_first + i, expected_first + i, marked_ok)) begin
        if (wrong == 0)
          fail($sformatf("%s: dn_tx beat %0d of the slot expected %h seen %h", what, i,
                         dn_sink.expected[expected_first + i], dn_sink.received[received_first + i]));
        wrong = wrong + 1;
      end
      if (dn_sink.received[received_first + i][130] && dn_sink.received[received_first + i][136])
        marked_tones = marked_tones + 1;
    end
    if (wrong > 1)
      fail($sformatf("%s: %0d dn_tx beats of the slot wrong", what, wrong));
  endtask

  // Beats may be lost in whole packets; every packet that arrives matches a later expected one.
  task automatic check_slot_lossy(input int received_first, input int received_end, input int slot,
                                  output int lost_beats, input string what);
    int expected_index;
    int expected_end;
    int index;
    expected_index = slot * dn_tx_per_slot;
    expected_end = expected_index + dn_tx_per_slot;
    index = received_first;
    lost_beats = 0;
    while (index < received_end) begin
      int length;
      bit found;
      length = 1;
      while (index + length - 1 < received_end && !dn_sink.received[index + length - 1][136])
        length = length + 1;
      found = 0;
      for (int start = expected_index; start < expected_end && !found; start++) begin
        bit all;
        all = 1;
        for (int k = 0; k < length && all; k++)
          all = (start + k < expected_end) && same_beat(index + k, start + k, 0);
        if (all) begin
          lost_beats = lost_beats + start - expected_index;
          expected_index = start + length;
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: dn_tx packet at beat %0d (%h) matches no expected packet", what,
                       index - received_first, dn_sink.received[index]));
        return;
      end
      index = index + length;
    end
    lost_beats = lost_beats + expected_end - expected_index;
  endtask

  task automatic wait_for(input int sent_goal, ref int counter, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (counter < sent_goal) begin
      #10;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: stuck at %0d of %0d", what, counter, sent_goal));
        finish_run();
      end
    end
  endtask

  // Waits until the sources have delivered the slot and the core is idle, then for quiet links.
  task automatic settle_slot(input int slot_count);
    realtime start;
    start = $realtime;
    while (fe_source.sent < fe_per_slot * slot_count || up_source.sent < up_per_slot * slot_count
           || dn_source.sent < dn_per_slot * slot_count) begin
      #20;
      if ($realtime - start > slot_limit) begin
        fail($sformatf("slot %0d: sources stuck: fe %0d up_rx %0d dn_rx %0d", slot_count,
                       fe_source.sent, up_source.sent, dn_source.sent));
        finish_run();
      end
    end
    reg_wait(REG_STATUS, (32'h1 << STATUS_CORE_IDLE) | 32'hC0, 32'h1 << STATUS_CORE_IDLE, 1.0e5,
             "core idle after the slot");
    #(400);
  endtask

  task automatic pulse_reset(ref logic reset, input realtime width);
    #($urandom_range(2000) / 1000.0);
    reset = 1'b0;
    #(width);
    reset = 1'b1;
  endtask

  task automatic run_resets();
    int          slot_first [8];
    int          marked;
    int          lost;
    int          started_index;
    logic [31:0] data;

    start_up();
    load_case("two_slots", 3);
    dn_sink.compare_on = 0;
    configure_node();
    clear_events();
    slots_open = 0;

    // Slot 0: undisturbed
    slot_first[0] = dn_sink.count;
    slots_open = 1;
    release_streams(0, 0, 0);
    settle_slot(1);
    check_slot_complete(slot_first[0], 0, 0, marked, "slot 0");

    // Slot 1: rst_up_n while upstream tones wait in the receive FIFO
    clear_events();
    slot_first[1] = dn_sink.count;
    tone_lead = -10;
    fe_pause_at = data_tones_per_slot + 20;
    slots_open = 2;
    wait (fe_source.paused);
    #(300);
    pulse_reset(rst_up_n, 8 * link_period);
    @(posedge clk_up);
    fe_pause_at = -1;
    tone_lead = 8;
    fe_source.paused = 0;
    settle_slot(2);
    check_slot_complete(slot_first[1], 1, 1, marked, "slot 1 with rst_up_n");
    $display("resets: rst_up_n left %0d tones sent with the error mark", marked);
    if (marked == 0)
      fail("rst_up_n cleared upstream tones but no tone carries the error mark");
    check_events(8'h68, 8'h28, "after rst_up_n");

    // Slot 2: rst_dn_n before the inverse return, with an inverse beat offered in the first cycle
    // after it, and again in the data step with dn_tx held back
    clear_events();
    slot_first[2] = dn_sink.count;
    dn_hold = 1;
    slots_open = 3;
    wait (dn_gram_left >= 3 * case_config[1]);
    #(100);
    rst_dn_n = 1'b0;
    #(8 * link_period);
    @(posedge clk_dn);
    #0.02;
    rst_dn_n = 1'b1;
    dn_hold = 0;
    dn_source.limit = dn_per_slot * 3;
    wait (dn_sink.count >= slot_first[2] + dn_tx_per_slot / 2);
    dn_sink.hold = 1;
    #(40 * link_period);
    pulse_reset(rst_dn_n, 8 * link_period);
    #(10 * link_period);
    dn_sink.hold = 0;
    settle_slot(3);
    check_slot_lossy(slot_first[2], dn_sink.count, 2, lost, "slot 2 with rst_dn_n");
    $display("resets: rst_dn_n dropped %0d dn_tx beats", lost);
    check_events(8'h58, 8'h40, "after rst_dn_n");

    // Slot 3: rst_core_n in the data symbol, with a started tone on dn_tx held back
    clear_events();
    slot_first[3] = dn_sink.count;
    slots_open = 4;
    wait (dn_sink.count >= slot_first[3] + dn_tx_per_slot / 2);
    forever begin
      @(posedge clk_dn);
      if (dn_tx_tvalid && dn_tx_tready && !dn_tx_tlast)
        break;
    end
    #0.01;
    dn_sink.hold = 1;
    started_index = dn_sink.count;
    #(30 * fast_period);
    pulse_reset(rst_core_n, 10 * slow_period);
    $display("resets: rst_core_n pulsed, released at %0.3f ns, dn_tx beat %0d on offer", $realtime,
             started_index);
    reg_wait(REG_STATUS, 32'h1 << STATUS_FE_RESYNC, 32'h1 << STATUS_FE_RESYNC, 400.0,
             "FE_RESYNC after rst_core_n");
    expect_read(REG_STATUS, 32'h1 << STATUS_CLK_SOURCE, 32'h0, "source after rst_core_n");
    #(100);
    dn_sink.hold = 0;
    settle_slot(4);
    reg_wait(REG_STATUS, 32'h1 << STATUS_FE_RESYNC, 32'h1 << STATUS_FE_RESYNC, 400.0,
             "FE_RESYNC until the slot mark");
    expect_read(REG_SLOTS, 32'hFFFF, 32'h0, "SLOTS after rst_core_n");
    check_events(8'h80, 8'h80, "after rst_core_n");

    // The transmit FIFO keeps its pointers through a core reset, so what it holds drains in order,
    // and a packet it cannot complete ends in zero beats with the error mark. No beat may repeat.
    begin
      int  ahead;
      int  drained;
      bit  aborted;
      ahead = started_index - slot_first[3];
      for (int i = 0; i < ahead; i++)
        if (!same_beat(slot_first[3] + i, 3 * dn_tx_per_slot + i, 0)) begin
          fail($sformatf("slot 3: dn_tx beat %0d before rst_core_n is wrong", i));
          break;
        end
      drained = dn_sink.count - started_index;
      aborted = 0;
      for (int i = 0; i < drained; i++) begin
        logic [139:0] seen;
        logic [139:0] wanted;
        seen = dn_sink.received[started_index + i];
        wanted = dn_sink.expected[3 * dn_tx_per_slot + ahead + i];
        if (seen[130] && seen[127:0] == '0 && seen[139:136] === wanted[139:136]
            && {seen[135:131], seen[129:128]} === {wanted[135:131], wanted[129:128]})
          aborted = 1;
        else if (aborted || seen !== wanted) begin
          fail($sformatf("rst_core_n: dn_tx beat %0d after the reset is %h, expected %h or its zero beat with the error mark",
                         i, seen, wanted));
          break;
        end
      end
      if (drained == 0)
        fail("rst_core_n: the started tone on dn_tx was not completed");
      else if (!dn_sink.received[dn_sink.count - 1][136])
        fail("rst_core_n: dn_tx stopped inside a packet");
      if (aborted)
        $display("resets: %0d dn_tx beats left after rst_core_n, ending in an aborted packet", drained);
      else
        $display("resets: %0d dn_tx beats left after rst_core_n", drained);
    end

    // Slot 4: recovery after the core reset
    clear_events();
    slot_first[4] = dn_sink.count;
    slots_open = 5;
    settle_slot(5);
    expect_read(REG_STATUS, 32'h1 << STATUS_FE_RESYNC, 32'h0, "FE_RESYNC after the slot mark");
    check_slot_complete(slot_first[4], 4, 0, marked, "slot 4 after rst_core_n");
    expect_read(REG_SLOTS, 32'hFFFF, 32'h1, "SLOTS after the first slot since rst_core_n");

    // Slot 5: rst_ahb_n in the data symbol and a write in the first cycle after it
    slot_first[5] = dn_sink.count;
    slots_open = 6;
    wait (dn_sink.count >= slot_first[5] + dn_tx_per_slot / 2);
    ahb_reset_with_access(REG_NOISE_VAR, 32'h0000_7777);
    expect_read(REG_NOISE_VAR, 32'hFFFF_FFFF, 32'h0000_7777, "write in the first cycle after rst_ahb_n");
    expect_read(REG_GROUPS, 32'hFFFF_FFFF, 32'h40, "GROUPS after rst_ahb_n");
    settle_slot(6);
    check_slot_complete(slot_first[5], 5, 0, marked, "slot 5 with rst_ahb_n");
    expect_read(REG_SLOTS, 32'hFFFF, 32'h2, "SLOTS through rst_ahb_n");
    if (up_sink.count != up_sink.expect_count)
      fail($sformatf("up_tx carried %0d beats, expected %0d", up_sink.count, up_sink.expect_count));
  endtask

endmodule
