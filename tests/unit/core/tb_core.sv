`timescale 1ns/1ps

module tb_core;
  import deq_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_TONES = 16384;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  cfg_t                         cfg;
  logic [95:0]                  fe_tdata;
  logic [7:0]                   fe_tuser;
  logic                         fe_tlast;
  logic                         fe_tvalid;
  logic                         fe_tready;
  logic [GRAM_BANKS-1:0]        gram_req;
  logic [GRAM_BANKS-1:0]        gram_we;
  logic [GRAM_BANKS-1:0][7:0]   gram_addr;
  logic [GRAM_BANKS-1:0][63:0]  gram_wdata;
  logic [GRAM_BANKS-1:0]        gram_gnt;
  logic [GRAM_BANKS-1:0]        gram_rvalid;
  logic [GRAM_BANKS-1:0][63:0]  gram_rdata;
  logic                         gram_clk_en;
  logic                         partial_valid;
  logic                         partial_ready;
  logic [255:0]                 partial_data;
  logic [6:0]                   gram_groups_done;
  logic [6:0]                   inverse_groups_done;
  logic                         chain_slot_done;
  logic                         chain_idle;
  phase_t                       phase;
  logic                         core_idle;
  logic                         fe_resync;
  logic                         slot_done;
  logic                         framing_event;

  deq_core dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg                 (cfg),
    .fe_tdata            (fe_tdata),
    .fe_tuser            (fe_tuser),
    .fe_tlast            (fe_tlast),
    .fe_tvalid           (fe_tvalid),
    .fe_tready           (fe_tready),
    .gram_req            (gram_req),
    .gram_we             (gram_we),
    .gram_addr           (gram_addr),
    .gram_wdata          (gram_wdata),
    .gram_gnt            (gram_gnt),
    .gram_rvalid         (gram_rvalid),
    .gram_rdata          (gram_rdata),
    .gram_clk_en         (gram_clk_en),
    .partial_valid       (partial_valid),
    .partial_ready       (partial_ready),
    .partial_data        (partial_data),
    .gram_groups_done    (gram_groups_done),
    .inverse_groups_done (inverse_groups_done),
    .chain_slot_done     (chain_slot_done),
    .chain_idle          (chain_idle),
    .phase               (phase),
    .core_idle           (core_idle),
    .fe_resync           (fe_resync),
    .slot_done           (slot_done),
    .framing_event       (framing_event)
  );

  // VECTORS
  logic [107:0] fe_mem       [MAX_BEATS];
  logic [63:0]  gram_mem     [64 * 36];
  logic [63:0]  inverse_mem  [64 * 36];
  logic [63:0]  weight_mem   [64 * 16];
  logic [255:0] partial_mem  [MAX_TONES];
  logic [31:0]  config_mem   [6];

  int groups;
  int check_weights;
  int symbols;
  int beats;
  int tones;
  int slots;
  int errors;
  int fe_gaps;
  int backpressure;
  int framing_seen;
  int framing_expected;
  longint cycle;

  string vectors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // GRAM BANK MODEL
  // The MAC array has top priority, so every request is granted at once.
  logic [63:0] bank [GRAM_BANKS][256];
  logic [GRAM_BANKS-1:0]       read_1;
  logic [GRAM_BANKS-1:0]       read_2;
  logic [GRAM_BANKS-1:0][7:0]  read_addr_1;
  logic [GRAM_BANKS-1:0][7:0]  read_addr_2;
  int gram_writes;
  longint gram_first_cycle;
  longint gram_last_cycle;

  assign gram_gnt = gram_req;

  always @(posedge clk) begin
    for (int b = 0; b < GRAM_BANKS; b++) begin
      read_1[b] <= gram_req[b] && !gram_we[b];
      read_addr_1[b] <= gram_addr[b];
      read_2[b] <= read_1[b];
      read_addr_2[b] <= read_addr_1[b];
      gram_rvalid[b] <= read_2[b];
      gram_rdata[b] <= bank[b][read_addr_2[b]];
      if (gram_req[b] && gram_we[b]) begin
        int g;
        int e;
        g = int'(gram_addr[b][7:2]);
        e = 9 * int'(gram_addr[b][1:0]) + b;
        bank[b][gram_addr[b]] <= gram_wdata[b];
        gram_writes++;
        if (g >= groups || e >= 36) begin
          fail($sformatf("Gram write outside the slot: bank %0d address %0d", b, gram_addr[b]));
        end else if (gram_wdata[b] !== gram_mem[g * 36 + e]) begin
          fail($sformatf("Gram group %0d entry %0d: got %h expected %h", g, e,
                         gram_wdata[b], gram_mem[g * 36 + e]));
        end
      end
    end
  end

  // WEIGHT WRITE MONITOR
  int weight_writes;
  longint weight_first_cycle;
  longint weight_last_cycle;

  always @(posedge clk) begin
    if (dut.weight_ce && dut.weight_we) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        int index;
        index = int'(dut.weight_addr) * 4 + a;
        if (check_weights != 0 && dut.weight_wdata[a] !== weight_mem[index]) begin
          fail($sformatf("weight word %0d antenna %0d: got %h expected %h", dut.weight_addr, a,
                         dut.weight_wdata[a], weight_mem[index]));
        end
      end
      if (dut.weight_addr[1:0] == 2'd0) begin
        if (weight_writes == 0) begin
          weight_first_cycle = cycle;
        end
        weight_last_cycle = cycle;
      end
      weight_writes++;
    end
  end

  // Time of the first and last group written to the Gram bank
  logic [6:0] gram_groups_seen;

  always @(posedge clk) begin
    gram_groups_seen <= gram_groups_done;
    if (gram_groups_done == 7'd1 && gram_groups_seen == 7'd0) begin
      gram_first_cycle = cycle;
    end
    if (gram_groups_done != gram_groups_seen) begin
      gram_last_cycle = cycle;
    end
  end

  // PARTIAL SINK
  int     partial_count;
  longint first_partial_cycle;
  longint last_partial_cycle;
  longint previous_partial_cycle;
  longint longest_gap;

  always @(posedge clk) begin
    partial_ready <= backpressure != 0 ? ($urandom_range(0, 3) != 0) : 1'b1;
    if (partial_valid && partial_ready) begin
      if (partial_count >= tones) begin
        fail("partial beyond the slot");
      end else if (partial_data !== partial_mem[partial_count]) begin
        fail($sformatf("partial %0d: got %h expected %h", partial_count, partial_data,
                       partial_mem[partial_count]));
      end
      if (partial_count == 0) begin
        first_partial_cycle = cycle;
      end else if (cycle - previous_partial_cycle > longest_gap) begin
        longest_gap = cycle - previous_partial_cycle;
      end
      previous_partial_cycle = cycle;
      last_partial_cycle = cycle;
      partial_count++;
    end
  end

  always @(posedge clk) begin
    if (framing_event) begin
      framing_seen++;
    end
  end

  // Handshake rules on the outputs
  logic         partial_held;
  logic [255:0] partial_held_data;

  always @(posedge clk) begin
    if (partial_held && !partial_valid) begin
      fail("partial_valid fell before the handshake");
    end
    if (partial_held && partial_data !== partial_held_data) begin
      fail("partial_data changed before the handshake");
    end
    partial_held <= partial_valid && !partial_ready;
    partial_held_data <= partial_data;
  end

  // FRONT-END DRIVER
  // Inputs change at a falling edge, so the ready seen there is the one the
  // next rising edge samples. The task starts and ends at a falling edge.
  task automatic send_beat(input logic [107:0] beat);
    logic ready_now;
    fe_tdata = beat[95:0];
    fe_tuser = beat[103:96];
    fe_tlast = beat[104];
    fe_tvalid = 1'b1;
    forever begin
      ready_now = fe_tready;
      @(negedge clk);
      if (ready_now) begin
        break;
      end
    end
    fe_tvalid = 1'b0;
    if (fe_gaps != 0 && $urandom_range(0, 7) == 0) begin
      repeat ($urandom_range(1, 12)) @(negedge clk);
    end
  endtask

  task automatic send_slot(input int slot);
    @(negedge clk);
    for (int b = 0; b < beats; b++) begin
      logic [107:0] beat;
      beat = fe_mem[b];
      // One bad tlast in the second slot
      if (slot == 1 && b == 5) begin
        beat[104] = ~beat[104];
      end
      send_beat(beat);
    end
  endtask

  // CHAIN ADDER MODEL
  task automatic return_inverse(input int slot);
    // The count left from the previous slot stays until the Gram step starts.
    wait (phase == PHASE_PILOT);
    repeat (30) @(posedge clk);
    chain_idle <= 1'b0;
    inverse_groups_done <= '0;
    wait (gram_groups_done == 7'(groups));
    for (int g = 0; g < groups; g++) begin
      repeat (40) @(posedge clk);
      if (phase != PHASE_PILOT) begin
        fail("filter started before every inverse was back");
      end
      for (int e = 0; e < 36; e++) begin
        bank[e % 9][4 * g + e / 9] = inverse_mem[g * 36 + e];
      end
      inverse_groups_done <= 7'(g + 1);
    end
  endtask

  task automatic run_chain(input int slot);
    return_inverse(slot);
    wait (partial_count == tones);
    repeat (5) @(posedge clk);
    chain_slot_done <= 1'b1;
    @(posedge clk);
    chain_slot_done <= 1'b0;
    chain_idle <= 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // MAIN
  initial begin
    longint slot_start;
    int     corrupt;
    int     midreset;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/core/vec_main";
    end
    if (!$value$plusargs("slots=%d", slots)) begin
      slots = 2;
    end
    if (!$value$plusargs("fe_gaps=%d", fe_gaps)) begin
      fe_gaps = 0;
    end
    if (!$value$plusargs("backpressure=%d", backpressure)) begin
      backpressure = 0;
    end
    if (!$value$plusargs("midreset=%d", midreset)) begin
      midreset = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end

    $readmemh({vectors, "/config.hex"}, config_mem);
    $readmemh({vectors, "/fe.hex"}, fe_mem);
    $readmemh({vectors, "/gram.hex"}, gram_mem);
    $readmemh({vectors, "/inverse.hex"}, inverse_mem);
    $readmemh({vectors, "/weights.hex"}, weight_mem);
    $readmemh({vectors, "/partials.hex"}, partial_mem);
    groups = int'(config_mem[0]);
    symbols = int'(config_mem[1]);
    beats = int'(config_mem[3]);
    tones = int'(config_mem[4]);
    check_weights = int'(config_mem[5]);
    // Deliberate bad expected values, to see each check fail
    case (corrupt)
      1: partial_mem[10][17] = ~partial_mem[10][17];
      2: gram_mem[40][3] = ~gram_mem[40][3];
      3: weight_mem[7][30] = ~weight_mem[7][30];
      default: ;
    endcase
    $display("vectors %s: groups %0d symbols %0d beats %0d tones %0d columns %0d",
             vectors, groups, symbols, beats, tones, MAC_COLUMNS);

    cfg = CFG_RESET;
    cfg.groups = 7'(groups);
    cfg.symbols = 4'(symbols);
    cfg.filter_shift = config_mem[2][3:0];
    cfg.data_shift = config_mem[2][11:8];

    fe_tvalid = 1'b0;
    fe_tdata = '0;
    fe_tuser = '0;
    fe_tlast = 1'b0;
    chain_slot_done = 1'b0;
    chain_idle = 1'b1;
    inverse_groups_done = '0;
    errors = 0;
    cycle = 0;
    longest_gap = 0;

    repeat (5) @(posedge clk);
    if (fe_tready !== 1'b0) begin
      fail("fe_tready high in reset");
    end
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (fe_resync !== 1'b1) begin
      fail("fe_resync low after reset");
    end

    // Beats before the slot mark are discarded
    @(negedge clk);
    for (int b = 0; b < 3; b++) begin
      send_beat({4'd0, 8'h00, 96'(b + 1)});
    end
    repeat (4) @(posedge clk);
    if (phase != PHASE_IDLE || fe_resync !== 1'b1) begin
      fail("beats before the slot mark were not discarded");
    end

    // Core reset in the middle of the data step; the rest of the slot is
    // discarded and the next slot mark resynchronizes the front end.
    if (midreset != 0) begin
      fork
        send_slot(0);
        begin
          return_inverse(0);
          wait (partial_count == 20);
          rst_n <= 1'b0;
          chain_idle <= 1'b1;
          inverse_groups_done <= '0;
          repeat (2) @(posedge clk);
          if (fe_tready !== 1'b0) begin
            fail("fe_tready high in reset");
          end
          rst_n <= 1'b1;
          @(posedge clk);
          partial_count = 0;
        end
      join
      repeat (10) @(posedge clk);
      if (phase != PHASE_IDLE || fe_resync !== 1'b1 || partial_count != 0) begin
        fail("the rest of the slot was not discarded after the reset");
      end
    end

    for (int slot = midreset != 0 ? 1 : 0; slot < slots; slot++) begin
      int partials_before;
      partials_before = partial_count;
      gram_writes = 0;
      weight_writes = 0;
      slot_start = cycle;
      fork
        send_slot(slot);
        run_chain(slot);
      join
      wait (phase == PHASE_IDLE);
      repeat (4) @(posedge clk);
      if (!core_idle) begin
        fail("core not idle after the slot");
      end
      if (gram_writes != groups * 36) begin
        fail($sformatf("%0d Gram writes, expected %0d", gram_writes, groups * 36));
      end
      if (weight_writes != groups * 4) begin
        fail($sformatf("%0d weight writes, expected %0d", weight_writes, groups * 4));
      end
      $display("slot %0d: %0d cycles, %0d partials, longest gap between partials %0d",
               slot, cycle - slot_start, partial_count - partials_before, longest_gap);
      if (groups > 1) begin
        $display("slot %0d: Gram %0.1f cycles a group, filter %0.1f cycles a group", slot,
                 real'(gram_last_cycle - gram_first_cycle) / real'(groups - 1),
                 real'(weight_last_cycle - weight_first_cycle) / real'(groups - 1));
      end
      if (slot == 0 && fe_gaps == 0 && backpressure == 0 && midreset == 0) begin
        // Only the first symbol's run of tones is timed, group boundaries included.
        $display("FIGURE cycles_per_tone %0.3f",
                 real'(last_partial_cycle - first_partial_cycle) / real'(tones - 1));
        if (longest_gap > 4 * ((LAYERS + MAC_COLUMNS - 1) / MAC_COLUMNS)) begin
          fail($sformatf("a tone took %0d cycles", longest_gap));
        end
      end
      // Reset the accounting of the tone timing for the next slot
      longest_gap = 0;
      partial_count = 0;
    end

    framing_expected = slots > 1 ? 1 : 0;
    if (midreset != 0 && slots < 2) begin
      fail("a reset run needs two slots");
    end
    if (framing_seen != framing_expected) begin
      fail($sformatf("%0d framing events, expected %0d", framing_seen, framing_expected));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
