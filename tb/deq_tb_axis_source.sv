`timescale 1ns/1ps
// AXI4-Stream source that plays beats read from a vector file.
module deq_tb_axis_source #(
  parameter int DATA  = 128,
  parameter int DEPTH = 32768
) (
  input  logic            clk,
  output logic [DATA-1:0] tdata,
  output logic [7:0]      tuser,
  output logic            tlast,
  output logic            tvalid,
  input  logic            tready
);

  localparam int WIDTH = DATA + 12;

  logic [WIDTH-1:0] beats [DEPTH];
  realtime          accept_time [DEPTH];
  longint           accept_cycle [DEPTH];

  int     count;          // beats in the file
  int     sent;           // beats accepted by the node
  int     limit;          // beats the bench allows so far
  int     gap_percent;    // chance of an idle cycle between beats
  bit     paused;
  longint cycles;
  bit               extra_pending;  // a directed beat outside the file waits to be offered
  bit               extra_on;       // the beat on the port is that directed beat
  logic [WIDTH-1:0] extra_beat;
  realtime drive_delay = 0.05;

  initial begin
    count = 0;
    sent = 0;
    limit = 0;
    gap_percent = 0;
    paused = 0;
    cycles = 0;
    extra_pending = 0;
    extra_on = 0;
    tvalid = 1'b0;
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
  end

  // LOADING
  task automatic load(input string file, input int beats_in_file);
    if (beats_in_file > DEPTH)
      $fatal(1, "%m: %0d beats exceed the source depth", beats_in_file);
    if (beats_in_file > 0)
      $readmemh(file, beats, 0, beats_in_file - 1);
    count = beats_in_file;
    sent = 0;
    limit = 0;
  endtask

  // Appends the file's beats after those already loaded, so a case can be played again.
  task automatic append_copy(input int first, input int number);
    for (int i = 0; i < number; i++)
      beats[count + i] = beats[first + i];
    count = count + number;
  endtask

  // Inserts a beat before beat index, moving the later beats up by one.
  task automatic insert(input int index, input logic [WIDTH-1:0] beat);
    if (count >= DEPTH)
      $fatal(1, "%m: no room to insert a beat");
    for (int i = count; i > index; i--)
      beats[i] = beats[i - 1];
    beats[index] = beat;
    count = count + 1;
  endtask

  // Offers one beat that is not in the file as soon as the port is free, and returns when it has
  // moved. It does not count as sent.
  task automatic send_extra(input logic [WIDTH-1:0] beat);
    extra_beat = beat;
    extra_pending = 1;
    wait (!extra_pending);
  endtask

  function automatic logic [7:0] user_of(input int index);
    return beats[index][DATA +: 8];
  endfunction

  function automatic logic last_of(input int index);
    return beats[index][DATA + 8];
  endfunction

  // DRIVER
  // Inputs change shortly after the clock edge so no sampling race with the node's flops can occur.
  always @(posedge clk) begin
    logic moved;
    cycles = cycles + 1;
    moved = tvalid && tready;
    if (moved && extra_on) begin
      extra_on = 0;
      extra_pending = 0;
    end else if (moved) begin
      accept_time[sent] = $realtime;
      accept_cycle[sent] = cycles;
      sent = sent + 1;
    end
    #(drive_delay);
    if (moved || !tvalid) begin
      if (extra_pending && !extra_on) begin
        tdata = extra_beat[DATA-1:0];
        tuser = extra_beat[DATA +: 8];
        tlast = extra_beat[DATA + 8];
        tvalid = 1'b1;
        extra_on = 1;
      end else if (!paused && sent < count && sent < limit && $urandom_range(99) >= gap_percent) begin
        tdata = beats[sent][DATA-1:0];
        tuser = beats[sent][DATA +: 8];
        tlast = beats[sent][DATA + 8];
        tvalid = 1'b1;
      end else begin
        tvalid = 1'b0;
      end
    end
  end

endmodule
