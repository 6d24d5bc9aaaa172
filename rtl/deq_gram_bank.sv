// Gram bank: nine single-port stores, each shared by three clients under fixed priority.
module deq_gram_bank
  import deq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clk_en,
  input  logic                         scan_en,

  input  logic [GRAM_BANKS-1:0]        mac_req,
  input  logic [GRAM_BANKS-1:0]        mac_we,
  input  logic [GRAM_BANKS-1:0][7:0]   mac_addr,
  input  logic [GRAM_BANKS-1:0][63:0]  mac_wdata,
  output logic [GRAM_BANKS-1:0]        mac_gnt,
  output logic [GRAM_BANKS-1:0]        mac_rvalid,
  output logic [GRAM_BANKS-1:0][63:0]  mac_rdata,

  input  logic [GRAM_BANKS-1:0]        chain_req,
  input  logic [GRAM_BANKS-1:0]        chain_we,
  input  logic [GRAM_BANKS-1:0][7:0]   chain_addr,
  input  logic [GRAM_BANKS-1:0][63:0]  chain_wdata,
  output logic [GRAM_BANKS-1:0]        chain_gnt,
  output logic [GRAM_BANKS-1:0]        chain_rvalid,
  output logic [GRAM_BANKS-1:0][63:0]  chain_rdata,

  input  logic [GRAM_BANKS-1:0]        solver_req,
  input  logic [GRAM_BANKS-1:0]        solver_we,
  input  logic [GRAM_BANKS-1:0][7:0]   solver_addr,
  input  logic [GRAM_BANKS-1:0][63:0]  solver_wdata,
  output logic [GRAM_BANKS-1:0]        solver_gnt,
  output logic [GRAM_BANKS-1:0]        solver_rvalid,
  output logic [GRAM_BANKS-1:0][63:0]  solver_rdata
);

  for (genvar b = 0; b < GRAM_BANKS; b++) begin : g_bank

    // ARBITER
    logic       grant_mac;
    logic       grant_chain;
    logic       grant_solver;

    assign grant_mac = mac_req[b];
    assign grant_chain = chain_req[b] & ~mac_req[b];
    assign grant_solver = solver_req[b] & ~mac_req[b] & ~chain_req[b];

    assign mac_gnt[b] = grant_mac;
    assign chain_gnt[b] = grant_chain;
    assign solver_gnt[b] = grant_solver;

    // REQUEST REGISTER
    logic        access;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access <= 1'b0;
      end else begin
        access <= grant_mac | grant_chain | grant_solver;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_mac) begin
        write <= mac_we[b];
        address <= mac_addr[b];
        write_data <= mac_wdata[b];
      end else if (grant_chain) begin
        write <= chain_we[b];
        address <= chain_addr[b];
        write_data <= chain_wdata[b];
      end else if (grant_solver) begin
        write <= solver_we[b];
        address <= solver_addr[b];
        write_data <= solver_wdata[b];
      end
    end

    // READ RETURN
    // One-hot client of a read, delayed to line up with the wrapper's read register.
    logic [2:0] read_stage1;
    logic [2:0] read_stage2;
    logic [2:0] read_stage3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_stage1 <= '0;
        read_stage2 <= '0;
        read_stage3 <= '0;
      end else begin
        read_stage1 <= {grant_solver & ~solver_we[b], grant_chain & ~chain_we[b], grant_mac & ~mac_we[b]};
        read_stage2 <= read_stage1;
        read_stage3 <= read_stage2;
      end
    end

    // STORE
    // The clock also runs for a granted access, so a request taken while the phase enable is low is not lost.
    logic        store_clk_en;
    logic [63:0] read_data;

    assign store_clk_en = clk_en | access;

    deq_sram_256x64 u_store (
      .clk     (clk),
      .clk_en  (store_clk_en),
      .scan_en (scan_en),
      .ce      (access),
      .we      (write),
      .addr    (address),
      .wdata   (write_data),
      .rdata   (read_data)
    );

    assign mac_rvalid[b] = read_stage3[0];
    assign chain_rvalid[b] = read_stage3[1];
    assign solver_rvalid[b] = read_stage3[2];
    assign mac_rdata[b] = read_data;
    assign chain_rdata[b] = read_data;
    assign solver_rdata[b] = read_data;

  end

endmodule
