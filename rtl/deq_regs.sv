// AHB-Lite control and status registers of the node.
module deq_regs
  import deq_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_ahb_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        switch_toggle,
  output logic        switch_target,
  input  logic        clk_source,
  input  logic        switch_busy,
  input  logic        fast_present,
  input  logic        slow_present,
  input  logic        switch_refused,
  input  logic        switch_done,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_idle,
  output cfg_t        cfg,
  input  phase_t      phase,
  input  logic        fe_resync,
  input  logic        slot_done,
  input  logic        pivot_event,
  input  logic        tone_missing_event,
  input  logic        framing_event,
  input  logic        up_link_reset,
  input  logic        dn_link_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_5101;

  // Word offsets
  localparam logic [3:0] WORD_ID          = 4'd0;
  localparam logic [3:0] WORD_ROLE        = 4'd1;
  localparam logic [3:0] WORD_GROUPS      = 4'd2;
  localparam logic [3:0] WORD_SYMBOLS     = 4'd3;
  localparam logic [3:0] WORD_NOISE_VAR   = 4'd4;
  localparam logic [3:0] WORD_PIVOT_FLOOR = 4'd5;
  localparam logic [3:0] WORD_SHIFTS      = 4'd6;
  localparam logic [3:0] WORD_COMMIT      = 4'd7;
  localparam logic [3:0] WORD_CLK_SWITCH  = 4'd8;
  localparam logic [3:0] WORD_STATUS      = 4'd9;
  localparam logic [3:0] WORD_EVENTS      = 4'd10;
  localparam logic [3:0] WORD_SLOTS       = 4'd11;

  // CORE RESET SEEN IN HCLK
  logic core_rst_h_n;
  logic core_running_h;

  deq_rst_sync u_core_rst_sync (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_h_n)
  );

  // Cleared by the core reset alone, so an AHB reset by itself records no CORE_RESET event.
  deq_sync u_core_running_sync (
    .clk   (hclk),
    .rst_n (core_rst_h_n),
    .d     (1'b1),
    .q     (core_running_h)
  );

  // ADDRESS PHASE
  logic transfer;
  logic mapped;
  logic access_ok;
  logic access_error;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped = (ahb_haddr[11:6] == '0) & (ahb_haddr[5:2] <= WORD_SLOTS) & (ahb_haddr[1:0] == '0);
  assign access_ok = transfer & mapped & (ahb_hsize == 3'b010);
  assign access_error = transfer & ~(mapped & (ahb_hsize == 3'b010));

  // DATA PHASE STATE
  logic       write_pending;
  logic [3:0] write_word;
  logic       error_first;
  logic       error_second;

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      write_pending <= 1'b0;
      write_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_pending <= access_ok & ahb_hwrite;
      write_word <= ahb_haddr[5:2];
      error_first <= access_error;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  logic write_role;
  logic write_groups;
  logic write_symbols;
  logic write_noise_var;
  logic write_pivot_floor;
  logic write_shifts;
  logic write_commit;
  logic write_clk_switch;
  logic write_events;

  assign write_role = write_pending & (write_word == WORD_ROLE);
  assign write_groups = write_pending & (write_word == WORD_GROUPS);
  assign write_symbols = write_pending & (write_word == WORD_SYMBOLS);
  assign write_noise_var = write_pending & (write_word == WORD_NOISE_VAR);
  assign write_pivot_floor = write_pending & (write_word == WORD_PIVOT_FLOOR);
  assign write_shifts = write_pending & (write_word == WORD_SHIFTS);
  assign write_commit = write_pending & (write_word == WORD_COMMIT);
  assign write_clk_switch = write_pending & (write_word == WORD_CLK_SWITCH);
  assign write_events = write_pending & (write_word == WORD_EVENTS);

  // CONFIGURATION FIELDS
  cfg_t fields;
  cfg_t fields_next;

  always_comb begin
    fields_next = fields;
    if (write_role) begin
      fields_next.role = ahb_hwdata[1:0];
    end
    if (write_groups) begin
      fields_next.groups = ahb_hwdata[6:0];
    end
    if (write_symbols) begin
      fields_next.symbols = ahb_hwdata[3:0];
    end
    if (write_noise_var) begin
      fields_next.noise_var = ahb_hwdata;
    end
    if (write_pivot_floor) begin
      fields_next.pivot_floor = ahb_hwdata;
    end
    if (write_shifts) begin
      fields_next.filter_shift = ahb_hwdata[3:0];
      fields_next.data_shift = ahb_hwdata[11:8];
    end
  end

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      fields <= CFG_RESET;
    end else begin
      fields <= fields_next;
    end
  end

  // COMMIT
  // The committed copy has no reset: hold_valid, cleared by the AHB reset, says whether it may be
  // sent. An AHB reset therefore never changes the copy while the core may be taking it.
  cfg_t cfg_hold;
  logic hold_valid;
  logic commit_busy;
  logic commit_accept;

  assign commit_accept = write_commit & ahb_hwdata[0] & ~commit_busy;

  always_ff @(posedge hclk) begin
    if (commit_accept) begin
      cfg_hold <= fields;
    end
  end

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      hold_valid <= 1'b0;
    end else if (commit_accept) begin
      hold_valid <= 1'b1;
    end
  end

  // CLOCK SWITCH
  // A request for the source already selected completes here. A request while busy, or while
  // the core is in reset, is refused here. The toggle and its target are cleared only by a core
  // reset, so an AHB reset never looks like a request.
  logic clk_switch;
  logic switch_request;
  logic switch_local_done;
  logic switch_local_refused;

  assign switch_local_refused = write_clk_switch & (switch_busy | ~core_rst_h_n);
  assign switch_local_done = write_clk_switch & ~switch_local_refused & (ahb_hwdata[0] == clk_source);
  assign switch_request = write_clk_switch & ~switch_local_refused & (ahb_hwdata[0] != clk_source);

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      clk_switch <= 1'b0;
    end else if (write_clk_switch) begin
      clk_switch <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk or negedge core_rst_h_n) begin
    if (!core_rst_h_n) begin
      switch_toggle <= 1'b0;
      switch_target <= 1'b0;
    end else if (switch_request) begin
      switch_toggle <= ~switch_toggle;
      switch_target <= ahb_hwdata[0];
    end
  end

  // CORE CROSSINGS
  logic [1:0]  phase_h;
  logic        idle_h;
  logic        fe_resync_h;
  logic [15:0] slots_h;
  logic [4:0]  core_event_h;

  deq_cfg_sync #(
    .EVENTS (5)
  ) u_cfg_sync (
    .hclk        (hclk),
    .rst_ahb_n   (rst_ahb_n),
    .commit      (commit_accept),
    .hold_valid  (hold_valid),
    .cfg_hold    (cfg_hold),
    .busy        (commit_busy),
    .phase_h     (phase_h),
    .idle_h      (idle_h),
    .fe_resync_h (fe_resync_h),
    .slots_h     (slots_h),
    .event_h     (core_event_h),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .core_idle   (core_idle),
    .cfg         (cfg),
    .phase       (phase),
    .fe_resync   (fe_resync),
    .slot_done   (slot_done),
    .event_core  ({dn_link_reset, up_link_reset, framing_event, tone_missing_event, pivot_event})
  );

  // EVENTS
  // A set and a write of 1 to the same bit in one cycle leave the bit set.
  logic [7:0] events;
  logic [7:0] events_next;
  logic [7:0] events_set;
  logic [7:0] events_clear;

  assign events_set = {~core_running_h,
                       core_event_h,
                       switch_done | switch_local_done,
                       switch_refused | switch_local_refused};
  assign events_clear = write_events ? ahb_hwdata[7:0] : 8'h00;
  assign events_next = (events & ~events_clear) | events_set;

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      events <= '0;
    end else begin
      events <= events_next;
    end
  end

  // READ DATA
  // Read data is registered in the address phase from the values the registers take at the same
  // edge, so a read right behind a write returns the written value with no wait state.
  logic [31:0] read_value;
  logic [7:0]  status_next;

  assign status_next = {phase_h,
                        fe_resync_h,
                        idle_h,
                        slow_present,
                        fast_present,
                        switch_busy | switch_request,
                        clk_source};

  always_comb begin
    read_value = '0;
    case (ahb_haddr[5:2])
      WORD_ID:          read_value = ID_VALUE;
      WORD_ROLE:        read_value[1:0] = fields_next.role;
      WORD_GROUPS:      read_value[6:0] = fields_next.groups;
      WORD_SYMBOLS:     read_value[3:0] = fields_next.symbols;
      WORD_NOISE_VAR:   read_value = fields_next.noise_var;
      WORD_PIVOT_FLOOR: read_value = fields_next.pivot_floor;
      WORD_SHIFTS:      read_value = {20'd0, fields_next.data_shift, 4'd0, fields_next.filter_shift};
      WORD_COMMIT:      read_value[0] = commit_busy | commit_accept;
      WORD_CLK_SWITCH:  read_value[0] = write_clk_switch ? ahb_hwdata[0] : clk_switch;
      WORD_STATUS:      read_value[7:0] = status_next;
      WORD_EVENTS:      read_value[7:0] = events_next;
      WORD_SLOTS:       read_value[15:0] = slots_h;
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      ahb_hrdata <= '0;
    end else if (access_ok & ~ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
