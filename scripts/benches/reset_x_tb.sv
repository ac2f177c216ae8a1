// ------------------------------------------------------------------
// reset_x_tb.sv   no unknown control output after the resets
// ------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real TCK_HALF = 10.0;
  localparam int  IN_RESET_CYCLES = 24;
  localparam int  SETTLE_CYCLES = 6;
  localparam int  AFTER_CYCLES = 400;
  localparam logic [31:0] IDCODE = 32'h01CE0001;

  `include "lce_dut.svh"

  // clk and ctl_clk rise together on every other clk edge; both are set in
  // one step so that no register sees one clock ahead of the other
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

  // control outputs
  localparam int OUTPUTS = 20;
  string names [OUTPUTS] = '{
    "w_st_ready", "w_rd_ready", "w_rr_valid", "w_rr_last",
    "e_req_valid", "e_req_write", "e_wd_valid", "e_wd_last", "e_rr_ready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[0]", "s_axil_bresp[1]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]",
    "tap_tdo", "tap_tdo_en"};
  wire [OUTPUTS-1:0] controls = {
    tap_tdo_en, tap_tdo,
    s_axil_rresp[1], s_axil_rresp[0], s_axil_rvalid, s_axil_arready,
    s_axil_bresp[1], s_axil_bresp[0], s_axil_bvalid, s_axil_wready, s_axil_awready,
    e_rr_ready, e_wd_last, e_wd_valid, e_req_write, e_req_valid,
    w_rr_last, w_rr_valid, w_rd_ready, w_st_ready};

  int unknown_count [OUTPUTS];
  int checks;

  task automatic check_controls(input string window, input int cycle);
    checks++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        if (unknown_count[index] == 0)
          $display("UNKNOWN %s %b %s cycle %0d", names[index], controls[index], window, cycle);
        unknown_count[index]++;
      end
    end
  endtask

  task automatic report(input string window);
    int total;
    total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0)
        total++;
      unknown_count[index] = 0;
    end
    $display("WINDOW %s checks %0d unknown_outputs %0d", window, checks, total);
    checks = 0;
  endtask

  // one TAP step: TMS and TDI set while tck is low, TDO read before the
  // rising edge, because the TAP drives it from the falling edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo, output logic tdo_en);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF / 2);
    tdo = tap_tdo;
    tdo_en = tap_tdo_en;
    #(TCK_HALF / 2);
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  // all three resets
  task automatic all_resets();
    #3.3;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
    for (int cycle = SETTLE_CYCLES; cycle < IN_RESET_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls("in_reset", cycle);
    end
    report("in_reset");

    #0.2;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls("after_reset", cycle);
    end
    report("after_reset");
  endtask

  // trst_n alone, tck stopped; the TAP must then answer with IDCODE
  task automatic tap_reset_alone();
    logic tdo;
    logic tdo_en;
    logic [31:0] idcode;
    logic        shifting;

    #3.3;
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    $display("TAP trst_n tdo %b tdo_en %b", tap_tdo, tap_tdo_en);
    #0.2;
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("TAP released tdo %b tdo_en %b", tap_tdo, tap_tdo_en);

    // Test-Logic-Reset, Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    shifting = 1'b1;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, tdo, tdo_en);
      idcode[bit_index] = tdo;
      shifting = shifting & (tdo_en === 1'b1);
    end
    tap_step(1'b1, 1'b0, tdo, tdo_en);
    tap_step(1'b0, 1'b0, tdo, tdo_en);
    $display("TAP idcode %h expected %h tdo_en_in_shift %b", idcode, IDCODE, shifting);
  endtask

  string test_case;

  initial begin
    for (int index = 0; index < OUTPUTS; index++)
      unknown_count[index] = 0;
    checks = 0;
    if (!$value$plusargs("case=%s", test_case))
      $fatal(1, "no +case");
    $display("CASE %s", test_case);
    if (test_case == "all")
      all_resets();
    else if (test_case == "trst")
      tap_reset_alone();
    else
      $fatal(1, "unknown case %s", test_case);
    clocks_on = 1'b0;
    $display("RESET END");
    $finish(0);
  end

endmodule
