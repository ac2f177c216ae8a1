// ------------------------------------------------------------------
// bist_tb.sv   memory BIST of every macro through the TAP
// ------------------------------------------------------------------
`timescale 1ns/1ps

module bist_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real TCK_HALF = 10.0;
  localparam int  MACROS = 11;
  localparam int  OPEN_LIMIT = 2000;
  localparam int  POLL_GAP = 50;
  localparam int  POLL_LIMIT = 100;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  `include "lce_dut.svh"

  bit clocks_on = 1'b1;
  initial begin
    #1.0;
    while (clocks_on) begin
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #CLK_HALF;
      clk = 1'b0;
      #CLK_HALF;
    end
  end

  // ---------------------------------------------------------------
  // TAP driver
  // ---------------------------------------------------------------
  // TMS and TDI change while tck is low; TDO, launched on the falling
  // edge, is read just before the rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF / 2);
    tdo = tap_tdo;
    #(TCK_HALF / 2);
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, instruction[index], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ---------------------------------------------------------------
  // run
  // ---------------------------------------------------------------
  int select_value;
  logic [MACROS-1:0] select;
  logic [MACROS-1:0] done;
  logic [MACROS-1:0] pass;
  logic [31:0] status;
  logic [31:0] ignored;
  logic tdo;
  int waited;
  int polls;

  initial begin
    if (!$value$plusargs("select=%h", select_value))
      select_value = 'h7ff;
    select = select_value[MACROS-1:0];

    #3.3;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;

    // the core's tag sweep ends before the west ports open
    waited = 0;
    while (w_st_ready !== 1'b1 && waited < OPEN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("OPEN after %0d cycles ready %b", waited, w_st_ready);

    // Test-Logic-Reset to Run-Test/Idle, then start with the selection
    tap_step(1'b0, 1'b0, tdo);
    scan_ir(IR_MBIST_CTRL);
    scan_dr(MACROS + 1, {select, 1'b1}, ignored);
    $display("START select %h at %0t", select, $time);

    polls = 0;
    done = '0;
    pass = '0;
    while (done !== select && polls < POLL_LIMIT) begin
      repeat (POLL_GAP) tap_step(1'b0, 1'b0, tdo);
      scan_ir(IR_MBIST_STATUS);
      scan_dr(2 * MACROS, 32'h0, status);
      done = status[MACROS-1:0];
      pass = status[2*MACROS-1:MACROS];
      polls++;
    end
    $display("STATUS done %b pass %b after %0d polls at %0t", done, pass, polls, $time);
    for (int index = 0; index < MACROS; index++)
      $display("MACRO %0d selected %b done %b pass %b", index, select[index], done[index], pass[index]);
    clocks_on = 1'b0;
    $display("BIST END");
    $finish(0);
  end

endmodule
