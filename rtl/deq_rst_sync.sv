// Reset synchronizer: asserts at once, releases two edges after the pin.
module deq_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic functional_mode;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // SCAN BYPASS
  // In test mode the domain follows the pin, so the reset is controllable. The
  // select is built from kit cells, so that case analysis on test_mode blocks
  // the pin's path in the functional modes however synthesis maps the rest.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (rst_out_n)
  );

endmodule
