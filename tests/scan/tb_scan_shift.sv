`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int PATTERN = 96;
  localparam realtime HALF_PERIOD = 5.0ns;  // shift period 10 ns on every clock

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
  // test_mode forces the core clock to clk_slow, so every clock port shifts at the same period.
  always begin
    #(HALF_PERIOD);
    clk_fast = ~clk_fast;
    clk_slow = ~clk_slow;
    clk_up = ~clk_up;
    clk_dn = ~clk_dn;
    hclk = ~hclk;
  end

  // PATTERN
  // A single 1 among zeros, a single 0 among ones, alternating bits, then pairs.
  function automatic logic pattern_bit(int position);
    if (position < 0 || position >= PATTERN) begin
      return 1'b0;
    end
    if (position < 16) begin
      return position == 8;
    end
    if (position < 32) begin
      return position != 24;
    end
    if (position < 64) begin
      return position[0];
    end
    return position[1];
  endfunction

  // SHIFT
  int length [CHAINS];
  int parity [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int longest;
  int chains;
  int failed;

  initial begin
    chains = 0;
    void'($value$plusargs("chains=%d", chains));
    if (chains != CHAINS) begin
      $fatal(1, "scan shift: expected +chains=%0d, got %0d", CHAINS, chains);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "scan shift: no +length%0d", chain);
      end
      name = $sformatf("parity%0d=%%d", chain);
      if (!$value$plusargs(name, parity[chain])) begin
        $fatal(1, "scan shift: no +parity%0d", chain);
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Functional inputs held low, test ports in shift
    {fe_tdata, fe_tuser, fe_tlast, fe_tvalid, eq_tready} = '0;
    {up_rx_tdata, up_rx_tuser, up_rx_tlast, up_rx_tvalid, up_tx_tready} = '0;
    {dn_rx_tdata, dn_rx_tuser, dn_rx_tlast, dn_rx_tvalid, dn_tx_tready} = '0;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata} = '0;
    ahb_hready = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // The clock mux starts its slow gate from a reset, as on the tester.
    {rst_core_n, rst_up_n, rst_dn_n, rst_ahb_n} = '0;
    repeat (8) @(negedge clk_slow);
    {rst_core_n, rst_up_n, rst_dn_n, rst_ahb_n} = '1;
    repeat (4) @(negedge clk_slow);

    // Inputs change and outputs are sampled at the falling edge. Before rising
    // edge n, scan_out of a chain of length L shows pattern bit n - L.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - length[chain];
        if (position >= 0 && position < PATTERN) begin
          expected = pattern_bit(position) ^ parity[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = position;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(cycle);
      end
      @(negedge clk_slow);
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d length %4d parity %0d: %0d bits as expected", chain, length[chain], parity[chain],
                 PATTERN);
      end else begin
        failed++;
        $display("chain %2d length %4d parity %0d: %0d of %0d bits wrong, first at pattern bit %0d", chain,
                 length[chain], parity[chain], errors[chain], PATTERN, first_error[chain]);
      end
    end
    $display("chains: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
