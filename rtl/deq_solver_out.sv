// Normalizes one solved group, writes it over its Gram group and sends its inverse packet.
module deq_solver_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               send,             // tail: packets on the inverse stream
  input  logic               start,
  input  logic               region,
  input  logic [5:0]         group,
  input  logic signed [6:0]  shift,            // right shift of the stored values
  input  logic [7:0]         exponent,
  output logic               busy,
  output logic               reading,          // working store reads still to come
  output logic               done,             // one cycle

  // working store reads
  output logic               rf_ren,
  output logic [6:0]         rf_raddr,
  input  logic [63:0]        rf_rdata,

  // Gram bank writes, one beat of four entries at a time
  output logic [8:0]         bank_req,
  output logic [8:0][7:0]    bank_addr,
  output logic [8:0][63:0]   bank_wdata,
  input  logic [8:0]         bank_gnt,

  // inverse stream
  output logic               inverse_valid,
  input  logic               inverse_ready,
  output logic [127:0]       inverse_data,
  output logic [7:0]         inverse_user,
  output logic               inverse_last
);

  function automatic logic [5:0] entry_slot(input logic [5:0] e);
    case (e)
      6'd0: entry_slot = 6'd0;
      6'd1: entry_slot = 6'd1;
      6'd2: entry_slot = 6'd3;
      6'd3: entry_slot = 6'd6;
      6'd4: entry_slot = 6'd10;
      6'd5: entry_slot = 6'd15;
      6'd6: entry_slot = 6'd21;
      6'd7: entry_slot = 6'd28;
      6'd8: entry_slot = 6'd2;
      6'd9: entry_slot = 6'd4;
      6'd10: entry_slot = 6'd7;
      6'd11: entry_slot = 6'd11;
      6'd12: entry_slot = 6'd16;
      6'd13: entry_slot = 6'd22;
      6'd14: entry_slot = 6'd29;
      6'd15: entry_slot = 6'd5;
      6'd16: entry_slot = 6'd8;
      6'd17: entry_slot = 6'd12;
      6'd18: entry_slot = 6'd17;
      6'd19: entry_slot = 6'd23;
      6'd20: entry_slot = 6'd30;
      6'd21: entry_slot = 6'd9;
      6'd22: entry_slot = 6'd13;
      6'd23: entry_slot = 6'd18;
      6'd24: entry_slot = 6'd24;
      6'd25: entry_slot = 6'd31;
      6'd26: entry_slot = 6'd14;
      6'd27: entry_slot = 6'd19;
      6'd28: entry_slot = 6'd25;
      6'd29: entry_slot = 6'd32;
      6'd30: entry_slot = 6'd20;
      6'd31: entry_slot = 6'd26;
      6'd32: entry_slot = 6'd33;
      6'd33: entry_slot = 6'd27;
      6'd34: entry_slot = 6'd34;
      6'd35: entry_slot = 6'd35;
      default: entry_slot = 6'd0;
    endcase
  endfunction

  function automatic logic [11:0] mantissa(input logic signed [31:0] x, input logic signed [6:0] amount);
    logic signed [44:0] value;
    logic               round_bit;
    if (amount <= 7'sd0) begin
      value = 45'(x) <<< ((amount < -7'sd12) ? 7'd12 : 7'(-amount));
    end else if (amount > 7'sd32) begin
      value = '0;
    end else begin
      value = 45'(x) >>> 7'(amount);
      round_bit = x[7'(amount) - 7'd1];
      value = value + 45'(round_bit);
    end
    if (value > 45'sd2047) begin
      return 12'sd2047;
    end else if (value < -45'sd2047) begin
      return -12'sd2047;
    end else begin
      return value[11:0];
    end
  endfunction

  logic              region_reg;
  logic [5:0]        group_reg;
  logic signed [6:0] shift_re;          // one copy for each component, for fan-out
  logic signed [6:0] shift_im;
  logic [7:0]        exponent_reg;
  logic [5:0]        read_entry;
  logic [1:0]        full;
  logic [23:0]       beat_entry [2][4];
  logic [3:0]        send_beat;
  logic [3:0]        granted;
  logic              sent;
  logic              read_ok;

  // READS INTO TWO BEAT BUFFERS
  assign read_ok = busy && read_entry < 6'd36 && !full[read_entry[2]];
  assign rf_ren = read_ok;
  assign rf_raddr = {region_reg, entry_slot(read_entry)};

  logic [1:0] tag_valid;
  logic [5:0] tag_entry [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], read_ok};
    end
    tag_entry[0] <= read_entry;
    tag_entry[1] <= tag_entry[0];
  end

  // ACTIVE BEAT
  logic [5:0] beat_first;
  logic       beat_ready;
  logic       all_granted;
  logic       active;

  always_comb begin
    beat_first = {send_beat, 2'b00};
    active = busy && full[send_beat[0]];
    bank_req = '0;
    bank_addr = '0;
    bank_wdata = '0;
    for (int m = 0; m < 4; m++) begin
      logic [5:0] e;
      logic [3:0] macro;
      e = beat_first + 6'(m);
      macro = 4'(e % 6'd9);
      if (active && !granted[m]) begin
        bank_req[macro] = 1'b1;
      end
      bank_addr[macro] = {group_reg, 2'(e / 6'd9)};
      bank_wdata[macro] = {32'd0, exponent_reg, beat_entry[send_beat[0]][m]};
    end
    all_granted = 1'b1;
    for (int m = 0; m < 4; m++) begin
      logic [5:0] e;
      e = beat_first + 6'(m);
      if (!granted[m] && !bank_gnt[4'(e % 6'd9)]) begin
        all_granted = 1'b0;
      end
    end
    inverse_valid = send && active && !sent;
    inverse_data = {24'd0, exponent_reg, beat_entry[send_beat[0]][3], beat_entry[send_beat[0]][2],
                    beat_entry[send_beat[0]][1], beat_entry[send_beat[0]][0]};
    inverse_user = {1'b0, send_beat, 3'b001};
    inverse_last = send_beat == 4'd8;
    beat_ready = active && all_granted && (!send || sent || inverse_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      full <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        region_reg <= region;
        group_reg <= group;
        shift_re <= shift;
        shift_im <= shift;
        exponent_reg <= exponent;
        read_entry <= '0;
        send_beat <= '0;
        granted <= '0;
        sent <= 1'b0;
        full <= '0;
      end else if (busy) begin
        if (read_ok) begin
          read_entry <= read_entry + 6'd1;
        end
        if (tag_valid[1]) begin
          beat_entry[tag_entry[1][2]][tag_entry[1][1:0]] <=
            {mantissa(rf_rdata[63:32], shift_im), mantissa(rf_rdata[31:0], shift_re)};
          if (tag_entry[1][1:0] == 2'd3 || tag_entry[1] == 6'd35) begin
            full[tag_entry[1][2]] <= 1'b1;
          end
        end
        if (active) begin
          for (int m = 0; m < 4; m++) begin
            logic [5:0] e;
            e = beat_first + 6'(m);
            if (bank_gnt[4'(e % 6'd9)] && bank_req[4'(e % 6'd9)]) begin
              granted[m] <= 1'b1;
            end
          end
          if (inverse_valid && inverse_ready) begin
            sent <= 1'b1;
          end
        end
        if (beat_ready) begin
          full[send_beat[0]] <= 1'b0;
          granted <= '0;
          sent <= 1'b0;
          send_beat <= send_beat + 4'd1;
          if (send_beat == 4'd8) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  assign reading = busy && (read_entry < 6'd36 || tag_valid != 2'b00);

endmodule
