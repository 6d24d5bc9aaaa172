// Framing check of one received chain stream.
module deq_chain_frame
  import deq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic         ready,
  input  logic [127:0] data,
  input  logic [7:0]   user,
  input  logic         last,
  output logic         take,    // beat of a well-formed packet
  output logic         drop,    // broken, aborted or skipped beat
  output logic         error,   // first beat of a break
  output logic [4:0]   number
);

  // BEAT FIELDS
  logic [1:0] kind;
  logic [4:0] last_number;
  logic       formed;
  logic       zero_data;

  assign kind = user[1:0];
  assign number = (kind == KIND_DATA) ? {4'd0, user[3]} : user[7:3];
  assign zero_data = (data == '0);

  always_comb begin
    case (kind)
      KIND_GRAM:    last_number = 5'd17;
      KIND_INVERSE: last_number = 5'd8;
      default:      last_number = 5'd1;
    endcase
  end

  assign formed = (kind != 2'd3) & (last == (number == last_number));

  // SEQUENCE
  logic       in_packet;
  logic       dropping;
  logic [1:0] packet_kind;
  logic [4:0] next_number;
  logic [3:0] packet_tone;
  logic       start_ok;
  logic       continue_ok;
  logic       good;
  logic       aborted;

  assign start_ok = formed & (number == 5'd0);
  assign continue_ok = formed & (kind == packet_kind) & (number == next_number)
                     & ((kind != KIND_DATA) | (user[7:4] == packet_tone));
  assign good = in_packet ? continue_ok : start_ok;

  // Beats that complete an aborted packet carry the error mark and zero data. A beat 0 is never one of them.
  assign aborted = good & (number != 5'd0) & user[2] & zero_data;

  assign take = valid & good & ~aborted;
  assign drop = valid & ~(good & ~aborted);
  assign error = valid & ~good & ~dropping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else if (valid & ready) begin
      if (take) begin
        in_packet <= ~last;
        dropping <= 1'b0;
      end else begin
        in_packet <= 1'b0;
        dropping <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid & ready & take) begin
      packet_kind <= kind;
      next_number <= number + 5'd1;
      packet_tone <= user[7:4];
    end
  end

endmodule
