// Lyonnesse-DEQ: one node of a daisy-chained MMSE equalizer.
module lyonnesse_deq
  import deq_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_fast,
  input  logic         clk_slow,
  input  logic         clk_up,
  input  logic         clk_dn,
  input  logic         hclk,
  output logic         clk_core_out,
  input  logic         rst_core_n,
  input  logic         rst_up_n,
  input  logic         rst_dn_n,
  input  logic         rst_ahb_n,

  // FRONT-END INPUT
  input  logic [95:0]  fe_tdata,
  input  logic [7:0]   fe_tuser,
  input  logic         fe_tlast,
  input  logic         fe_tvalid,
  output logic         fe_tready,

  // EQUALIZED OUTPUT
  output logic [63:0]  eq_tdata,
  output logic [7:0]   eq_tuser,
  output logic         eq_tlast,
  output logic         eq_tvalid,
  input  logic         eq_tready,

  // HEAD-SIDE CHAIN PORT
  input  logic [127:0] up_rx_tdata,
  input  logic [7:0]   up_rx_tuser,
  input  logic         up_rx_tlast,
  input  logic         up_rx_tvalid,
  output logic         up_rx_tready,
  output logic [127:0] up_tx_tdata,
  output logic [7:0]   up_tx_tuser,
  output logic         up_tx_tlast,
  output logic         up_tx_tvalid,
  input  logic         up_tx_tready,

  // TAIL-SIDE CHAIN PORT
  output logic [127:0] dn_tx_tdata,
  output logic [7:0]   dn_tx_tuser,
  output logic         dn_tx_tlast,
  output logic         dn_tx_tvalid,
  input  logic         dn_tx_tready,
  input  logic [127:0] dn_rx_tdata,
  input  logic [7:0]   dn_rx_tuser,
  input  logic         dn_rx_tlast,
  input  logic         dn_rx_tvalid,
  output logic         dn_rx_tready,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CORE CLOCK
  logic clk_core;
  logic core_rst_n;

  logic       switch_toggle;
  logic       switch_target;
  logic       core_idle;
  logic       clk_source;
  logic       switch_busy;
  logic       fast_present;
  logic       slow_present;
  logic       switch_refused;
  logic       switch_done;

  deq_clk_mux u_clk_mux (
    .clk_fast       (clk_fast),
    .clk_slow       (clk_slow),
    .hclk           (hclk),
    .rst_core_n     (rst_core_n),
    .rst_ahb_n      (rst_ahb_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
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

  assign clk_core_out = clk_core;

  deq_rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // REGISTERS AND CONFIGURATION
  cfg_t        cfg;
  phase_t      phase;
  logic        fe_resync;
  logic        slot_done;
  logic        pivot_event;
  logic        tone_missing_event;
  logic        framing_event;
  logic        up_link_reset_event;
  logic        dn_link_reset_event;

  deq_regs u_regs (
    .hclk               (hclk),
    .rst_ahb_n          (rst_ahb_n),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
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
    .phase              (phase),
    .fe_resync          (fe_resync),
    .slot_done          (slot_done),
    .pivot_event        (pivot_event),
    .tone_missing_event (tone_missing_event),
    .framing_event      (framing_event),
    .up_link_reset      (up_link_reset_event),
    .dn_link_reset      (dn_link_reset_event)
  );

  // CHAIN PORTS
  logic         up_rx_valid;
  logic         up_rx_ready;
  logic [127:0] up_rx_data;
  logic [7:0]   up_rx_user;
  logic         up_rx_last;
  logic         up_tx_valid;
  logic         up_tx_ready;
  logic [127:0] up_tx_data;
  logic [7:0]   up_tx_user;
  logic         up_tx_last;

  deq_chain_port u_up_port (
    .clk_link         (clk_up),
    .rst_link_n       (rst_up_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .rx_tdata         (up_rx_tdata),
    .rx_tuser         (up_rx_tuser),
    .rx_tlast         (up_rx_tlast),
    .rx_tvalid        (up_rx_tvalid),
    .rx_tready        (up_rx_tready),
    .tx_tdata         (up_tx_tdata),
    .tx_tuser         (up_tx_tuser),
    .tx_tlast         (up_tx_tlast),
    .tx_tvalid        (up_tx_tvalid),
    .tx_tready        (up_tx_tready),
    .core_rx_valid    (up_rx_valid),
    .core_rx_ready    (up_rx_ready),
    .core_rx_data     (up_rx_data),
    .core_rx_user     (up_rx_user),
    .core_rx_last     (up_rx_last),
    .core_tx_valid    (up_tx_valid),
    .core_tx_ready    (up_tx_ready),
    .core_tx_data     (up_tx_data),
    .core_tx_user     (up_tx_user),
    .core_tx_last     (up_tx_last),
    .link_reset_event (up_link_reset_event)
  );

  logic         dn_rx_valid;
  logic         dn_rx_ready;
  logic [127:0] dn_rx_data;
  logic [7:0]   dn_rx_user;
  logic         dn_rx_last;
  logic         dn_tx_valid;
  logic         dn_tx_ready;
  logic [127:0] dn_tx_data;
  logic [7:0]   dn_tx_user;
  logic         dn_tx_last;

  deq_chain_port u_dn_port (
    .clk_link         (clk_dn),
    .rst_link_n       (rst_dn_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .rx_tdata         (dn_rx_tdata),
    .rx_tuser         (dn_rx_tuser),
    .rx_tlast         (dn_rx_tlast),
    .rx_tvalid        (dn_rx_tvalid),
    .rx_tready        (dn_rx_tready),
    .tx_tdata         (dn_tx_tdata),
    .tx_tuser         (dn_tx_tuser),
    .tx_tlast         (dn_tx_tlast),
    .tx_tvalid        (dn_tx_tvalid),
    .tx_tready        (dn_tx_tready),
    .core_rx_valid    (dn_rx_valid),
    .core_rx_ready    (dn_rx_ready),
    .core_rx_data     (dn_rx_data),
    .core_rx_user     (dn_rx_user),
    .core_rx_last     (dn_rx_last),
    .core_tx_valid    (dn_tx_valid),
    .core_tx_ready    (dn_tx_ready),
    .core_tx_data     (dn_tx_data),
    .core_tx_user     (dn_tx_user),
    .core_tx_last     (dn_tx_last),
    .link_reset_event (dn_link_reset_event)
  );

  // CORE DATAPATH
  logic [GRAM_BANKS-1:0]        mac_gram_req;
  logic [GRAM_BANKS-1:0]        mac_gram_we;
  logic [GRAM_BANKS-1:0][7:0]   mac_gram_addr;
  logic [GRAM_BANKS-1:0][63:0]  mac_gram_wdata;
  logic [GRAM_BANKS-1:0]        mac_gram_gnt;
  logic [GRAM_BANKS-1:0]        mac_gram_rvalid;
  logic [GRAM_BANKS-1:0][63:0]  mac_gram_rdata;

  logic [GRAM_BANKS-1:0]        chain_gram_req;
  logic [GRAM_BANKS-1:0]        chain_gram_we;
  logic [GRAM_BANKS-1:0][7:0]   chain_gram_addr;
  logic [GRAM_BANKS-1:0][63:0]  chain_gram_wdata;
  logic [GRAM_BANKS-1:0]        chain_gram_gnt;
  logic [GRAM_BANKS-1:0]        chain_gram_rvalid;
  logic [GRAM_BANKS-1:0][63:0]  chain_gram_rdata;

  logic [GRAM_BANKS-1:0]        solver_gram_req;
  logic [GRAM_BANKS-1:0]        solver_gram_we;
  logic [GRAM_BANKS-1:0][7:0]   solver_gram_addr;
  logic [GRAM_BANKS-1:0][63:0]  solver_gram_wdata;
  logic [GRAM_BANKS-1:0]        solver_gram_gnt;
  logic [GRAM_BANKS-1:0]        solver_gram_rvalid;
  logic [GRAM_BANKS-1:0][63:0]  solver_gram_rdata;

  logic         gram_clk_en;
  logic         partial_valid;
  logic         partial_ready;
  logic [255:0] partial_data;
  logic         local_valid;
  logic         local_ready;
  logic [255:0] local_data;
  logic [6:0]   gram_groups_done;
  logic [6:0]   inverse_groups_done;
  logic         chain_slot_done;
  logic         chain_idle;
  logic         fe_framing_event;
  logic         chain_framing_event;

  assign framing_event = fe_framing_event | chain_framing_event;

  deq_core u_core (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .fe_tdata            (fe_tdata),
    .fe_tuser            (fe_tuser),
    .fe_tlast            (fe_tlast),
    .fe_tvalid           (fe_tvalid),
    .fe_tready           (fe_tready),
    .gram_req            (mac_gram_req),
    .gram_we             (mac_gram_we),
    .gram_addr           (mac_gram_addr),
    .gram_wdata          (mac_gram_wdata),
    .gram_gnt            (mac_gram_gnt),
    .gram_rvalid         (mac_gram_rvalid),
    .gram_rdata          (mac_gram_rdata),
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
    .framing_event       (fe_framing_event)
  );

  deq_gram_bank u_gram_bank (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clk_en        (gram_clk_en),
    .scan_en       (scan_en),
    .mac_req       (mac_gram_req),
    .mac_we        (mac_gram_we),
    .mac_addr      (mac_gram_addr),
    .mac_wdata     (mac_gram_wdata),
    .mac_gnt       (mac_gram_gnt),
    .mac_rvalid    (mac_gram_rvalid),
    .mac_rdata     (mac_gram_rdata),
    .chain_req     (chain_gram_req),
    .chain_we      (chain_gram_we),
    .chain_addr    (chain_gram_addr),
    .chain_wdata   (chain_gram_wdata),
    .chain_gnt     (chain_gram_gnt),
    .chain_rvalid  (chain_gram_rvalid),
    .chain_rdata   (chain_gram_rdata),
    .solver_req    (solver_gram_req),
    .solver_we     (solver_gram_we),
    .solver_addr   (solver_gram_addr),
    .solver_wdata  (solver_gram_wdata),
    .solver_gnt    (solver_gram_gnt),
    .solver_rvalid (solver_gram_rvalid),
    .solver_rdata  (solver_gram_rdata)
  );

  deq_align_buf u_align_buf (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (partial_valid),
    .wr_ready (partial_ready),
    .wr_data  (partial_data),
    .rd_valid (local_valid),
    .rd_ready (local_ready),
    .rd_data  (local_data)
  );

  // SOLVER
  logic         solver_slot_start;
  logic [6:0]   sum_groups_done;
  logic [6:0]   solve_groups_done;
  logic         inverse_valid;
  logic         inverse_ready;
  logic [127:0] inverse_data;
  logic [7:0]   inverse_user;
  logic         inverse_last;
  logic         exponent_we;
  logic [5:0]   exponent_group;
  logic [7:0]   exponent_value;

  deq_solver u_solver (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .slot_start        (solver_slot_start),
    .sum_groups_done   (sum_groups_done),
    .gram_req          (solver_gram_req),
    .gram_we           (solver_gram_we),
    .gram_addr         (solver_gram_addr),
    .gram_wdata        (solver_gram_wdata),
    .gram_gnt          (solver_gram_gnt),
    .gram_rvalid       (solver_gram_rvalid),
    .gram_rdata        (solver_gram_rdata),
    .inverse_valid     (inverse_valid),
    .inverse_ready     (inverse_ready),
    .inverse_data      (inverse_data),
    .inverse_user      (inverse_user),
    .inverse_last      (inverse_last),
    .solve_groups_done (solve_groups_done),
    .exponent_we       (exponent_we),
    .exponent_group    (exponent_group),
    .exponent_value    (exponent_value),
    .pivot_event       (pivot_event)
  );

  // CHAIN ADDER AND OUTPUT
  logic         eq_valid;
  logic         eq_ready;
  logic [255:0] eq_data;
  logic [7:0]   eq_user;

  deq_chain_adder u_chain_adder (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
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
    .local_ready         (local_ready),
    .local_data          (local_data),
    .gram_req            (chain_gram_req),
    .gram_we             (chain_gram_we),
    .gram_addr           (chain_gram_addr),
    .gram_wdata          (chain_gram_wdata),
    .gram_gnt            (chain_gram_gnt),
    .gram_rvalid         (chain_gram_rvalid),
    .gram_rdata          (chain_gram_rdata),
    .gram_groups_done    (gram_groups_done),
    .inverse_groups_done (inverse_groups_done),
    .slot_done           (chain_slot_done),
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
    .framing_event       (chain_framing_event)
  );

  deq_eq_out u_eq_out (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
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

  // Chains are stitched in the layout; the RTL holds their outputs low.
  assign scan_out = '0;

endmodule
