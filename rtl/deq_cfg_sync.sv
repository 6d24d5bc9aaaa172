// Crossings between the registers in hclk and the core: configuration, status and events.
module deq_cfg_sync
  import deq_pkg::*;
#(
  parameter int EVENTS = 5
) (
  input  logic              hclk,
  input  logic              rst_ahb_n,
  input  logic              commit,
  input  logic              hold_valid,
  input  cfg_t              cfg_hold,
  output logic              busy,
  output logic [1:0]        phase_h,
  output logic              idle_h,
  output logic              fe_resync_h,
  output logic [15:0]       slots_h,
  output logic [EVENTS-1:0] event_h,

  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              core_idle,
  output cfg_t              cfg,
  input  logic [1:0]        phase,
  input  logic              fe_resync,
  input  logic              slot_done,
  input  logic [EVENTS-1:0] event_core
);

  // CONFIGURATION
  // Four-phase handshake. cfg_hold stays still from the rise of request until the acknowledge
  // has fallen. After its reset the core asks for a reload, which resends the committed copy.
  logic request;
  logic request_core;
  logic ack;
  logic ack_h;
  logic reload;
  logic reload_h;

  deq_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  deq_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_ahb_n),
    .d     (ack),
    .q     (ack_h)
  );

  deq_sync u_reload_sync (
    .clk   (hclk),
    .rst_n (rst_ahb_n),
    .d     (reload),
    .q     (reload_h)
  );

  assign busy = request | ack_h;

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      request <= 1'b0;
    end else if (request) begin
      if (ack_h) begin
        request <= 1'b0;
      end
    end else if (!ack_h && (commit || (reload_h && hold_valid))) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg <= CFG_RESET;
      ack <= 1'b0;
      reload <= 1'b1;
    end else if (request_core) begin
      if (!ack && core_idle) begin
        cfg <= cfg_hold;
        ack <= 1'b1;
        reload <= 1'b0;
      end
    end else begin
      ack <= 1'b0;
    end
  end

  // STATUS
  // Two-phase loop. The core loads status_hold with each toggle and waits for the toggle to come
  // back before it loads again, so hclk always copies a settled word.
  localparam int STATUS_BITS = 20;

  logic                   status_toggle;
  logic                   status_toggle_h;
  logic                   status_ack;
  logic                   status_ack_core;
  logic [15:0]            slots;
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-1:0] status_h;

  deq_sync u_status_sync (
    .clk   (hclk),
    .rst_n (rst_ahb_n),
    .d     (status_toggle),
    .q     (status_toggle_h)
  );

  deq_sync u_status_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      slots <= '0;
      status_toggle <= 1'b0;
      status_hold <= '0;
    end else begin
      if (slot_done) begin
        slots <= slots + 16'd1;
      end
      if (status_ack_core == status_toggle) begin
        status_hold <= {slots, fe_resync, core_idle, phase};
        status_toggle <= ~status_toggle;
      end
    end
  end

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      status_ack <= 1'b0;
      status_h <= '0;
    end else if (status_toggle_h != status_ack) begin
      status_ack <= status_toggle_h;
      status_h <= status_hold;
    end
  end

  assign {slots_h, fe_resync_h, idle_h, phase_h} = status_h;

  // EVENTS
  // Four-phase handshake per event; events that arrive while one is in flight are merged.
  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    logic pending;
    logic event_request;
    logic event_request_h;
    logic event_ack;
    logic event_ack_core;
    logic launch;

    deq_sync u_event_sync (
      .clk   (hclk),
      .rst_n (rst_ahb_n),
      .d     (event_request),
      .q     (event_request_h)
    );

    deq_sync u_event_ack_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (event_ack),
      .q     (event_ack_core)
    );

    assign launch = ~event_request & ~event_ack_core & (pending | event_core[i]);

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        pending <= 1'b0;
        event_request <= 1'b0;
      end else begin
        pending <= (pending | event_core[i]) & ~launch;
        if (launch) begin
          event_request <= 1'b1;
        end else if (event_ack_core) begin
          event_request <= 1'b0;
        end
      end
    end

    always_ff @(posedge hclk or negedge rst_ahb_n) begin
      if (!rst_ahb_n) begin
        event_ack <= 1'b0;
      end else begin
        event_ack <= event_request_h;
      end
    end

    assign event_h[i] = event_request_h & ~event_ack;
  end

endmodule
