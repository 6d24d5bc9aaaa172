// Slot sequencer: phase, group counts, idle and the stores' clock enables.
module deq_seq
  import deq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  cfg_t       cfg,

  input  logic       pilot_start,          // first estimate beat of a slot taken
  input  logic       gram_group_written,
  input  logic       filter_done,
  input  logic       data_done,            // last partial of the slot taken

  input  logic [6:0] inverse_groups_done,
  input  logic       chain_slot_done,
  input  logic       chain_idle,

  output phase_t     phase,
  output logic       core_idle,
  output logic       slot_done,
  output logic [6:0] gram_groups_done,
  output logic       data_enable,
  output logic       estimate_clk_en,
  output logic       weight_clk_en,
  output logic       gram_clk_en
);

  // INVERSE COUNT ARMING
  // The chain adder clears its count only when it starts this slot's Gram
  // step, so a count left from the last slot is ignored until it reads 0.
  logic inverse_armed;
  logic gram_complete;
  logic inverse_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_armed <= 1'b0;
    end else if (phase != PHASE_PILOT) begin
      inverse_armed <= 1'b0;
    end else if (inverse_groups_done == 7'd0) begin
      inverse_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_complete <= 1'b0;
      inverse_complete <= 1'b0;
    end else begin
      gram_complete <= gram_groups_done == cfg.groups;
      inverse_complete <= inverse_armed && inverse_groups_done == cfg.groups;
    end
  end

  // PHASE
  phase_t phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (pilot_start) begin
          phase_next = PHASE_PILOT;
        end
      end
      PHASE_PILOT: begin
        if (gram_complete && inverse_complete) begin
          phase_next = PHASE_FILTER;
        end
      end
      PHASE_FILTER: begin
        if (filter_done) begin
          phase_next = PHASE_DATA;
        end
      end
      default: begin
        if (data_done) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      data_enable <= 1'b0;
      estimate_clk_en <= 1'b0;
      weight_clk_en <= 1'b0;
      gram_clk_en <= 1'b0;
    end else begin
      phase <= phase_next;
      data_enable <= phase_next == PHASE_DATA;
      estimate_clk_en <= phase_next == PHASE_PILOT || phase_next == PHASE_FILTER;
      weight_clk_en <= phase_next == PHASE_FILTER || phase_next == PHASE_DATA;
      gram_clk_en <= phase_next == PHASE_PILOT || phase_next == PHASE_FILTER;
    end
  end

  // GRAM GROUPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_groups_done <= '0;
    end else if (pilot_start) begin
      gram_groups_done <= '0;
    end else if (gram_group_written) begin
      gram_groups_done <= gram_groups_done + 7'd1;
    end
  end

  // IDLE AND SLOT END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      core_idle <= phase == PHASE_IDLE && !pilot_start && chain_idle;
      slot_done <= chain_slot_done;
    end
  end

endmodule
