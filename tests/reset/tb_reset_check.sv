`timescale 1ns/1ps

module tb_reset_check;

  // PORTS
  logic         clk_fast = 1'b0;
  logic         clk_slow = 1'b0;
  logic         clk_up = 1'b0;
  logic         clk_dn = 1'b0;
  logic         hclk = 1'b0;
  logic         clk_core_out;
  logic         rst_core_n;
  logic         rst_up_n;
  logic         rst_dn_n;
  logic         rst_ahb_n;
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
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lyonnesse_deq dut (.*);

  // CLOCKS
  // Periods of the specification, at fixed phases
  always #0.5ns clk_fast = ~clk_fast;
  always #1.01725ns clk_slow = ~clk_slow;
  initial begin
    #0.3ns;
    forever #1.28ns clk_up = ~clk_up;
  end
  initial begin
    #0.7ns;
    forever #1.28ns clk_dn = ~clk_dn;
  end
  initial begin
    #0.1ns;
    forever #2.0ns hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 16;

  string control_name [CONTROLS] = '{"fe_tready", "eq_tvalid", "eq_tlast", "eq_tuser", "up_rx_tready",
                                      "up_tx_tvalid", "up_tx_tlast", "up_tx_tuser", "dn_tx_tvalid",
                                      "dn_tx_tlast", "dn_tx_tuser", "dn_rx_tready", "ahb_hreadyout",
                                      "ahb_hresp", "clk_core_out", "scan_out"};

  // With +valid_qualified, tlast and tuser count only while their tvalid is not low, as the
  // stream protocol reads them.
  logic valid_qualified = 1'b0;
  logic eq_open;
  logic up_open;
  logic dn_open;
  logic unknown [CONTROLS];

  assign eq_open = !valid_qualified || eq_tvalid !== 1'b0;
  assign up_open = !valid_qualified || up_tx_tvalid !== 1'b0;
  assign dn_open = !valid_qualified || dn_tx_tvalid !== 1'b0;

  always_comb begin
    unknown[0] = $isunknown(fe_tready);
    unknown[1] = $isunknown(eq_tvalid);
    unknown[2] = eq_open && $isunknown(eq_tlast);
    unknown[3] = eq_open && $isunknown(eq_tuser);
    unknown[4] = $isunknown(up_rx_tready);
    unknown[5] = $isunknown(up_tx_tvalid);
    unknown[6] = up_open && $isunknown(up_tx_tlast);
    unknown[7] = up_open && $isunknown(up_tx_tuser);
    unknown[8] = $isunknown(dn_tx_tvalid);
    unknown[9] = dn_open && $isunknown(dn_tx_tlast);
    unknown[10] = dn_open && $isunknown(dn_tx_tuser);
    unknown[11] = $isunknown(dn_rx_tready);
    unknown[12] = $isunknown(ahb_hreadyout);
    unknown[13] = $isunknown(ahb_hresp);
    unknown[14] = $isunknown(clk_core_out);
    unknown[15] = $isunknown(scan_out);
  end

  // Sampled every 250 ps, between the clock edges of every domain
  logic    checking = 1'b0;
  logic    seen_unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int      samples = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      seen_unknown[index] = 1'b0;
    end
  end

  always #0.25ns begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index] && !seen_unknown[index]) begin
          seen_unknown[index] = 1'b1;
          first_unknown[index] = $realtime;
        end
      end
    end
  end

  // RUN
  realtime reset_ns = 200.0ns;
  realtime released;
  realtime check_ns = 2000.0ns;
  int failed;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("check_ns=%f", check_ns));
    valid_qualified = $test$plusargs("valid_qualified");

    // Inputs known from time zero, streams idle and every receiver ready
    {fe_tdata, fe_tuser, fe_tlast, fe_tvalid} = '0;
    {up_rx_tdata, up_rx_tuser, up_rx_tlast, up_rx_tvalid} = '0;
    {dn_rx_tdata, dn_rx_tuser, dn_rx_tlast, dn_rx_tvalid} = '0;
    {eq_tready, up_tx_tready, dn_tx_tready} = '1;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata} = '0;
    ahb_hready = 1'b1;
    {test_mode, scan_en, scan_in} = '0;

    // Every reset asserted from the start, released in turn
    {rst_core_n, rst_up_n, rst_dn_n, rst_ahb_n} = '0;
    #(reset_ns / 2);

    // Outputs must be known from the middle of the reset on, through the release and after it
    checking = 1'b1;
    #(reset_ns / 2);
    @(posedge hclk);
    #0.05ns;
    rst_ahb_n = 1'b1;
    #3.1ns;
    rst_up_n = 1'b1;
    #2.3ns;
    rst_dn_n = 1'b1;
    #1.7ns;
    rst_core_n = 1'b1;
    released = $realtime;
    #(check_ns);
    checking = 1'b0;

    // REPORT
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (seen_unknown[index]) begin
        failed++;
        $display("%s: X or Z, first at %0d ps", control_name[index], longint'(first_unknown[index] * 1000));
      end else begin
        $display("%s: known", control_name[index]);
      end
    end
    $display("at the end: fe_tready %b, up_rx_tready %b, dn_rx_tready %b, eq_tvalid %b, up_tx_tvalid %b, dn_tx_tvalid %b, ahb_hreadyout %b, ahb_hresp %b",
             fe_tready, up_rx_tready, dn_rx_tready, eq_tvalid, up_tx_tvalid, dn_tx_tvalid, ahb_hreadyout, ahb_hresp);
    $display("%0d samples from %0d ns to %0d ns, last reset released at %0d ps", samples,
             longint'(reset_ns / 2), longint'($realtime), longint'(released * 1000));
    $display("control outputs: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed != 0) begin
      $error("RESET FAIL");
      $finish;
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
