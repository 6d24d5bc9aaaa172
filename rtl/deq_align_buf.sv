// Alignment buffer: local data partials held by free-running tone counts until the chain adder takes them.
module deq_align_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data
);

  // TONE COUNTS
  logic [8:0] write_count;
  logic [8:0] read_count;
  logic [8:0] pending;
  logic       write_take;
  logic       read_take;

  assign pending = write_count - read_count;
  assign wr_ready = ~pending[8];
  assign write_take = wr_valid & wr_ready;
  assign read_take = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
    end else begin
      if (write_take) begin
        write_count <= write_count + 9'd1;
      end
      if (read_take) begin
        read_count <= read_count + 9'd1;
      end
    end
  end

  // PREFETCH CONTROL
  // One tone at a time is read or held, so the read address is always the oldest pending tone.
  logic read_busy;
  logic read_want;
  logic read_issue;
  logic read_at_store;
  logic read_at_output;
  logic read_returned;

  assign read_busy = rd_valid | read_at_store | read_at_output | read_returned;
  assign read_want = (pending != 9'd0) & ~read_busy;
  assign read_issue = read_want & ~write_take;

  // REQUEST REGISTER
  logic         access;
  logic         write;
  logic [7:0]   address;
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      read_at_store <= 1'b0;
      read_at_output <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      access <= write_take | read_issue;
      read_at_store <= read_issue;
      read_at_output <= read_at_store;
      read_returned <= read_at_output;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write <= 1'b1;
      address <= write_count[7:0];
      write_data <= wr_data;
    end else if (read_issue) begin
      write <= 1'b0;
      address <= read_count[7:0];
    end
  end

  // STORES
  logic [255:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_beat
    deq_sram_256x128 u_store (
      .clk     (clk),
      .clk_en  (access),
      .scan_en (scan_en),
      .ce      (access),
      .we      (write),
      .addr    (address),
      .wdata   (write_data[128*b +: 128]),
      .rdata   (read_data[128*b +: 128])
    );
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (read_returned) begin
      rd_valid <= 1'b1;
    end else if (read_take) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      rd_data <= read_data;
    end
  end

endmodule
