`timescale 1ns/1ps
// AXI4-Stream sink that records beats, checks the stream rules and compares against a vector file.
module deq_tb_axis_sink #(
  parameter int    DATA  = 128,
  parameter int    DEPTH = 32768,
  parameter string NAME  = "sink"
) (
  input  logic            clk,
  input  logic            rules_on,     // low while the port's own logic is in reset
  input  logic [DATA-1:0] tdata,
  input  logic [7:0]      tuser,
  input  logic            tlast,
  input  logic            tvalid,
  output logic            tready
);

  localparam int WIDTH = DATA + 12;

  logic [WIDTH-1:0] expected [DEPTH];
  logic [WIDTH-1:0] received [DEPTH];
  realtime          receive_time [DEPTH];
  realtime          first_valid_time [DEPTH];
  longint           receive_cycle [DEPTH];

  int      expect_count;   // beats in the expected file
  int      compare_base;   // received beat that is compared with expected beat 0
  bit      compare_on;
  int      count;          // beats received
  int      stall_percent;
  bit      hold;           // keeps tready low
  bit      trace;          // prints every beat
  int      errors;
  int      mismatches;
  int      kind_mismatches [4];
  longint  cycles;
  realtime drive_delay = 0.05;

  bit               offered_valid;
  logic [WIDTH-1:0] waiting_beat;
  bit               was_waiting;

  initial begin
    expect_count = 0;
    compare_base = 0;
    compare_on = 0;
    count = 0;
    stall_percent = 0;
    hold = 1;
    trace = 0;
    errors = 0;
    mismatches = 0;
    for (int i = 0; i < 4; i++)
      kind_mismatches[i] = 0;
    cycles = 0;
    offered_valid = 0;
    was_waiting = 0;
    tready = 1'b0;
  end

  function automatic logic [WIDTH-1:0] pack(input logic [DATA-1:0] data, input logic [7:0] user,
                                            input logic last);
    return {3'b000, last, user, data};
  endfunction

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL: %s at %0.3f ns: %s", NAME, $realtime, text);
  endtask

  // EXPECTED BEATS
  task automatic load(input string file, input int beats_in_file);
    if (beats_in_file > DEPTH)
      $fatal(1, "%m: %0d beats exceed the sink depth", beats_in_file);
    if (beats_in_file > 0)
      $readmemh(file, expected, 0, beats_in_file - 1);
    expect_count = beats_in_file;
    compare_base = count;
    compare_on = 1;
  endtask

  task automatic append_copy(input int first, input int number);
    for (int i = 0; i < number; i++)
      expected[expect_count + i] = expected[first + i];
    expect_count = expect_count + number;
  endtask

  // Inserts an expected beat before beat index, moving the later beats up by one.
  task automatic insert(input int index, input logic [WIDTH-1:0] beat);
    if (expect_count >= DEPTH)
      $fatal(1, "%m: no room to insert a beat");
    for (int i = expect_count; i > index; i--)
      expected[i] = expected[i - 1];
    expected[index] = beat;
    expect_count = expect_count + 1;
  endtask

  function automatic void summary();
    if (DATA == 128)
      $display("%s: %0d beats received, %0d mismatched (Gram %0d, inverse %0d, data %0d)", NAME, count,
               mismatches, kind_mismatches[0], kind_mismatches[1], kind_mismatches[2]);
    else
      $display("%s: %0d beats received, %0d mismatched", NAME, count, mismatches);
  endfunction

  function automatic int expected_left();
    return expect_count - (count - compare_base);
  endfunction

  function automatic logic [7:0] user_of(input int index);
    return received[index][DATA +: 8];
  endfunction

  // MONITOR
  always @(posedge clk) begin
    logic [WIDTH-1:0] beat;
    logic             moved;
    cycles = cycles + 1;
    beat = pack(tdata, tuser, tlast);
    moved = tvalid && tready;

    // Stream rules
    if (was_waiting && rules_on) begin
      if (!tvalid)
        fail("TVALID withdrawn before the handshake");
      else if (beat !== waiting_beat)
        fail($sformatf("beat changed while waiting: %h then %h", waiting_beat, beat));
    end
    if (rules_on && tvalid && ($isunknown(beat)))
      fail("unknown bits in a valid beat");

    if (!tvalid)
      offered_valid = 0;
    if (tvalid && !offered_valid) begin
      offered_valid = 1;
      first_valid_time[count] = $realtime;
    end

    if (moved) begin
      if (trace)
        $display("%s beat %0d at %0.3f ns: %h", NAME, count, $realtime, beat);
      received[count] = beat;
      receive_time[count] = $realtime;
      receive_cycle[count] = cycles;
      if (compare_on) begin
        int index;
        index = count - compare_base;
        if (index >= expect_count) begin
          mismatches = mismatches + 1;
          fail($sformatf("unexpected beat %0d: %h", index, beat));
        end else if (beat !== expected[index]) begin
          mismatches = mismatches + 1;
          kind_mismatches[expected[index][DATA +: 2]] += 1;
          fail($sformatf("beat %0d expected %h seen %h", index, expected[index], beat));
        end
      end
      count = count + 1;
      offered_valid = 0;
    end

    was_waiting = tvalid && !tready && rules_on;
    waiting_beat = beat;

    #(drive_delay);
    tready = !hold && ($urandom_range(99) >= stall_percent);
  end

endmodule
