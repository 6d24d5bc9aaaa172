// Unit testbench of deq_solver against the reference model's vectors.
module tb_solver;
  import deq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // CASE FILES
  string       case_dir;
  logic [31:0] config_words [7];
  logic [63:0] gram_words [64*36];
  logic [63:0] bank_words [64*36];
  logic [139:0] beat_words [64*9];
  logic [7:0]  exponent_words [64];
  int          groups;
  int          beats;
  int          random_grants;
  int          corrupt;

  // DUT
  cfg_t                        cfg;
  logic                        slot_start;
  logic [6:0]                  sum_groups_done;
  logic [8:0]                  gram_req;
  logic [8:0]                  gram_we;
  logic [8:0][7:0]             gram_addr;
  logic [8:0][63:0]            gram_wdata;
  logic [8:0]                  gram_gnt;
  logic [8:0]                  gram_rvalid;
  logic [8:0][63:0]            gram_rdata;
  logic                        inverse_valid;
  logic                        inverse_ready;
  logic [127:0]                inverse_data;
  logic [7:0]                  inverse_user;
  logic                        inverse_last;
  logic [6:0]                  solve_groups_done;
  logic                        exponent_we;
  logic [5:0]                  exponent_group;
  logic [7:0]                  exponent_value;
  logic                        pivot_event;

  deq_solver dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg               (cfg),
    .slot_start        (slot_start),
    .sum_groups_done   (sum_groups_done),
    .gram_req          (gram_req),
    .gram_we           (gram_we),
    .gram_addr         (gram_addr),
    .gram_wdata        (gram_wdata),
    .gram_gnt          (gram_gnt),
    .gram_rvalid       (gram_rvalid),
    .gram_rdata        (gram_rdata),
    .inverse_valid     (inverse_valid),
    .inverse_ready     (inverse_ready),
    .inverse_data      (inverse_data),
    .inverse_user      (inverse_user),
    .inverse_last      (inverse_last),
    .solve_groups_done (solve_groups_done),
    .exponent_we       (exponent_we),
    .exponent_group    (exponent_group),
    .exponent_value    (exponent_value),
    .pivot_event       (pivot_event)
  );

  // GRAM BANK MODEL
  // Fixed priority leaves the solver a random share of the cycles in the refusing modes.
  // In mode 1 each macro's grant bits are the previous macro's one cycle later, so once the
  // first read of a sweep over the macros is granted the whole sweep is. Mode 2 draws every
  // macro's grant anew each cycle, so a load read is also refused in mid-sweep.
  logic [63:0] bank [9][256];
  logic [31:0] lfsr = 32'h1234_5678;
  logic [63:0] draw = 64'h9E37_79B9_7F4A_7C15;
  logic [8:0]  read_pipe [3];
  logic [8:0][63:0] data_pipe [3];
  logic [8:0]  held_req;
  logic [8:0][7:0] held_addr;
  logic [8:0]  held_we;
  logic [8:0][63:0] held_wdata;

  always_ff @(posedge clk) begin
    logic [63:0] next;
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    next = draw ^ (draw << 13);
    next = next ^ (next >> 7);
    draw <= next ^ (next << 17);
  end

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      case (random_grants)
        0: gram_gnt[m] = gram_req[m];
        1: gram_gnt[m] = gram_req[m] && (lfsr[m + 3] || lfsr[m + 13]);
        default: gram_gnt[m] = gram_req[m] && (draw[2 * m] || draw[2 * m + 1]);
      endcase
    end
    case (random_grants)
      0: inverse_ready = 1'b1;
      1: inverse_ready = lfsr[25];
      default: inverse_ready = draw[40];
    endcase
  end

  int errors = 0;
  int bank_writes = 0;
  int beat_count = 0;
  int exponent_count = 0;
  int event_count = 0;
  longint last_handoff = 0;
  longint first_handoff = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    int writes;
    writes = 0;
    cycle <= cycle + 1;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    data_pipe[1] <= data_pipe[0];
    data_pipe[2] <= data_pipe[1];
    for (int m = 0; m < 9; m++) begin
      read_pipe[0][m] <= gram_gnt[m] && !gram_we[m];
      data_pipe[0][m] <= bank[m][gram_addr[m]];
      if (gram_gnt[m] && gram_we[m]) begin
        int entry;
        int group;
        entry = m + 9 * int'(gram_addr[m][1:0]);
        group = int'(gram_addr[m][7:2]);
        bank[m][gram_addr[m]] <= gram_wdata[m];
        writes++;
        if (entry >= 36 || group >= groups) begin
          $display("ERROR: " , "write outside the solved groups: macro %0d word %0d", m, gram_addr[m]);
          errors <= errors + 1;
        end else if (gram_wdata[m] !== bank_words[36 * group + entry]) begin
          $display("ERROR: " , "group %0d entry %0d: wrote %016h, expected %016h", group, entry, gram_wdata[m],
                 bank_words[36 * group + entry]);
          errors <= errors + 1;
        end
      end
    end
    bank_writes <= bank_writes + writes;
  end

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      gram_rvalid[m] = read_pipe[2][m];
      gram_rdata[m] = read_pipe[2][m] ? data_pipe[2][m] : 64'hx;
    end
  end

  // A refused request must stay unchanged until it is granted
  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++) begin
      held_req[m] <= gram_req[m] && !gram_gnt[m];
      held_addr[m] <= gram_addr[m];
      held_we[m] <= gram_we[m];
      held_wdata[m] <= gram_wdata[m];
      if (rst_n && held_req[m] && (!gram_req[m] || gram_addr[m] != held_addr[m] || gram_we[m] != held_we[m] ||
                                   (held_we[m] && gram_wdata[m] != held_wdata[m]))) begin
        $display("ERROR: " , "macro %0d: refused request changed before its grant", m);
        errors <= errors + 1;
      end
    end
  end

  // STREAM AND STATUS CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && inverse_valid && inverse_ready) begin
      logic [139:0] expected;
      expected = beat_words[beat_count];
      if (beat_count >= beats) begin
        $display("ERROR: " , "beat %0d beyond the %0d expected", beat_count, beats);
        errors <= errors + 1;
      end else if (inverse_data !== expected[127:0] || inverse_user !== expected[135:128] ||
                   inverse_last !== expected[136]) begin
        $display("ERROR: " , "beat %0d: got %h %h %b, expected %h %h %b", beat_count, inverse_data, inverse_user, inverse_last,
               expected[127:0], expected[135:128], expected[136]);
        errors <= errors + 1;
      end
      beat_count <= beat_count + 1;
    end
    if (rst_n && exponent_we) begin
      if (int'(exponent_group) != exponent_count || exponent_value !== exponent_words[exponent_count]) begin
        $display("ERROR: " , "exponent %0d: got group %0d value %0d, expected %0d", exponent_count, exponent_group,
               $signed(exponent_value), $signed(exponent_words[exponent_count]));
        errors <= errors + 1;
      end
      if (exponent_count == 0) begin
        first_handoff <= cycle;
      end
      last_handoff <= cycle;
      exponent_count <= exponent_count + 1;
    end
    if (rst_n && pivot_event) begin
      event_count <= event_count + 1;
    end
    if (rst_n && ($isunknown(gram_req) || $isunknown(inverse_valid) || $isunknown(exponent_we) ||
                  $isunknown(pivot_event))) begin
      $display("ERROR: " , "control output unknown");
      errors <= errors + 1;
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/solver/tail_granted";
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    groups = int'(config_words[1]);
    beats = int'(config_words[6]);
    random_grants = int'(config_words[4]);
    $readmemh({case_dir, "/gram.hex"}, gram_words, 0, 36 * groups - 1);
    $readmemh({case_dir, "/bank.hex"}, bank_words, 0, 36 * groups - 1);
    $readmemh({case_dir, "/exponent.hex"}, exponent_words, 0, groups - 1);
    if (beats > 0) begin
      $readmemh({case_dir, "/beats.hex"}, beat_words, 0, beats - 1);
    end
    if (corrupt != 0) begin
      bank_words[5][3] = ~bank_words[5][3];
    end
    for (int g = 0; g < groups; g++) begin
      for (int e = 0; e < 36; e++) begin
        bank[e % 9][4 * g + e / 9] = gram_words[36 * g + e];
      end
    end

    cfg = CFG_RESET;
    cfg.role = config_words[0][1:0];
    cfg.groups = config_words[1][6:0];
    cfg.noise_var = config_words[2];
    cfg.pivot_floor = config_words[3];
    slot_start = 1'b0;
    sum_groups_done = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    slot_start <= 1'b1;
    @(posedge clk);
    slot_start <= 1'b0;

    // Chain sums arrive one group every 60 cycles
    fork
      begin
        for (int g = 1; g <= groups; g++) begin
          repeat (60) @(posedge clk);
          sum_groups_done <= 7'(g);
        end
      end
      begin
        int timeout;
        timeout = 0;
        while (int'(solve_groups_done) < groups && timeout < 2000 * (groups + 1)) begin
          @(posedge clk);
          timeout++;
        end
      end
    join
    repeat (20) @(posedge clk);

    if (int'(solve_groups_done) != groups) begin
      $display("ERROR: " , "solved %0d of %0d groups", solve_groups_done, groups);
      errors++;
    end
    if (bank_writes != 36 * groups) begin
      $display("ERROR: " , "%0d bank writes, expected %0d", bank_writes, 36 * groups);
      errors++;
    end
    if (beat_count != beats) begin
      $display("ERROR: " , "%0d beats, expected %0d", beat_count, beats);
      errors++;
    end
    if (event_count != int'(config_words[5])) begin
      $display("ERROR: " , "%0d pivot events, expected %0d", event_count, config_words[5]);
      errors++;
    end
    if (groups > 1) begin
      $display("FIGURE solver_cycles_per_group %0d", (last_handoff - first_handoff) / (groups - 1));
    end
    if (errors == 0) begin
      $display("SOLVER PASS %s", case_dir);
    end else begin
      $display("SOLVER FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
