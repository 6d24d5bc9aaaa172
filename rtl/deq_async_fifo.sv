// Asynchronous FIFO of eight entries with Gray-coded pointers.
module deq_async_fifo #(
  parameter int WIDTH = 137
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 8;
  localparam int PTR_BITS = 4;

  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic                full;
  logic                push;

  assign push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + PTR_BITS'(push);
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  // Full is registered against the read pointer before this edge, so it may stay high one cycle
  // longer than needed. The ready output then starts at a flop.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      full <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
      full <= wr_gray_next == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      memory[wr_binary[PTR_BITS-2:0]] <= wr_data;
    end
  end

  assign wr_ready = wr_rst_n & ~full;

  // READ SIDE
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic                pop;

  assign pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + PTR_BITS'(pop);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_valid = rd_rst_n & (rd_gray != wr_gray_at_rd);
  assign rd_data = memory[rd_binary[PTR_BITS-2:0]];

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync
    deq_sync u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );

    deq_sync u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

endmodule
