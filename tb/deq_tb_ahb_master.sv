`timescale 1ns/1ps
// AHB-Lite master with pipelined transfers and slave response checks.
module deq_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int LIST = 16;

  // TRANSFER LIST
  bit          list_write [LIST];
  logic [11:0] list_addr [LIST];
  logic [31:0] list_wdata [LIST];
  logic [2:0]  list_size [LIST];
  logic [1:0]  list_trans [LIST];
  logic [31:0] list_rdata [LIST];
  bit          list_error [LIST];
  realtime     list_done_time [LIST];

  int      errors;
  realtime drive_delay = 0.1;

  assign hready = hreadyout;

  initial begin
    errors = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL: AHB-Lite rules at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic drive_address(input int index);
    hsel = 1'b1;
    haddr = list_addr[index];
    htrans = list_trans[index];
    hwrite = list_write[index];
    hsize = list_size[index];
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // Runs list entries 0 to number-1 back to back. With now set, the first address phase
  // is driven at once instead of after the next edge, for an access right after a reset.
  task automatic run(input int number, input bit now = 0);
    if (!now) begin
      @(posedge hclk);
      #(drive_delay);
    end
    drive_address(0);
    for (int i = 0; i <= number; i++) begin
      do
        @(posedge hclk);
      while (!hreadyout);
      if (i > 0) begin
        list_rdata[i-1] = hrdata;
        list_error[i-1] = hresp;
        list_done_time[i-1] = $realtime;
      end
      #(drive_delay);
      if (i < number)
        hwdata = list_wdata[i];
      if (i + 1 < number)
        drive_address(i + 1);
      else
        drive_idle();
    end
  endtask

  // SINGLE ACCESSES
  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    set(0, 1, addr, data);
    run(1);
    error = list_error[0];
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    set(0, 0, addr, '0);
    run(1);
    data = list_rdata[0];
    error = list_error[0];
  endtask

  task automatic set(input int index, input bit is_write, input logic [11:0] addr,
                     input logic [31:0] data, input logic [2:0] size = 3'd2,
                     input logic [1:0] trans = NONSEQ);
    list_write[index] = is_write;
    list_addr[index] = addr;
    list_wdata[index] = data;
    list_size[index] = size;
    list_trans[index] = trans;
  endtask

  // SLAVE RESPONSE RULES
  // OKAY has no wait state and ERROR takes two cycles, the first with HREADYOUT low.
  // The rules hold from the first hclk edge in reset on; before it the
  // slave's registers may hold anything.
  logic previous_error_first;
  logic data_phase;
  bit   reset_seen;
  initial previous_error_first = 0;
  initial data_phase = 0;
  initial reset_seen = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_seen && !hreadyout)
        fail("HREADYOUT low in reset");
      if (reset_seen && hresp)
        fail("HRESP high in reset");
      previous_error_first = 0;
      data_phase = 0;
      reset_seen = 1;
    end else if (reset_seen) begin
      if (previous_error_first && !(hresp && hreadyout))
        fail("ERROR response without its second cycle");
      if (!hreadyout && !hresp)
        fail("wait state on an OKAY response");
      if (hresp && !data_phase)
        fail("ERROR response outside a data phase");
      if (!hreadyout && !data_phase)
        fail("HREADYOUT low outside a data phase");
      previous_error_first = !hreadyout && hresp;
      if (hreadyout)
        data_phase = hsel && htrans[1];
    end
  end

endmodule
