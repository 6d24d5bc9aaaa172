// Reads one summed Gram group, picks its block exponent and fills the working store.
module deq_solver_load (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        noise_var,
  input  logic [31:0]        pivot_floor,

  // diagonal scan, which may run ahead of the fill
  input  logic               scan_start,
  input  logic [5:0]         scan_group,
  output logic               scan_busy,
  output logic               scan_done,        // one cycle

  // fill of the working store
  input  logic               fill_start,
  input  logic [5:0]         fill_group,
  input  logic               region,
  output logic               fill_busy,
  output logic               fill_done,        // one cycle
  output logic signed [5:0]  scale,            // of the last fill
  output logic [29:0]        floor_level,      // of the last fill

  // Gram bank, one entry a cycle
  output logic               bank_req,
  output logic [3:0]         bank_macro,
  output logic [7:0]         bank_addr,
  input  logic               bank_gnt,
  input  logic [63:0]        bank_rdata,       // of the read granted three cycles before

  // working store writes
  output logic               rf_wen,
  output logic [6:0]         rf_waddr,
  output logic [63:0]        rf_wdata,
  output logic               pivot_start,
  output logic signed [31:0] pivot_value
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

  function automatic logic [5:0] diag_entry(input logic [2:0] d);
    case (d)
      3'd0: diag_entry = 6'd0;
      3'd1: diag_entry = 6'd8;
      3'd2: diag_entry = 6'd15;
      3'd3: diag_entry = 6'd21;
      3'd4: diag_entry = 6'd26;
      3'd5: diag_entry = 6'd30;
      3'd6: diag_entry = 6'd33;
      3'd7: diag_entry = 6'd35;
      default: diag_entry = 6'd0;
    endcase
  endfunction

  function automatic logic is_diag(input logic [5:0] e);
    is_diag = (e == 6'd0) || (e == 6'd8) || (e == 6'd15) || (e == 6'd21) ||
              (e == 6'd26) || (e == 6'd30) || (e == 6'd33) || (e == 6'd35);
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [63:0] x);
    if (x > 64'sh7fff_ffff) begin
      return 32'sh7fff_ffff;
    end else if (x < -64'sh8000_0000) begin
      return 32'sh8000_0000;
    end else begin
      return x[31:0];
    end
  endfunction

  // Round half up for a right shift of one, saturating left shift otherwise. The range check takes
  // the bits that a left shift moves out, from a mask of the static scale.
  function automatic logic signed [31:0] apply_scale(input logic signed [32:0] x, input logic signed [5:0] shift,
                                                     input logic [4:0] left, input logic [32:0] moved);
    logic signed [33:0] halved;
    logic [32:0]        shifted;
    if (shift > 6'sd0) begin
      halved = (34'(x) + 34'sd1) >>> 1;
      return (halved > 34'sh7fff_ffff) ? 32'sh7fff_ffff : halved[31:0];
    end
    shifted = x << left;
    if (!x[32] && |(x & moved)) begin
      return 32'sh7fff_ffff;
    end else if (x[32] && !(&(x | ~moved))) begin
      return 32'sh8000_0000;
    end else begin
      return shifted[31:0];
    end
  endfunction

  // REQUESTS
  logic [5:0] scan_count;    // diagonal entries requested
  logic [5:0] fill_count;    // entries requested
  logic [5:0] scan_back;     // diagonal entries returned
  logic [5:0] fill_back;     // entries returned
  logic [5:0] group_reg;
  logic [5:0] request_entry;
  logic       scanning;
  logic       filling;
  logic       region_reg;

  always_comb begin
    bank_req = 1'b0;
    request_entry = fill_count;
    if (scanning && scan_count < 6'd8) begin
      bank_req = 1'b1;
      request_entry = diag_entry(scan_count[2:0]);
    end else if (filling && fill_count < 6'd36) begin
      bank_req = 1'b1;
    end
    bank_macro = 4'(request_entry % 6'd9);
    bank_addr = {group_reg, 2'(request_entry / 6'd9)};
  end

  // RETURN TAGS
  logic [3:0] tag_valid;
  logic [3:0] tag_scan;
  logic [5:0] tag_entry [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], bank_req && bank_gnt};
    end
    tag_scan <= {tag_scan[2:0], scanning};
    tag_entry[0] <= request_entry;
    tag_entry[1] <= tag_entry[0];
    tag_entry[2] <= tag_entry[1];
    tag_entry[3] <= tag_entry[2];
  end

  // DIAGONAL WITH NOISE
  // The returned word is registered after the noise add and the negation, before the scale shift.
  logic signed [31:0] return_re;
  logic signed [31:0] return_im;
  logic signed [31:0] diag_value;
  logic signed [31:0] diag_max;
  logic signed [32:0] fill_re;
  logic signed [32:0] fill_im;

  always_comb begin
    return_re = bank_rdata[31:0];
    return_im = bank_rdata[63:32];
    diag_value = sat32(64'(return_re) + 64'({32'd0, noise_var}));
  end

  always_ff @(posedge clk) begin
    fill_re <= (is_diag(tag_entry[2]) || tag_scan[2]) ? 33'(diag_value) : 33'(return_re);
    fill_im <= -33'(return_im);
  end

  // BLOCK EXPONENT
  logic signed [5:0]  scan_scale;
  logic [29:0]        scan_floor;
  logic [5:0]         max_length;
  logic signed [5:0]  scale_next;
  logic [31:0]        floor_high;
  logic [32:0]        floor_half;
  logic [29:0]        floor_shifted;

  always_comb begin
    max_length = 6'd1;
    for (int b = 0; b < 31; b++) begin
      if (!diag_max[31] && diag_max[b]) begin
        max_length = 6'(b + 1);
      end
    end
    scale_next = $signed(max_length) - 6'sd30;
  end

  // Bits that a left shift by -scale moves out of 32 and 30 bits
  always_comb begin
    floor_high = {32{1'b1}} << (6'd30 + 6'(scan_scale));
    floor_half = (33'(pivot_floor) + 33'd1) >> 1;
    floor_shifted = pivot_floor[29:0] << 5'(-scan_scale);
  end


  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      filling <= 1'b0;
      scan_done <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      scan_done <= 1'b0;
      fill_done <= 1'b0;
      if (scan_start) begin
        scanning <= 1'b1;
        scan_count <= '0;
        scan_back <= '0;
        group_reg <= scan_group;
        diag_max <= 32'sd0;
      end else if (fill_start) begin
        filling <= 1'b1;
        fill_count <= '0;
        fill_back <= '0;
        group_reg <= fill_group;
        region_reg <= region;
        scale <= scan_scale;
        floor_level <= scan_floor;
      end else begin
        if (bank_req && bank_gnt) begin
          if (scanning) begin
            scan_count <= scan_count + 6'd1;
          end else begin
            fill_count <= fill_count + 6'd1;
          end
        end
        if (tag_valid[3] && tag_scan[3]) begin
          scan_back <= scan_back + 6'd1;
          if ($signed(fill_re[31:0]) > diag_max) begin
            diag_max <= fill_re[31:0];
          end
        end
        if (tag_valid[3] && !tag_scan[3]) begin
          fill_back <= fill_back + 6'd1;
        end
        if (scanning && scan_back == 6'd8) begin
          scanning <= 1'b0;
          scan_done <= 1'b1;
          scan_scale <= scale_next;
        end
        if (scan_done) begin
          if (pivot_floor == 32'd0) begin
            scan_floor <= 30'd1;
          end else if (scan_scale > 6'sd0) begin
            scan_floor <= (floor_half > 33'h3fff_ffff) ? 30'h3fff_ffff : floor_half[29:0];
          end else if (|(pivot_floor & floor_high)) begin
            scan_floor <= 30'h3fff_ffff;
          end else begin
            scan_floor <= floor_shifted;
          end
        end
        if (filling && fill_back == 6'd36) begin
          filling <= 1'b0;
          fill_done <= 1'b1;
        end
      end
    end
  end

  assign scan_busy = scanning;
  assign fill_busy = filling;

  // SCALED WRITE
  // The scale is static through a fill. Its shift and range mask are registered once for each
  // component, to keep the fan-out of the shifter controls low.
  logic signed [5:0] scale_re;
  logic signed [5:0] scale_im;
  logic [4:0]        left_re;
  logic [4:0]        left_im;
  logic [32:0]       moved_re;
  logic [32:0]       moved_im;

  always_ff @(posedge clk) begin
    scale_re <= scale;
    scale_im <= scale;
    left_re <= 5'(-scale);
    left_im <= 5'(-scale);
    moved_re <= {33{1'b1}} << (6'd31 + 6'(scale));
    moved_im <= {33{1'b1}} << (6'd31 + 6'(scale));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_wen <= 1'b0;
      pivot_start <= 1'b0;
    end else begin
      rf_wen <= tag_valid[3] && !tag_scan[3];
      pivot_start <= tag_valid[3] && !tag_scan[3] && tag_entry[3] == 6'd0;
    end
    rf_waddr <= {region_reg, entry_slot(tag_entry[3])};
    rf_wdata <= {apply_scale(fill_im, scale_im, left_im, moved_im), apply_scale(fill_re, scale_re, left_re, moved_re)};
    pivot_value <= apply_scale(fill_re, scale_re, left_re, moved_re);
  end

endmodule
