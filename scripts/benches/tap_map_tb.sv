// ------------------------------------------------------------------
// tap_map_tb.sv   TAP registers and BIST timing on the RTL
// ------------------------------------------------------------------
`timescale 1ns/1ps

module tap_map_tb;
  import lce_pkg::*;

  localparam real CLK_HALF = 0.4715;
  localparam real TCK_HALF = 10.0;
  localparam int  LIMIT = 20000;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire  tap_tdo;
  wire  tap_tdo_en;
  wire  w_st_ready;
  wire  w_rd_ready;
  wire  e_rr_ready;

  // Only the ports that the TAP and the interlock show are connected, so
  // the bench does not depend on the widths of the link ports.
  lce dut (
    .clk, .rst_n, .ctl_clk, .ctl_rst_n, .tck, .trst_n,
    .w_st_valid (1'b0), .w_st_ready, .w_st_addr ('0), .w_st_data ('0), .w_st_mask ('0), .w_st_last (1'b0),
    .w_rd_valid (1'b0), .w_rd_ready, .w_rd_addr ('0), .w_rd_id ('0),
    .w_rr_valid (), .w_rr_ready (1'b1), .w_rr_data (), .w_rr_id (), .w_rr_last (),
    .e_req_valid (), .e_req_ready (1'b1), .e_req_write (), .e_req_addr (), .e_req_sectors (), .e_req_id (),
    .e_wd_valid (), .e_wd_ready (1'b1), .e_wd_data (), .e_wd_strb (), .e_wd_last (),
    .e_rr_valid (1'b0), .e_rr_ready, .e_rr_data ('0), .e_rr_id ('0), .e_rr_last (1'b0),
    .s_axil_awvalid (1'b0), .s_axil_awready (), .s_axil_awaddr ('0),
    .s_axil_wvalid (1'b0), .s_axil_wready (), .s_axil_wdata ('0), .s_axil_wstrb ('0),
    .s_axil_bvalid (), .s_axil_bready (1'b1), .s_axil_bresp (),
    .s_axil_arvalid (1'b0), .s_axil_arready (), .s_axil_araddr ('0),
    .s_axil_rvalid (), .s_axil_rready (1'b1), .s_axil_rdata (), .s_axil_rresp (),
    .tap_tms, .tap_tdi, .tap_tdo, .tap_tdo_en,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out ()
  );

  // ---------------------------------------------------------------
  // clocks and cycle count
  // ---------------------------------------------------------------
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

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------
  // interlock and engine events, in clk cycles
  // ---------------------------------------------------------------
  logic [7:0] seen_last;
  logic [7:0] seen_now;
  int         issued;
  int         single_accesses;
  int         dual_accesses;

  assign seen_now = {dut.u_tap.mbist_start, w_st_ready, e_rr_ready, dut.u_mbist.bist_req, dut.u_meta.bist_grant,
                     dut.u_mbist.bist_active, |dut.u_mbist.mbist_pass, |dut.u_mbist.mbist_done};

  always @(posedge clk) begin
    seen_last <= seen_now;
    if (rst_n && cycle > 2) begin
      for (int index = 0; index < 8; index++) begin
        if (seen_now[index] !== seen_last[index])
          $display("EVENT %0d %0s %0d", cycle,
                   index == 7 ? "start" : index == 6 ? "w_st_ready" : index == 5 ? "e_rr_ready" : index == 4 ? "bist_req" :
                   index == 3 ? "bist_grant" : index == 2 ? "bist_active" : index == 1 ? "pass" : "done",
                   seen_now[index]);
      end
      if (dut.u_mbist.issue)
        issued <= issued + 1;
      if (dut.u_mbist.bist_ce && dut.u_mbist.bist_sel[0])
        single_accesses <= single_accesses + 1;
      if ((dut.u_mbist.bist_wen || dut.u_mbist.bist_ren) && dut.u_mbist.bist_sel[BIST_MDATA0])
        dual_accesses <= dual_accesses + 1;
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

  // Length of the register between tdi and tdo: fill it with ones, then
  // count the zeros shifted in until the first one comes out. It is left
  // holding zeros, so MBIST_CTRL updates to no start and no select.
  task automatic measure(input bit instruction_register, output int length, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    length = -1;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction_register)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 64; index++) begin
      tap_step(1'b0, 1'b1, tdo);
      if (index < 32)
        captured[index] = tdo;
    end
    for (int index = 0; index < 64 && length < 0; index++) begin
      tap_step(1'b0, 1'b0, tdo);
      if (tdo === 1'b0)
        length = index;
    end
    repeat (64) tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // run
  // ---------------------------------------------------------------
  logic [MACROS-1:0] select;
  logic [31:0] status;
  logic [31:0] captured;
  logic [31:0] ignored;
  logic tdo;
  int length;
  int waited;
  int start_cycle;

  initial begin
    select = '1;

    #3.3;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(24);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    waited = 0;
    while (w_st_ready !== 1'b1 && waited < LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    $display("OPEN %0d", waited);

    // registers: IDCODE is selected after reset
    tap_step(1'b0, 1'b0, tdo);
    measure(1'b0, length, captured);
    $display("DR reset length %0d capture %h", length, captured);
    measure(1'b1, length, captured);
    $display("IR length %0d capture %h", length, captured[3:0]);
    for (int code = 0; code < 16; code++) begin
      scan_ir(4'(code));
      measure(1'b0, length, captured);
      $display("DR code %b length %0d capture %h", 4'(code), length, captured);
    end

    // a run of every macro, polled through the TAP
    scan_ir(IR_MBIST_CTRL);
    scan_dr(MACROS + 1, 32'({select, 1'b1}), ignored);
    start_cycle = cycle;
    $display("START %0d select %h", start_cycle, select);
    waited = 0;
    while (!(dut.u_mbist.mbist_done === select && w_st_ready === 1'b1) && waited < LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    scan_ir(IR_MBIST_STATUS);
    scan_dr(2 * MACROS, 32'h0, status);
    $display("STATUS done %b pass %b", status[MACROS-1:0], status[2*MACROS-1:MACROS]);
    $display("COUNT issued %0d single %0d dual %0d", issued, single_accesses, dual_accesses);

    // a second run, cut by a TAP reset in mid-march
    scan_ir(IR_MBIST_CTRL);
    scan_dr(MACROS + 1, 32'h0, ignored);
    scan_dr(MACROS + 1, 32'({select, 1'b1}), ignored);
    start_cycle = cycle;
    $display("START %0d select %h", start_cycle, select);
    waited = 0;
    while (dut.u_mbist.bist_active !== 1'b1 && waited < LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(600);
    #0.2;
    trst_n = 1'b0;
    $display("TRST %0d", cycle);
    #(2 * TCK_HALF);
    trst_n = 1'b1;
    waited = 0;
    while (w_st_ready !== 1'b1 && waited < LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    tap_step(1'b0, 1'b0, tdo);
    scan_ir(IR_MBIST_STATUS);
    scan_dr(2 * MACROS, 32'h0, status);
    $display("STATUS done %b pass %b", status[MACROS-1:0], status[2*MACROS-1:MACROS]);
    scan_ir(IR_MBIST_CTRL);
    scan_dr(MACROS + 1, 32'h0, captured);
    $display("CONTROL %h", captured[MACROS:0]);

    clocks_on = 1'b0;
    $display("TAP END");
    $finish(0);
  end

endmodule
