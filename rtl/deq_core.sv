// Core datapath: front-end input, sequencer, MAC array, estimate and weight stores.
module deq_core
  import deq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  cfg_t                        cfg,

  // FRONT-END INPUT
  input  logic [95:0]                 fe_tdata,
  input  logic [7:0]                  fe_tuser,
  input  logic                        fe_tlast,
  input  logic                        fe_tvalid,
  output logic                        fe_tready,

  // GRAM BANK CLIENT
  output logic [GRAM_BANKS-1:0]       gram_req,
  output logic [GRAM_BANKS-1:0]       gram_we,
  output logic [GRAM_BANKS-1:0][7:0]  gram_addr,
  output logic [GRAM_BANKS-1:0][63:0] gram_wdata,
  input  logic [GRAM_BANKS-1:0]       gram_gnt,
  input  logic [GRAM_BANKS-1:0]       gram_rvalid,
  input  logic [GRAM_BANKS-1:0][63:0] gram_rdata,
  output logic                        gram_clk_en,

  // PARTIALS
  output logic                        partial_valid,
  input  logic                        partial_ready,
  output logic [255:0]                partial_data,

  // CHAIN ADDER
  output logic [6:0]                  gram_groups_done,
  input  logic [6:0]                  inverse_groups_done,
  input  logic                        chain_slot_done,
  input  logic                        chain_idle,

  // STATUS
  output phase_t                      phase,
  output logic                        core_idle,
  output logic                        fe_resync,
  output logic                        slot_done,
  output logic                        framing_event
);

  // FRONT END
  logic        beat_valid;
  logic        beat_ready;
  logic [95:0] beat_data;
  logic        beat_estimate;
  logic [2:0]  beat_layer;
  logic [5:0]  beat_group;
  logic        beat_group_last;
  logic        beat_slot_last;
  logic        data_enable;

  deq_fe_in u_fe_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg            (cfg),
    .fe_tdata       (fe_tdata),
    .fe_tuser       (fe_tuser),
    .fe_tlast       (fe_tlast),
    .fe_tvalid      (fe_tvalid),
    .fe_tready      (fe_tready),
    .data_enable    (data_enable),
    .out_valid      (beat_valid),
    .out_ready      (beat_ready),
    .out_data       (beat_data),
    .out_estimate   (beat_estimate),
    .out_layer      (beat_layer),
    .out_group      (beat_group),
    .out_group_last (beat_group_last),
    .out_slot_last  (beat_slot_last),
    .resync         (fe_resync),
    .framing_event  (framing_event)
  );

  // SEQUENCER
  logic pilot_start;
  logic gram_group_written;
  logic filter_done;
  logic data_done;
  logic estimate_clk_en;
  logic weight_clk_en;

  deq_seq u_seq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg                 (cfg),
    .pilot_start         (pilot_start),
    .gram_group_written  (gram_group_written),
    .filter_done         (filter_done),
    .data_done           (data_done),
    .inverse_groups_done (inverse_groups_done),
    .chain_slot_done     (chain_slot_done),
    .chain_idle          (chain_idle),
    .phase               (phase),
    .core_idle           (core_idle),
    .slot_done           (slot_done),
    .gram_groups_done    (gram_groups_done),
    .data_enable         (data_enable),
    .estimate_clk_en     (estimate_clk_en),
    .weight_clk_en       (weight_clk_en),
    .gram_clk_en         (gram_clk_en)
  );

  // MAC ARRAY
  logic                      estimate_ce;
  logic                      estimate_we;
  logic [7:0]                estimate_addr;
  logic [ANTENNAS-1:0][63:0] estimate_wdata;
  logic [ANTENNAS-1:0][63:0] estimate_rdata;
  logic                      weight_ce;
  logic                      weight_we;
  logic [7:0]                weight_addr;
  logic [ANTENNAS-1:0][63:0] weight_wdata;
  logic [ANTENNAS-1:0][63:0] weight_rdata;

  deq_mac_array u_mac_array (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg                (cfg),
    .phase              (phase),
    .in_valid           (beat_valid),
    .in_ready           (beat_ready),
    .in_data            (beat_data),
    .in_estimate        (beat_estimate),
    .in_layer           (beat_layer),
    .in_group           (beat_group),
    .in_group_last      (beat_group_last),
    .in_slot_last       (beat_slot_last),
    .pilot_start        (pilot_start),
    .gram_group_written (gram_group_written),
    .filter_done        (filter_done),
    .data_done          (data_done),
    .gram_req           (gram_req),
    .gram_we            (gram_we),
    .gram_addr          (gram_addr),
    .gram_wdata         (gram_wdata),
    .gram_gnt           (gram_gnt),
    .gram_rvalid        (gram_rvalid),
    .gram_rdata         (gram_rdata),
    .estimate_ce        (estimate_ce),
    .estimate_we        (estimate_we),
    .estimate_addr      (estimate_addr),
    .estimate_wdata     (estimate_wdata),
    .estimate_rdata     (estimate_rdata),
    .weight_ce          (weight_ce),
    .weight_we          (weight_we),
    .weight_addr        (weight_addr),
    .weight_wdata       (weight_wdata),
    .weight_rdata       (weight_rdata),
    .partial_valid      (partial_valid),
    .partial_ready      (partial_ready),
    .partial_data       (partial_data)
  );

  // STORES
  deq_est_store u_est_store (
    .clk     (clk),
    .clk_en  (estimate_clk_en),
    .scan_en (scan_en),
    .ce      (estimate_ce),
    .we      (estimate_we),
    .addr    (estimate_addr),
    .wdata   (estimate_wdata),
    .rdata   (estimate_rdata)
  );

  deq_weight_store u_weight_store (
    .clk     (clk),
    .clk_en  (weight_clk_en),
    .scan_en (scan_en),
    .ce      (weight_ce),
    .we      (weight_we),
    .addr    (weight_addr),
    .wdata   (weight_wdata),
    .rdata   (weight_rdata)
  );

endmodule
