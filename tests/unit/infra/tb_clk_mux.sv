`timescale 1ps/1fs

module tb_clk_mux;
  import deq_pkg::*;

  // CLOCKS
  real fast_period = 1000.1;  // 100 ppm off the hclk grid, so the phase walks
  real slow_period = 2034.5;
  real hclk_period = 4000.0;
  real fast_high;
  bit  fast_run = 1;

  logic clk_fast = 0;
  logic clk_slow = 0;
  logic hclk = 0;

  int  seed;
  int  failures = 0;
  int  bad_duty = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("bad_duty")) bad_duty = 1;
    fast_high = bad_duty ? 0.3 * fast_period : 0.5 * fast_period;
  end

  initial begin
    #($urandom_range(0, 999) * 1.0);
    forever begin
      if (fast_run) begin
        clk_fast = 1;
        #(fast_high);
        clk_fast = 0;
        #(fast_period - fast_high);
      end else begin
        #(fast_period);
      end
    end
  end

  initial begin
    #($urandom_range(0, 2000) * 1.0);
    forever begin
      clk_slow = 1;
      #(slow_period / 2.0);
      clk_slow = 0;
      #(slow_period / 2.0);
    end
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

  // DEVICE
  logic        rst_core_n = 0;
  logic        rst_ahb_n = 0;
  logic        test_mode = 0;
  logic        core_idle = 1;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic clk_core;
  logic switch_toggle;
  logic switch_target;
  logic clk_source;
  logic switch_busy;
  logic fast_present;
  logic slow_present;
  logic switch_refused;
  logic switch_done;
  cfg_t cfg;

  deq_clk_mux u_mux (
    .clk_fast       (clk_fast),
    .clk_slow       (clk_slow),
    .hclk           (hclk),
    .rst_core_n     (rst_core_n),
    .rst_ahb_n      (rst_ahb_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .switch_toggle  (switch_toggle),
    .switch_target  (switch_target),
    .core_idle      (core_idle),
    .clk_core       (clk_core),
    .clk_source     (clk_source),
    .switch_busy    (switch_busy),
    .fast_present   (fast_present),
    .slow_present   (slow_present),
    .switch_refused (switch_refused),
    .switch_done    (switch_done)
  );

  logic core_rst_n;

  deq_rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  deq_regs u_regs (
    .hclk               (hclk),
    .rst_ahb_n          (rst_ahb_n),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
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
    .fast_present       (fast_present),
    .slow_present       (slow_present),
    .switch_refused     (switch_refused),
    .switch_done        (switch_done),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .core_idle          (core_idle),
    .cfg                (cfg),
    .phase              (PHASE_IDLE),
    .fe_resync          (1'b0),
    .slot_done          (1'b0),
    .pivot_event        (1'b0),
    .tone_missing_event (1'b0),
    .framing_event      (1'b0),
    .up_link_reset      (1'b0),
    .dn_link_reset      (1'b0)
  );

  localparam logic [11:0] ADDR_CLK_SWITCH = 12'h020;
  localparam logic [11:0] ADDR_STATUS     = 12'h024;
  localparam logic [11:0] ADDR_EVENTS     = 12'h028;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // PHASE AND SOURCE MONITOR
  // Every clk_core phase is timed from the edges. The source of each rising edge is read from
  // the gate outputs inside the mux.
  realtime last_edge = 0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  bit      phase_armed = 0;
  int      edge_source = -1;      // 0 slow, 1 fast, of the latest rising edge
  realtime edge_time [2];

  always @(posedge clk_core) begin
    if (phase_armed) begin
      if ($realtime - last_edge < min_low) min_low = $realtime - last_edge;
      if ($realtime - last_edge < 499.999) fail($sformatf("low phase of %0.1f ps", $realtime - last_edge));
    end
    last_edge = $realtime;
    phase_armed = 1;
    if (u_mux.fast_gclk && u_mux.slow_gclk) fail("both gates open");
    edge_source = u_mux.fast_gclk ? 1 : 0;
    edge_time[edge_source] = $realtime;
  end

  always @(negedge clk_core) begin
    if (phase_armed) begin
      if ($realtime - last_edge < min_high) min_high = $realtime - last_edge;
      if ($realtime - last_edge < 499.999) fail($sformatf("high phase of %0.1f ps", $realtime - last_edge));
    end
    last_edge = $realtime;
  end

  // AHB MASTER
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data,
                            output logic error, output realtime end_time);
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
    error = 0;
    forever begin
      @(posedge hclk);
      if (hresp) error = 1;
      if (hreadyout) break;
    end
    read_data = hrdata;
    end_time = $realtime;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output realtime end_time);
    logic [31:0] unused_data;
    logic        error;
    ahb_access(1, address, data, 3'b010, unused_data, error, end_time);
    if (error) fail($sformatf("write to %03h answered ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic    error;
    realtime end_time;
    ahb_access(0, address, 0, 3'b010, data, error, end_time);
    if (error) fail($sformatf("read of %03h answered ERROR", address));
  endtask

  task automatic clear_events();
    realtime end_time;
    ahb_write(ADDR_EVENTS, 32'hFF, end_time);
  endtask

  // SWITCH AND MEASURE
  real switch_max [2] = '{0.0, 0.0};
  real switch_min [2] = '{1.0e9, 1.0e9};
  real switch_sum [2] = '{0.0, 0.0};
  int  switch_count [2] = '{0, 0};

  task automatic switch_to(input int target);
    realtime     write_edge;
    realtime     first_edge;
    real         cycles;
    logic [31:0] value;
    int          timeout;

    clear_events();
    ahb_write(ADDR_CLK_SWITCH, target, write_edge);
    timeout = 0;
    while (!(edge_source == target && edge_time[target] > write_edge) && timeout < 200) begin
      #100;
      timeout++;
    end
    if (timeout >= 200) begin
      fail($sformatf("no clk_core edge from source %0d after the request", target));
      return;
    end
    first_edge = edge_time[target];
    cycles = (first_edge - write_edge) / slow_period;
    if (cycles > 6.0) fail($sformatf("switch to %0d took %0.3f slow cycles", target, cycles));
    if (cycles > switch_max[target]) switch_max[target] = cycles;
    if (cycles < switch_min[target]) switch_min[target] = cycles;
    switch_sum[target] += cycles;
    switch_count[target]++;

    // Done, status and no edge from the old source afterwards
    repeat (6) @(posedge hclk);
    ahb_read(ADDR_STATUS, value);
    if (value[0] != target[0]) fail($sformatf("STATUS.CLK_SOURCE %0d after switch to %0d", value[0], target));
    if (value[1]) fail("SWITCH_BUSY still set");
    ahb_read(ADDR_EVENTS, value);
    if (!value[1]) fail("SWITCH_DONE not set");
    if (value[0]) fail("SWITCH_REFUSED set on an accepted switch");
    if (edge_time[1 - target] > first_edge) fail("edge from the old source after the switch");
  endtask

  task automatic expect_refused(input int target, input string reason);
    realtime     write_edge;
    logic [31:0] value;
    int          source_before;

    source_before = edge_source;
    clear_events();
    ahb_write(ADDR_CLK_SWITCH, target, write_edge);
    repeat (12) @(posedge hclk);
    ahb_read(ADDR_EVENTS, value);
    if (!value[0]) fail($sformatf("request to %0d not refused (%s)", target, reason));
    if (value[1]) fail($sformatf("request to %0d reported done (%s)", target, reason));
    ahb_read(ADDR_STATUS, value);
    if (value[0] != source_before[0]) fail($sformatf("source moved on a refused request (%s)", reason));
    if (edge_source != source_before) fail($sformatf("clk_core moved on a refused request (%s)", reason));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    realtime     end_time;
    realtime     stop_time;
    int          iterations;

    if (!$value$plusargs("iterations=%d", iterations)) iterations = 100;

    #20000;
    rst_ahb_n = 1;
    #10000;
    @(negedge clk_slow);
    rst_core_n = 1;
    #200000;

    // Start on slow, then switch both ways at random times
    ahb_read(ADDR_STATUS, value);
    if (value[0] != 0) fail("not on clk_slow after reset");
    if (value[3:2] != 2'b11) fail($sformatf("presence %b after reset", value[3:2]));
    for (int i = 0; i < iterations; i++) begin
      #($urandom_range(0, 40000) * 1.0);
      switch_to(1);
      #($urandom_range(0, 40000) * 1.0);
      switch_to(0);
    end

    // Request for the running source completes at once
    clear_events();
    ahb_write(ADDR_CLK_SWITCH, 0, end_time);
    repeat (2) @(posedge hclk);
    ahb_read(ADDR_EVENTS, value);
    if (value[1:0] != 2'b10) fail($sformatf("request for the running source gave events %b", value[1:0]));

    // Core busy: refused both ways
    core_idle = 0;
    expect_refused(1, "core busy, on slow");
    core_idle = 1;
    switch_to(1);
    core_idle = 0;
    expect_refused(0, "core busy, on fast");
    core_idle = 1;
    switch_to(0);

    // Second request while the first is in flight
    begin
      realtime first_edge;
      ahb_write(ADDR_CLK_SWITCH, 1, first_edge);
      ahb_write(ADDR_CLK_SWITCH, 0, end_time);
      repeat (12) @(posedge hclk);
      ahb_read(ADDR_EVENTS, value);
      if (value[1:0] != 2'b11) fail($sformatf("request while busy gave events %b", value[1:0]));
      ahb_read(ADDR_STATUS, value);
      if (value[0] != 1) fail("first request lost behind a refused second one");
      switch_to(0);
    end

    // Stopped clk_fast: absent within a few hundred ns, request refused, then recovered
    fast_run = 0;
    stop_time = $realtime;
    while (fast_present) @(posedge hclk);
    $display("FIGURE fast_absent_after_ns %0.1f", ($realtime - stop_time) / 1000.0);
    if ($realtime - stop_time > 300000) fail("stopped clk_fast still present after 300 ns");
    expect_refused(1, "clk_fast stopped");
    fast_run = 1;
    #200000;
    if (!fast_present) fail("clk_fast not present after restart");
    switch_to(1);

    // AHB reset alone, on fast: the source stays, the register clears, and a write in the first
    // cycle after the release is taken
    @(posedge hclk);
    #1;
    rst_ahb_n = 0;
    #50000;
    @(posedge hclk);
    #10;
    rst_ahb_n = 1;
    hsel = 1;
    htrans = 2'b10;
    hwrite = 0;
    haddr = ADDR_CLK_SWITCH;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    @(posedge hclk);
    if (hrdata[0] != 0) fail("CLK_SWITCH not cleared by the AHB reset");
    if (edge_source != 1 || $realtime - edge_time[1] > 2000) fail("clk_core left clk_fast on an AHB reset");
    ahb_read(ADDR_STATUS, value);
    if (value[0] != 1) fail("STATUS.CLK_SOURCE lost on an AHB reset");
    begin
      realtime write_edge;
      @(posedge hclk);
      #1;
      rst_ahb_n = 0;
      #20000;
      @(posedge hclk);
      #10;
      rst_ahb_n = 1;
      hsel = 1;
      htrans = 2'b10;
      hwrite = 1;
      haddr = ADDR_CLK_SWITCH;
      @(posedge hclk);
      #1;
      hsel = 0;
      htrans = 2'b00;
      hwdata = 0;
      @(posedge hclk);
      write_edge = $realtime;
      #30000;
      if (!(edge_source == 0 && edge_time[0] > write_edge)) fail("write in the first cycle after the AHB reset not taken");
      ahb_read(ADDR_STATUS, value);
      if (value[0] != 0) fail("no switch to slow after the first-cycle write");
    end

    // Core reset on fast returns the mux to slow
    switch_to(1);
    @(posedge clk_fast);
    #($urandom_range(0, 999) * 1.0);
    rst_core_n = 0;
    #30000;
    if (!(edge_source == 0 && $realtime - edge_time[0] < 3000)) fail("clk_core not on clk_slow during the core reset");
    rst_core_n = 1;
    #200000;
    ahb_read(ADDR_STATUS, value);
    if (value[0] != 0) fail("STATUS.CLK_SOURCE not slow after the core reset");
    switch_to(1);

    // Test mode forces slow and refuses requests
    test_mode = 1;
    #30000;
    if (!(edge_source == 0 && $realtime - edge_time[0] < 3000)) fail("test_mode did not force clk_slow");
    expect_refused(1, "test mode");
    test_mode = 0;
    #10000;
    switch_to(1);
    switch_to(0);

    // REPORT
    for (int target = 0; target < 2; target++) begin
      $display("FIGURE switch_to_%s_slow_cycles max %0.3f min %0.3f mean %0.3f over %0d",
               target ? "fast" : "slow", switch_max[target], switch_min[target],
               switch_sum[target] / switch_count[target], switch_count[target]);
    end
    $display("FIGURE clk_core_min_high_ps %0.1f", min_high);
    $display("FIGURE clk_core_min_low_ps %0.1f", min_low);
    if (failures == 0) begin
      $display("BENCH PASS tb_clk_mux");
    end else begin
      $display("BENCH FAIL tb_clk_mux %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL tb_clk_mux timeout");
    $finish;
  end

endmodule
