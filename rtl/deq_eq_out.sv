// Equalized output: one tone split into four beats behind a skid buffer.
module deq_eq_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_user,

  output logic [63:0]  eq_tdata,
  output logic [7:0]   eq_tuser,
  output logic         eq_tlast,
  output logic         eq_tvalid,
  input  logic         eq_tready
);

  // BEAT SELECT
  // The tone is held at the input until its fourth beat moves, so no tone register is needed here.
  logic [1:0]  beat;
  logic        push_ready;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;

  assign push = in_valid & push_ready;
  assign push_data = in_data[64*beat +: 64];
  assign push_last = (beat == 2'd3);
  assign in_ready = push_ready & push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (push) begin
      beat <= beat + 2'd1;
    end
  end

  // SKID BUFFER
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_user;
  logic        skid_last;
  logic        output_free;

  assign push_ready = ~skid_valid;
  assign output_free = ~eq_tvalid | eq_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        eq_tvalid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        eq_tdata <= skid_data;
        eq_tuser <= skid_user;
        eq_tlast <= skid_last;
      end else if (push) begin
        eq_tdata <= push_data;
        eq_tuser <= in_user;
        eq_tlast <= push_last;
      end
    end
    if (push & ~output_free) begin
      skid_data <= push_data;
      skid_user <= in_user;
      skid_last <= push_last;
    end
  end

endmodule
