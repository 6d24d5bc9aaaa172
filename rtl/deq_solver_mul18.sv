// Signed multiplier reduced to a carry-save pair by radix-4 recoding and a tree of full adders.
module deq_solver_mul18 #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 18              // even, recoded in radix 4
) (
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic [A_BITS+B_BITS-1:0]        sum,     // sum + carry = a*b, modulo 2^(A_BITS+B_BITS)
  output logic [A_BITS+B_BITS-1:0]        carry
);

  localparam int WIDTH = A_BITS + B_BITS;
  localparam int DIGITS = B_BITS / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each row carries an inverted sign bit, so every row owes -2^A at its own weight
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (A_BITS + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  // BOOTH ROWS
  logic [B_BITS:0]  extended;
  logic [WIDTH-1:0] negate_bits;
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  assign extended = {b, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic             one;
    logic             two;
    logic             negative;
    logic [A_BITS:0]  magnitude;
    logic [A_BITS:0]  bits;

    assign one = extended[2*k+1] ^ extended[2*k];
    assign two = (extended[2*k+2] && !extended[2*k+1] && !extended[2*k]) ||
                 (!extended[2*k+2] && extended[2*k+1] && extended[2*k]);
    assign negative = extended[2*k+2];
    assign magnitude = ({a[A_BITS-1], a} & {(A_BITS + 1){one}}) | ({a, 1'b0} & {(A_BITS + 1){two}});
    assign bits = magnitude ^ {(A_BITS + 1){negative}};
    assign tree[0][k] = WIDTH'({!bits[A_BITS], bits[A_BITS-1:0]}) << (2 * k);
    assign negate_bits[2*k] = negative;
    assign negate_bits[2*k+1] = 1'b0;
  end

  assign negate_bits[WIDTH-1:B_BITS] = '0;
  assign tree[0][DIGITS] = negate_bits | CORRECTION;

  // CARRY-SAVE TREE
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    for (genvar g = 0; g < COUNT / 3; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g] = x ^ y ^ z;
      assign tree[l+1][2*g+1] = WIDTH'({(x & y) | (x & z) | (y & z), 1'b0});
    end
    for (genvar g = 0; g < COUNT % 3; g++) begin : g_pass
      assign tree[l+1][2*(COUNT/3)+g] = tree[l][3*(COUNT/3)+g];
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
