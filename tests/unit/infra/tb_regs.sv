`timescale 1ps/1fs

module tb_regs;
  import deq_pkg::*;

  real hclk_period = 4000.0;
  real core_period = 1000.0;
  int  seed;
  int  failures = 0;
  int  bad_size = 0;

  logic hclk = 0;
  logic clk_core = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("bad_size")) bad_size = 1;
  end

  initial begin
    #($urandom_range(0, 3999) * 1.0);
    forever begin
      hclk = 1;
      #(hclk_period / 2.0);
      hclk = 0;
      #(hclk_period / 2.0);
    end
  end

  initial begin
    #($urandom_range(0, 999) * 1.0);
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // DEVICE
  logic        rst_ahb_n = 0;
  logic        rst_core_n = 0;
  logic        core_rst_n;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        switch_toggle;
  logic        switch_target;
  logic        clk_source = 0;
  logic        switch_busy = 0;
  logic        switch_refused = 0;
  logic        switch_done = 0;

  logic        core_idle = 1;
  cfg_t        cfg;
  phase_t      phase = PHASE_IDLE;
  logic        fe_resync = 0;
  logic        slot_done = 0;
  logic [4:0]  core_events = 0;   // pivot, tone missing, framing, up link, dn link

  deq_rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  deq_regs u_regs (
    .hclk               (hclk),
    .rst_ahb_n          (rst_ahb_n),
    .rst_core_n         (rst_core_n),
    .test_mode          (1'b0),
    .ahb_hsel           (hsel),
    .ahb_haddr          (haddr),
    .ahb_htrans         (htrans),
    .ahb_hwrite         (hwrite),
    .ahb_hsize          (hsize),
    .ahb_hburst         (3'b000),
    .ahb_hprot          (4'b0011),
    .ahb_hwdata         (hwdata),
    .ahb_hready         (hreadyout),
    .ahb_hreadyout      (hreadyout),
    .ahb_hresp          (hresp),
    .ahb_hrdata         (hrdata),
    .switch_toggle      (switch_toggle),
    .switch_target      (switch_target),
    .clk_source         (clk_source),
    .switch_busy        (switch_busy),
    .fast_present       (1'b1),
    .slow_present       (1'b1),
    .switch_refused     (switch_refused),
    .switch_done        (switch_done),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .core_idle          (core_idle),
    .cfg                (cfg),
    .phase              (phase),
    .fe_resync          (fe_resync),
    .slot_done          (slot_done),
    .pivot_event        (core_events[0]),
    .tone_missing_event (core_events[1]),
    .framing_event      (core_events[2]),
    .up_link_reset      (core_events[3]),
    .dn_link_reset      (core_events[4])
  );

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_ROLE        = 12'h004;
  localparam logic [11:0] ADDR_GROUPS      = 12'h008;
  localparam logic [11:0] ADDR_SYMBOLS     = 12'h00C;
  localparam logic [11:0] ADDR_NOISE_VAR   = 12'h010;
  localparam logic [11:0] ADDR_PIVOT_FLOOR = 12'h014;
  localparam logic [11:0] ADDR_SHIFTS      = 12'h018;
  localparam logic [11:0] ADDR_COMMIT      = 12'h01C;
  localparam logic [11:0] ADDR_CLK_SWITCH  = 12'h020;
  localparam logic [11:0] ADDR_STATUS      = 12'h024;
  localparam logic [11:0] ADDR_EVENTS      = 12'h028;
  localparam logic [11:0] ADDR_SLOTS       = 12'h02C;

  // CONFIGURATION CHANGES ONLY WHILE THE CORE IS IDLE
  cfg_t cfg_prev;
  bit   cfg_watch = 0;

  always @(posedge clk_core) begin
    if (cfg_watch && core_rst_n && cfg != cfg_prev && !core_idle) fail("cfg changed while the core was busy");
    cfg_prev = cfg;
  end

  // AHB MASTER
  // Address phase right after an hclk edge, data phase in the next cycle; an ERROR holds the
  // data phase for its first cycle. Checks the two-cycle shape of every ERROR.
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge hclk);
    #1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    hsize = 3'b010;
    error = 0;
    cycles = 0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (hresp) error = 1;
      if (hreadyout) break;
      if (!hresp) fail("wait state without ERROR");
    end
    if (error && (cycles != 2 || !hresp)) fail($sformatf("ERROR response of %0d cycles", cycles));
    if (!error && cycles != 1) fail("OKAY response with a wait state");
    read_data = hrdata;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic        error;
    ahb_access(1, address, data, 3'b010, unused_data, error);
    if (error) fail($sformatf("write to %03h answered ERROR", address));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_access(0, address, 0, 3'b010, data, error);
    if (error) fail($sformatf("read of %03h answered ERROR", address));
  endtask

  task automatic check_word(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected) fail($sformatf("%s: %03h read %08h expected %08h", what, address, value, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] value;
    logic        error;
    ahb_access(write, address, 32'hFFFF_FFFF, size, value, error);
    if (!error) fail($sformatf("%s of %03h size %0d answered OKAY", write ? "write" : "read", address, size));
  endtask

  task automatic pulse_core_event(input int index);
    @(posedge clk_core);
    #1;
    core_events[index] = 1;
    @(posedge clk_core);
    #1;
    core_events[index] = 0;
  endtask

  task automatic wait_commit_taken();
    logic [31:0] value;
    int          polls = 0;
    do begin
      read_word(ADDR_COMMIT, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0]) fail("COMMIT never taken");
  endtask

  function automatic cfg_t make_cfg(input logic [1:0] role, input logic [6:0] groups, input logic [3:0] symbols,
                                    input logic [31:0] noise, input logic [31:0] floor,
                                    input logic [3:0] filter_shift, input logic [3:0] data_shift);
    cfg_t value;
    value.role = role;
    value.groups = groups;
    value.symbols = symbols;
    value.noise_var = noise;
    value.pivot_floor = floor;
    value.filter_shift = filter_shift;
    value.data_shift = data_shift;
    return value;
  endfunction

  task automatic write_cfg(input cfg_t value);
    write_word(ADDR_ROLE, {30'h3FFF_FFFF, value.role});
    write_word(ADDR_GROUPS, {25'h1FF_FFFF, value.groups});
    write_word(ADDR_SYMBOLS, {28'hFFF_FFFF, value.symbols});
    write_word(ADDR_NOISE_VAR, value.noise_var);
    write_word(ADDR_PIVOT_FLOOR, value.pivot_floor);
    write_word(ADDR_SHIFTS, {20'hFFFFF, value.data_shift, 4'hF, value.filter_shift});
  endtask

  task automatic check_cfg_fields(input cfg_t value, input string what);
    check_word(ADDR_ROLE, 32'(value.role), what);
    check_word(ADDR_GROUPS, 32'(value.groups), what);
    check_word(ADDR_SYMBOLS, 32'(value.symbols), what);
    check_word(ADDR_NOISE_VAR, value.noise_var, what);
    check_word(ADDR_PIVOT_FLOOR, value.pivot_floor, what);
    check_word(ADDR_SHIFTS, {20'd0, value.data_shift, 4'd0, value.filter_shift}, what);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] toggle_before;
    cfg_t        first_cfg;
    cfg_t        second_cfg;

    #20000;
    rst_core_n = 1;
    #20000;

    // Access in the first cycle after rst_ahb_n: released on an hclk edge, the address phase
    // is in the cycle that this edge starts
    @(posedge hclk);
    #1;
    rst_ahb_n = 1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = 1;
    haddr = ADDR_ROLE;
    hsize = bad_size ? 3'b000 : 3'b010;
    @(posedge hclk);
    #1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = 0;
    haddr = ADDR_ROLE;
    hsize = 3'b010;
    hwdata = 32'd2;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    if (hresp || !hreadyout) fail("first-cycle write not answered OKAY");
    @(posedge hclk);
    if (hrdata !== 32'd2) fail($sformatf("first-cycle write then read returned %08h", hrdata));

    // Reset values
    write_word(ADDR_ROLE, 0);
    check_word(ADDR_ID, 32'h4C44_5101, "ID");
    check_cfg_fields(CFG_RESET, "reset value");
    check_word(ADDR_COMMIT, 0, "COMMIT reset");
    check_word(ADDR_CLK_SWITCH, 0, "CLK_SWITCH reset");
    check_word(ADDR_SLOTS, 0, "SLOTS reset");
    read_word(ADDR_EVENTS, value);
    // The core reset ended before the registers' reset, so no event was recorded.
    if (value !== 32'h00) fail($sformatf("EVENTS after power-up reset %08h, expected none", value));
    write_word(ADDR_EVENTS, 32'hFF);
    check_word(ADDR_EVENTS, 0, "EVENTS cleared");
    if (cfg !== CFG_RESET) fail("core configuration not at its reset value");

    // Fields, masks and writes to read-only words
    for (int i = 0; i < 20; i++) begin
      cfg_t random_cfg;
      random_cfg = make_cfg($urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom);
      write_cfg(random_cfg);
      check_cfg_fields(random_cfg, "field read-back");
    end
    write_word(ADDR_ID, 0);
    check_word(ADDR_ID, 32'h4C44_5101, "ID after a write");
    write_word(ADDR_SLOTS, 32'hFFFF);
    check_word(ADDR_SLOTS, 0, "SLOTS after a write");

    // Back-to-back write and read of one word, no idle cycle between
    @(posedge hclk);
    #1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = 1;
    haddr = ADDR_NOISE_VAR;
    @(posedge hclk);
    #1;
    hwrite = 0;
    hwdata = 32'h1234_5678;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    @(posedge hclk);
    if (hrdata !== 32'h1234_5678) fail($sformatf("read behind a write returned %08h", hrdata));

    // IDLE and BUSY transfers do nothing
    @(posedge hclk);
    #1;
    hsel = 1;
    htrans = 2'b01;
    hwrite = 1;
    haddr = ADDR_NOISE_VAR;
    @(posedge hclk);
    #1;
    htrans = 2'b00;
    hwdata = 32'hDEAD_BEEF;
    @(posedge hclk);
    #1;
    hsel = 0;
    if (hresp || !hreadyout) fail("BUSY transfer not answered OKAY");
    check_word(ADDR_NOISE_VAR, 32'h1234_5678, "after a BUSY transfer");

    // ERROR responses
    write_word(ADDR_ROLE, 1);
    expect_error(0, ADDR_ROLE, 3'b000);
    expect_error(1, ADDR_ROLE, 3'b001);
    expect_error(1, ADDR_ROLE, 3'b011);
    expect_error(0, 12'h030, 3'b010);
    expect_error(1, 12'h0FC, 3'b010);
    expect_error(0, 12'h100, 3'b010);
    expect_error(1, 12'hFFC, 3'b010);
    expect_error(1, 12'h006, 3'b010);
    check_word(ADDR_ROLE, 1, "after ERROR writes");
    check_word(ADDR_NOISE_VAR, 32'h1234_5678, "after ERROR writes");

    // COMMIT only while idle, with the value held when COMMIT was written
    cfg_watch = 1;
    first_cfg = make_cfg(2, 27, 5, 32'h0001_0000, 32'h0000_0400, 9, 11);
    second_cfg = make_cfg(1, 3, 1, 32'h2, 32'h3, 4, 5);
    write_cfg(first_cfg);
    core_idle = 0;
    write_word(ADDR_COMMIT, 1);
    check_word(ADDR_COMMIT, 1, "COMMIT in flight");
    write_cfg(second_cfg);
    write_word(ADDR_COMMIT, 1);
    #200000;
    if (cfg !== CFG_RESET) fail("configuration taken while the core was busy");
    @(posedge clk_core);
    #1;
    core_idle = 1;
    wait_commit_taken();
    if (cfg !== first_cfg) fail("core did not take the configuration held when COMMIT was written");
    check_cfg_fields(second_cfg, "fields after commit");
    write_word(ADDR_COMMIT, 1);
    wait_commit_taken();
    if (cfg !== second_cfg) fail("second commit not taken");

    // AHB reset alone: registers clear, the core keeps its copy, first-cycle read after it
    @(posedge hclk);
    #1;
    rst_ahb_n = 0;
    #30000;
    @(posedge hclk);
    #1;
    rst_ahb_n = 1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = 0;
    haddr = ADDR_GROUPS;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    @(posedge hclk);
    if (hrdata !== 32'd64) fail($sformatf("first-cycle read after AHB reset returned %08h", hrdata));
    if (cfg !== second_cfg) fail("core configuration lost on an AHB reset");
    check_cfg_fields(CFG_RESET, "after AHB reset");
    read_word(ADDR_EVENTS, value);
    if (value[7] !== 1'b0) fail($sformatf("EVENTS after an AHB reset alone %08h, CORE_RESET set", value));

    // Core reset alone reloads the committed copy; after an AHB reset with no commit it is the
    // reset value
    write_cfg(first_cfg);
    write_word(ADDR_COMMIT, 1);
    wait_commit_taken();
    write_cfg(second_cfg);
    write_word(ADDR_EVENTS, 32'hFF);
    #($urandom_range(0, 3999) * 1.0);
    rst_core_n = 0;
    #10000;
    if (cfg !== CFG_RESET) fail("configuration not at its reset value during the core reset");
    rst_core_n = 1;
    repeat (3) @(posedge clk_core);
    write_word(ADDR_NOISE_VAR, 32'h55);
    #100000;
    if (cfg !== first_cfg) fail("core reset did not reload the committed copy");
    check_word(ADDR_COMMIT, 0, "COMMIT after reload");
    read_word(ADDR_EVENTS, value);
    if (value !== 32'h80) fail($sformatf("EVENTS after core reset %08h, expected CORE_RESET only", value));

    @(posedge hclk);
    #1;
    rst_ahb_n = 0;
    #20000;
    @(posedge hclk);
    #1;
    rst_ahb_n = 1;
    rst_core_n = 0;
    #10000;
    rst_core_n = 1;
    #100000;
    if (cfg !== CFG_RESET) fail("core reset after an AHB reset loaded an old copy");

    // STATUS and SLOTS from the core
    @(posedge clk_core);
    #1;
    phase = PHASE_DATA;
    core_idle = 0;
    fe_resync = 1;
    #40000;
    read_word(ADDR_STATUS, value);
    if (value[7:4] !== 4'b1110) fail($sformatf("STATUS core bits %b expected 1110", value[7:4]));
    @(posedge clk_core);
    #1;
    phase = PHASE_IDLE;
    core_idle = 1;
    fe_resync = 0;
    for (int i = 0; i < 37; i++) begin
      @(posedge clk_core);
      #1;
      slot_done = 1;
      @(posedge clk_core);
      #1;
      slot_done = 0;
    end
    #40000;
    read_word(ADDR_STATUS, value);
    if (value[7:4] !== 4'b0001) fail($sformatf("STATUS core bits %b expected 0001", value[7:4]));
    check_word(ADDR_SLOTS, 37, "SLOTS");

    // Core events, W1C, and an event in the same cycle as its clear
    write_word(ADDR_EVENTS, 32'hFF);
    for (int i = 0; i < 5; i++) begin
      pulse_core_event(i);
      #40000;
      read_word(ADDR_EVENTS, value);
      if (value[7:0] !== 8'(1 << (i + 2))) fail($sformatf("core event %0d gave EVENTS %02h", i, value[7:0]));
      write_word(ADDR_EVENTS, 32'(1 << (i + 2)));
    end
    repeat (50) pulse_core_event(2);
    #40000;
    check_word(ADDR_EVENTS, 32'h10, "merged framing events");
    write_word(ADDR_EVENTS, 32'h10);
    check_word(ADDR_EVENTS, 0, "after W1C");

    @(posedge hclk);
    #1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = 1;
    haddr = ADDR_EVENTS;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwdata = 32'h02;
    switch_done = 1;
    @(posedge hclk);
    #1;
    switch_done = 0;
    check_word(ADDR_EVENTS, 32'h02, "event in the cycle of its clear");
    write_word(ADDR_EVENTS, 32'hFF);

    // Clock switch requests
    toggle_before = 32'(switch_toggle);
    write_word(ADDR_CLK_SWITCH, 1);
    #1;
    if (switch_toggle == toggle_before[0] || switch_target != 1) fail("request to fast made no toggle");
    switch_busy = 1;
    check_word(ADDR_STATUS, 32'h1E, "STATUS while busy");
    write_word(ADDR_CLK_SWITCH, 0);
    #1;
    if (switch_toggle != !toggle_before[0]) fail("request while busy made a toggle");
    check_word(ADDR_EVENTS, 32'h01, "request while busy");
    write_word(ADDR_EVENTS, 32'hFF);
    @(posedge hclk);
    #1;
    switch_busy = 0;
    clk_source = 1;
    switch_done = 1;
    @(posedge hclk);
    #1;
    switch_done = 0;
    write_word(ADDR_CLK_SWITCH, 1);
    #1;
    if (switch_toggle != !toggle_before[0]) fail("request for the running source made a toggle");
    check_word(ADDR_EVENTS, 32'h02, "request for the running source");
    @(posedge hclk);
    #1;
    rst_ahb_n = 0;
    #10000;
    @(posedge hclk);
    #1;
    rst_ahb_n = 1;
    if (switch_toggle != !toggle_before[0] || switch_target != 1) fail("AHB reset moved the switch request");
    check_word(ADDR_CLK_SWITCH, 0, "CLK_SWITCH after AHB reset");

    if (failures == 0) begin
      $display("BENCH PASS tb_regs");
    end else begin
      $display("BENCH FAIL tb_regs %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL tb_regs timeout");
    $finish;
  end

endmodule
