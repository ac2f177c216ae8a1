// ------------------------------------------------------------------
// lce_tb.sv   self-checking top-level testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps
module lce_tb;
  import lce_tb_ref_pkg::*;
  import lce_tb_score_pkg::*;

  // ---------------------------------------------------------------
  // address plan
  // ---------------------------------------------------------------
  // Metadata bases are sector addresses with low bits set so that the
  // base adder carries. Data areas stay clear of every metadata area.
  localparam logic [34:0] META_MAIN  = 35'h6_1AD3_F261;
  localparam logic [34:0] META_ALT   = 35'h3_0F0F_1235;
  localparam logic [32:0] AREA_STORE = 33'h0_4B2C_0000;
  localparam logic [32:0] AREA_READ  = 33'h1_7A52_0000;
  localparam logic [32:0] AREA_LAT   = 33'h0_9D31_4C00;
  localparam logic [32:0] AREA_POOL  = 33'h1_2345_6780;
  localparam logic [32:0] AREA_PEAK  = 33'h0_6E17_0400;
  localparam logic [32:0] AREA_JOIN  = 33'h0_3C55_1200;
  localparam logic [32:0] AREA_DRAIN = 33'h0_5E81_0000;
  localparam logic [32:0] AREA_SET   = 33'h1_0C6A_0000;
  localparam logic [32:0] AREA_HELD  = 33'h0_7B90_0000;
  localparam logic [32:0] ALIAS_STEP = 33'h800;        // 128 regions: same set, next tag

  // ---------------------------------------------------------------
  // clocks and resets
  // ---------------------------------------------------------------
  real    period_ns;
  real    high_ns;
  real    low_ns;
  logic   clk = 1'b0;
  logic   ctl_clk = 1'b0;
  logic   tck = 1'b0;
  bit     tck_run = 1'b1;
  logic   rst_n = 1'b1;
  logic   ctl_rst_n = 1'b1;
  logic   trst_n = 1'b1;
  string  test_name;
  longint unsigned seed;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
  end

  // ctl_clk toggles on every clk rising edge, so its rising edges
  // coincide with every second clk rising edge
  initial begin
    #(1.0);
    forever begin
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // tck is free-running and unrelated to clk, and can be stopped
  initial begin
    #(7.3);
    forever begin
      if (tck_run)
        tck = 1'b1;
      #(10.0);
      tck = 1'b0;
      #(10.0);
    end
  end

  always @(negedge clk)
    cycle++;

  // ---------------------------------------------------------------
  // device under test
  // ---------------------------------------------------------------
  logic          w_st_valid;
  logic          w_st_ready;
  logic [32:0]   w_st_addr;
  logic [255:0]  w_st_data;
  logic [31:0]   w_st_mask;
  logic          w_st_last;
  logic          w_rd_valid;
  logic          w_rd_ready;
  logic [32:0]   w_rd_addr;
  logic [5:0]    w_rd_id;
  logic          w_rr_valid;
  logic          w_rr_ready;
  logic [255:0]  w_rr_data;
  logic [5:0]    w_rr_id;
  logic          w_rr_last;
  logic          e_req_valid;
  logic          e_req_ready;
  logic          e_req_write;
  logic [34:0]   e_req_addr;
  logic [2:0]    e_req_sectors;
  logic [4:0]    e_req_id;
  logic          e_wd_valid;
  logic          e_wd_ready;
  logic [511:0]  e_wd_data;
  logic [63:0]   e_wd_strb;
  logic          e_wd_last;
  logic          e_rr_valid;
  logic          e_rr_ready;
  logic [1023:0] e_rr_data;
  logic [4:0]    e_rr_id;
  logic          e_rr_last;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [7:0]    s_axil_awaddr;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [7:0]    s_axil_araddr;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          tap_tms;
  logic          tap_tdi;
  logic          tap_tdo;
  logic          tap_tdo_en;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  lce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .w_st_valid     (w_st_valid),
    .w_st_ready     (w_st_ready),
    .w_st_addr      (w_st_addr),
    .w_st_data      (w_st_data),
    .w_st_mask      (w_st_mask),
    .w_st_last      (w_st_last),
    .w_rd_valid     (w_rd_valid),
    .w_rd_ready     (w_rd_ready),
    .w_rd_addr      (w_rd_addr),
    .w_rd_id        (w_rd_id),
    .w_rr_valid     (w_rr_valid),
    .w_rr_ready     (w_rr_ready),
    .w_rr_data      (w_rr_data),
    .w_rr_id        (w_rr_id),
    .w_rr_last      (w_rr_last),
    .e_req_valid    (e_req_valid),
    .e_req_ready    (e_req_ready),
    .e_req_write    (e_req_write),
    .e_req_addr     (e_req_addr),
    .e_req_sectors  (e_req_sectors),
    .e_req_id       (e_req_id),
    .e_wd_valid     (e_wd_valid),
    .e_wd_ready     (e_wd_ready),
    .e_wd_data      (e_wd_data),
    .e_wd_strb      (e_wd_strb),
    .e_wd_last      (e_wd_last),
    .e_rr_valid     (e_rr_valid),
    .e_rr_ready     (e_rr_ready),
    .e_rr_data      (e_rr_data),
    .e_rr_id        (e_rr_id),
    .e_rr_last      (e_rr_last),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_tdo_en     (tap_tdo_en),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------
  // link partners
  // ---------------------------------------------------------------
  lce_tb_slice u_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .w_st_valid (w_st_valid),
    .w_st_ready (w_st_ready),
    .w_st_addr  (w_st_addr),
    .w_st_data  (w_st_data),
    .w_st_mask  (w_st_mask),
    .w_st_last  (w_st_last),
    .w_rd_valid (w_rd_valid),
    .w_rd_ready (w_rd_ready),
    .w_rd_addr  (w_rd_addr),
    .w_rd_id    (w_rd_id),
    .w_rr_valid (w_rr_valid),
    .w_rr_ready (w_rr_ready),
    .w_rr_data  (w_rr_data),
    .w_rr_id    (w_rr_id),
    .w_rr_last  (w_rr_last)
  );

  lce_tb_fabric u_fabric (
    .clk           (clk),
    .rst_n         (rst_n),
    .e_req_valid   (e_req_valid),
    .e_req_ready   (e_req_ready),
    .e_req_write   (e_req_write),
    .e_req_addr    (e_req_addr),
    .e_req_sectors (e_req_sectors),
    .e_req_id      (e_req_id),
    .e_wd_valid    (e_wd_valid),
    .e_wd_ready    (e_wd_ready),
    .e_wd_data     (e_wd_data),
    .e_wd_strb     (e_wd_strb),
    .e_wd_last     (e_wd_last),
    .e_rr_valid    (e_rr_valid),
    .e_rr_ready    (e_rr_ready),
    .e_rr_data     (e_rr_data),
    .e_rr_id       (e_rr_id),
    .e_rr_last     (e_rr_last)
  );

  lce_tb_axil u_axil (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  lce_tb_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en)
  );

  lce_tb_stalls u_stalls (
    .clk         (clk),
    .w_st_valid  (w_st_valid),
    .w_st_ready  (w_st_ready),
    .w_rr_valid  (w_rr_valid),
    .w_rr_ready  (w_rr_ready),
    .e_req_valid (e_req_valid),
    .e_req_ready (e_req_ready),
    .e_wd_valid  (e_wd_valid),
    .e_wd_ready  (e_wd_ready),
    .e_rr_valid  (e_rr_valid),
    .e_rr_ready  (e_rr_ready)
  );

  // ---------------------------------------------------------------
  // run end
  // ---------------------------------------------------------------
  int fail_countdown = -1;
  bit     poll_on = 1'b0;
  int     core_resets = 0;
  longint last_reset_cycle = 0;

  task automatic finish_pass();
    if (errors != 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic finish_fail();
    $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $error("%s", first_error);
    $finish;
  endtask

  // a few cycles more are shown after the first error
  always @(posedge clk) begin
    if (errors > 0 && fail_countdown < 0)
      fail_countdown = 30;
    else if (fail_countdown > 0)
      fail_countdown--;
    else if (fail_countdown == 0)
      finish_fail();
  end

  // ---------------------------------------------------------------
  // watchdog
  // ---------------------------------------------------------------
  longint watchdog_cycles = 200000;
  int     stall_limit = 6000;
  longint busy_since = 0;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
      finish_fail();
    end
    // the stall count starts when work is waiting
    if (!rst_n || (reads_outstanding == 0 && u_slice.quiet_link() && u_fabric.quiet_link()))
      busy_since = cycle;
    else if (cycle - last_activity > longint'(stall_limit) && cycle - busy_since > longint'(stall_limit)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (reads outstanding %0d, stores queued %0d, reads queued %0d, west quiet %0d, east quiet %0d, w_st %b%b w_rd %b%b)",
                     stall_limit, reads_outstanding, st_queue.size(), rd_queue.size(), u_slice.quiet_link(), u_fabric.quiet_link(),
                     w_st_valid, w_st_ready, w_rd_valid, w_rd_ready));
      finish_fail();
    end
  end

  // ---------------------------------------------------------------
  // core reset: ready low from the synchronized reset, valid low
  // one cycle later, west ports closed during the sweep
  // ---------------------------------------------------------------
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ctl_low_edges = 0;
  int ctl_high_edges = 0;
  localparam int SWEEP_EDGES = 130;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if ((core_low_edges >= 3 || (rst_n && core_high_edges <= 2)) && (w_st_ready || w_rd_ready || e_rr_ready))
      fail($sformatf("ready high in core reset: w_st %b w_rd %b e_rr %b", w_st_ready, w_rd_ready, e_rr_ready));
    if ((core_low_edges >= 4 || (rst_n && core_high_edges <= SWEEP_EDGES)) && (w_rr_valid || e_req_valid || e_wd_valid))
      fail($sformatf("valid high in core reset or sweep: w_rr %b e_req %b e_wd %b", w_rr_valid, e_req_valid, e_wd_valid));
    if (rst_n && core_high_edges <= SWEEP_EDGES && (w_st_ready || w_rd_ready))
      fail($sformatf("west port ready %0d cycles after core reset, inside the sweep", core_high_edges));
  end

  // Without traffic a BIST run closes the west ports once, from its
  // drain until the sweep after it.
  bit west_was_open = 1'b0;
  int bist_closes = 0;

  always @(posedge clk) begin
    if (bist_expected && !traffic_on && rst_n) begin
      if (west_was_open && !(w_st_ready && w_rd_ready)) begin
        bist_closes++;
        if (bist_closes == 2)
          fail("west ports opened and closed again during a BIST run without traffic");
      end
    end else
      bist_closes = 0;
    west_was_open = w_st_ready && w_rd_ready;
  end

  always @(posedge clk)
    if (test_mode && !rst_n && (w_st_ready || w_rd_ready || e_rr_ready))
      fail($sformatf("ready high with rst_n low in test mode: w_st %b w_rd %b e_rr %b", w_st_ready, w_rd_ready, e_rr_ready));

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_low_edges++;
      ctl_high_edges = 0;
    end else begin
      ctl_high_edges++;
      ctl_low_edges = 0;
    end
    if ((ctl_low_edges >= 3 || (ctl_rst_n && ctl_high_edges <= 2))
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite ready high in control reset: aw %b w %b ar %b", s_axil_awready, s_axil_wready, s_axil_arready));
    if ((ctl_low_edges >= 4 || (ctl_rst_n && ctl_high_edges <= 2)) && (s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite response valid in control reset");
  end

  // ---------------------------------------------------------------
  // port activity log, for windows known only after a register read
  // ---------------------------------------------------------------
  bit drain_closed = 1'b0;

  always @(posedge clk) begin
    activity[cycle % LOG_SIZE] = {w_st_ready, w_rd_ready, w_rr_valid, e_req_valid, e_wd_valid, e_rr_ready};
    if (drain_closed && (w_st_ready || w_rd_ready))
      fail("west port ready while DRAIN is set and the engine is idle");
  end


  // ---------------------------------------------------------------
  // waits
  // ---------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic ctl_cycles(input int count);
    repeat (count)
      @(posedge ctl_clk);
  endtask

  // a point in the clk cycle away from both edges
  task automatic off_edge();
    @(posedge clk);
    #(high_ns * 0.6);
  endtask

  task automatic wait_west_open(input int timeout);
    int guard;
    guard = 0;
    while (!(w_st_ready && w_rd_ready) && guard < timeout) begin
      @(posedge clk);
      guard++;
    end
    if (!(w_st_ready && w_rd_ready))
      fail($sformatf("west ports not ready %0d cycles after reset", timeout));
  endtask

  // every queued request handed over and every read returned
  task automatic wait_settled(input int timeout);
    int guard;
    guard = 0;
    while ((!u_slice.quiet_link() || reads_outstanding > 0) && guard < timeout) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= timeout)
      fail($sformatf("traffic not settled after %0d cycles: %0d stores queued, %0d reads queued, %0d outstanding",
                     timeout, st_queue.size(), rd_queue.size(), reads_outstanding));
  endtask

  // quiet at both links for a stretch, east traffic included
  task automatic wait_quiet(input int quiet_cycles, input int timeout);
    int guard;
    guard = 0;
    wait_settled(timeout);
    while ((cycle - last_activity < longint'(quiet_cycles) || !u_fabric.quiet_link()) && guard < timeout) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // ---------------------------------------------------------------
  // register access, one process at a time
  // ---------------------------------------------------------------
  bit     reg_aborted = 1'b0;
  longint reg_ar_cycle = 0;

  // counts seen at the ports in recent cycles, for the lower bound of a
  // counter read in mid-traffic (reads, write-backs, sectors written, read)
  localparam int HISTORY = 64;
  longint seen_history [HISTORY][4];

  always @(posedge clk) begin
    seen_history[cycle % HISTORY][0] = cnt_reads_done;
    seen_history[cycle % HISTORY][1] = obs_wb_requests;
    seen_history[cycle % HISTORY][2] = obs_sect_wr_requests;
    seen_history[cycle % HISTORY][3] = obs_sect_rd;
  end

  // One request through the AXI4-Lite master; STATUS reads are checked
  // and CTRL writes tracked on the way.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [31:0] rdata, output logic [1:0] resp);
    int ticket;
    // a command takes effect in the core before the response returns
    if (write && addr[7:2] == REG_CTRL[7:2])
      ctrl_changed = cycle + 64;
    ticket = u_axil.post(write, addr, data, strb);
    while (u_axil.completed < ticket)
      @(posedge ctl_clk);
    rdata = u_axil.data_of[ticket];
    resp = u_axil.resp_of[ticket];
    reg_aborted = u_axil.aborted_of[ticket];
    reg_ar_cycle = u_axil.ar_cycle_of[ticket];
    if (!reg_aborted && !write && addr[7:2] == REG_STATUS[7:2])
      check_status(rdata, u_axil.ar_cycle_of[ticket]);
    if (!reg_aborted && write && addr[7:2] == REG_CTRL[7:2]) begin
      if (strb[0])
        ctrl_value[2:0] = data[2:0];
      if (strb[1]) begin
        ctrl_value[11:8] = data[11:8];
        enable_change(data[11:8]);
      end
      ctrl_changed = cycle;
    end
    u_axil.retire(ticket);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic [1:0] resp;
    reg_access(1'b1, addr, data, 4'hF, rdata, resp);
    if (!reg_aborted && resp !== RESP_OKAY)
      fail($sformatf("AXI4-Lite write to %h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_access(1'b0, addr, '0, 4'h0, data, resp);
    if (!reg_aborted && resp !== RESP_OKAY)
      fail($sformatf("AXI4-Lite read of %h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (!reg_aborted && data !== value)
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    reg_write(REG_CTRL, value);
  endtask

  task automatic program_meta_base(input logic [34:0] base);
    reg_write(REG_META_LO, {base[26:0], 5'd0});
    reg_write(REG_META_HI, {24'd0, base[34:27]});
  endtask

  task automatic poll_status(input int bit_index, input bit value, input int timeout, input string what);
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      reg_read(REG_STATUS, status);
      guard++;
    end while (status[bit_index] !== value && guard < timeout);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads (STATUS %h)", what, bit_index, value, guard, status));
  endtask

  // ---------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------
  // The resets fall after time zero, so that the asynchronous clear of
  // the TAP sees an edge whatever state the flops start in.
  task automatic boot(input logic [34:0] base);
    #(0.5);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    add_meta_area('0);
    #(25.0);
    trst_n = 1'b1;
    u_tap.clocks(1, 1'b0);
    ctl_cycles(4);
    #(high_ns * 0.6);
    ctl_rst_n = 1'b1;
    ctl_cycles(3);
    if (base != '0)
      program_meta_base(base);
    core_meta_base = base;
    add_meta_area(base);
    lines_from_memory();
    counts_clear();
    off_edge();
    rst_n = 1'b1;
    sweep_until = cycle + 160;
    expect_sweep();
    wait_west_open(400);
  endtask

  // STATUS.SWEEP_BUSY is set early in the sweep after a core reset
  task automatic expect_sweep();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!reg_aborted && (!status[ST_SWEEP] || status[ST_IDLE]))
      fail($sformatf("STATUS %h early in the sweep after core reset, expected SWEEP_BUSY", status));
  endtask

  // Core reset alone. The link partners reset with it and every line
  // is then what memory decodes to.
  task automatic core_reset(input int low_cycles);
    off_edge();
    rst_n = 1'b0;
    st_queue.delete();
    rd_queue.delete();
    st_queue_at.delete();
    rd_queue_at.delete();
    foreach (reads[i])
      reads[i].busy = 1'b0;
    reads_outstanding = 0;
    lines_from_memory();
    counts_clear();
    enable_settle();
    drain_closed = 1'b0;
    core_resets++;
    // counters read 0 while the core is in reset
    cycles(4);
    reg_expect(REG_CNT_READ, 32'd0);
    cycles(low_cycles);
    #(high_ns * 0.3);
    rst_n = 1'b1;
    sweep_until = cycle + 160;
    last_reset_cycle = cycle;
  endtask

  task automatic control_reset(input int low_cycles);
    @(posedge ctl_clk);
    #(high_ns * 1.3);
    ctl_rst_n = 1'b0;
    poll_on = 1'b0;
    ctrl_value = 32'h0000_0F00;
    ctrl_changed = cycle;
    drain_closed = 1'b0;
    enable_change(4'hF);
    ctl_cycles(low_cycles);
    #(high_ns * 0.7);
    ctl_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // drain and the quiescent checks
  // ---------------------------------------------------------------
  task automatic drain_body(input string where);
    logic [31:0] status;
    wait_settled(30000);
    set_ctrl(ctrl_value | 32'h1);
    poll_status(ST_IDLE, 1'b1, 3000, {where, ": drain"});
    drain_closed = 1'b1;
    cycles(3);
    if (reads_outstanding != 0)
      fail($sformatf("%s: IDLE with %0d reads outstanding", where, reads_outstanding));
    if (!u_fabric.quiet_link())
      fail($sformatf("%s: IDLE with east transfers outstanding", where));
    check_memory_image();
    enable_settle();
    check_counters(where);
    drain_closed = 1'b0;
    set_ctrl(ctrl_value & ~32'h1);
  endtask

  // Many sequences drain; one process does it for all of them.
  string  drain_where = "";
  int     drain_asked = 0;
  int     drain_served = 0;

  task automatic drain_check(input string where);
    int ticket;
    drain_where = where;
    ticket = ++drain_asked;
    while (drain_served < ticket)
      @(posedge clk);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (drain_served < drain_asked) begin
        drain_body(drain_where);
        drain_served++;
      end
    end
  end


  task automatic read_counter(input logic [7:0] addr, output logic [31:0] value);
    reg_read(addr, value);
  endtask

  function automatic void expect_count(string where, string name, logic [31:0] value, longint low, longint high);
    if (longint'(value) < low || longint'(value) > high) begin
      if (low == high)
        fail($sformatf("%s: %s reads %0d, expected %0d", where, name, value, low));
      else
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, name, value, low, high));
    end
  endfunction

  // exact at quiescence
  task automatic check_counters(input string where);
    logic [31:0] count [COUNTERS];
    for (int i = 0; i < COUNTERS; i++)
      read_counter(REG_CNT_STORE + 8'(4 * i), count[i]);
    expect_count(where, "CNT_STORE_LINES", count[0], cnt_stores - cnt_store_merged, cnt_stores);
    expect_count(where, "CNT_PARTIAL_STORES", count[1], cnt_partials, cnt_partials);
    expect_count(where, "CNT_READ_LINES", count[2], cnt_reads_done, cnt_reads_done);
    expect_count(where, "CNT_ZERO_READS", count[3], cnt_zero_lo, cnt_zero_hi);
    // one first lookup per read and one per state update buffer entry
    expect_count(where, "CNT_META_HITS + CNT_META_MISSES", count[4] + count[5],
                 cnt_reads_done + (cnt_stores > 0 ? 1 : 0), cnt_reads_done + cnt_stores);
    expect_count(where, "CNT_WRITEBACKS", count[6], obs_writebacks, obs_writebacks);
    expect_count(where, "CNT_PREFETCHES", count[7], 0, obs_fills);
    expect_count(where, "fills seen east", 32'(obs_fills), longint'(count[7]), longint'(count[5]) + longint'(count[7]));
    expect_count(where, "CNT_SECTORS_WRITTEN", count[8], obs_sect_wr, obs_sect_wr);
    expect_count(where, "CNT_SECTORS_READ", count[9], obs_sect_rd, obs_sect_rd);
    note($sformatf("%s: counters stores %0d partial %0d reads %0d zero %0d hits %0d misses %0d wb %0d pf %0d sw %0d sr %0d",
                   where, count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7], count[8], count[9]));
  endtask

  // flush and wait for its acknowledge
  task automatic flush(input string where);
    set_ctrl(ctrl_value | 32'h2);
    poll_status(ST_FLUSHED, 1'b1, 3000, {where, ": flush"});
    set_ctrl(ctrl_value & ~32'h2);
    poll_status(ST_FLUSHED, 1'b0, 50, {where, ": flush clear"});
  endtask

  // ---------------------------------------------------------------
  // test access port
  // ---------------------------------------------------------------
  logic [3:0] tap_ir = IR_IDCODE;

  task automatic tap_select(input logic [3:0] ir);
    if (tap_ir != ir) begin
      u_tap.load_ir(ir);
      tap_ir = ir;
    end
  endtask

  task automatic tap_reset_tms();
    u_tap.reset_logic();
    tap_ir = IR_IDCODE;
  endtask

  task automatic tap_control(input logic [10:0] select, input bit start, output logic [11:0] previous);
    logic [63:0] captured;
    tap_select(IR_MBIST_CTRL);
    u_tap.shift_dr(12, {52'd0, select, start}, captured);
    previous = captured[11:0];
  endtask

  task automatic tap_status(output logic [10:0] done, output logic [10:0] pass);
    logic [63:0] captured;
    tap_select(IR_MBIST_STATUS);
    u_tap.shift_dr(22, '0, captured);
    done = captured[10:0];
    pass = captured[21:11];
  endtask

  // Start a run, wait for done on the selected macros, check pass and
  // clear the start bit.
  task automatic bist_run(input logic [10:0] select, input int timeout_polls, input string where);
    logic [11:0] previous;
    logic [10:0] done;
    logic [10:0] pass;
    int polls;
    bist_expected = 1'b1;
    bist_closes = 0;
    tap_control(select, 1'b1, previous);
    polls = 0;
    do begin
      tap_status(done, pass);
      polls++;
      if (done != '0 && done != select)
        fail($sformatf("%s: BIST done %b, expected %b", where, done, select));
    end while (done != select && polls < timeout_polls);
    if (done != select)
      fail($sformatf("%s: BIST not done after %0d polls (done %b)", where, polls, done));
    if (pass != select)
      fail($sformatf("%s: BIST pass %b, expected %b", where, pass, select));
    tap_control(select, 1'b0, previous);
    if (previous != {select, 1'b1})
      fail($sformatf("%s: MBIST_CTRL captured %h, expected %h", where, previous, {select, 1'b1}));
    // the core sweeps the tags before it reopens
    wait_west_open(2000);
    cycles(8);
    bist_expected = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // background traffic from a pool of lines
  // ---------------------------------------------------------------
  bit          traffic_on = 1'b0;
  logic [32:0] pool [$];
  int          traffic_store_pct = 60;
  int          traffic_read_pct = 60;
  int          traffic_partial_pct = 50;
  int          traffic_depth = 2;

  // A store of a new line of the given kind with a partial mask, the line
  // drawn before the mask: the order in which a simulator evaluates two
  // calls that draw, in one expression or one call's arguments, is not
  // defined, and Verilator may evaluate a wide conditional's both sides.
  function automatic void push_partial(logic [32:0] line, gen_kind_t kind);
    line_t value;
    bytes_t mask;
    value = gen_line(kind);
    mask = partial_mask();
    push_store(line, value, mask);
  endfunction

  function automatic void traffic_store(logic [32:0] line);
    bytes_t mask;
    line_t value;
    value = gen_line(any_kind());
    // A wide value drawn in one branch of an if or a conditional is drawn
    // whichever branch is taken in some Verilator builds (the two branches
    // become one conditional that evaluates both), so a drawn wide value is
    // only ever assigned by an if without an else.
    mask = '1;
    if (rand_pct(traffic_partial_pct)) begin
      mask = '0;
      if (!rand_pct(3))
        mask = partial_mask();
    end
    // bytes that are not written carry noise
    push_store(line, value & expand_mask(mask) | rand_line() & ~expand_mask(mask), mask);
  endfunction


  task automatic traffic_process();
    // away from the clock edge, for the reason given in throughput_run
    forever begin
      off_edge();
      if (traffic_on && rst_n && pool.size() > 0) begin
        // stream 4, for the draws up to rng_select(0); nothing here waits
        rng_select(4);
        if (st_queue.size() < traffic_depth)
          if (rand_pct(traffic_store_pct))
            traffic_store(pool[rand_range(0, pool.size() - 1)]);
        if (rd_queue.size() < traffic_depth)
          if (rand_pct(traffic_read_pct))
            push_read(pool[rand_range(0, pool.size() - 1)]);
        rng_select(0);
      end
    end
  endtask

  // Lines of several regions of one set (so that they evict each other)
  // and of a few neighbouring regions.
  function automatic void pool_build(logic [32:0] base, int alias_regions, int near_regions, int lines);
    pool.delete();
    for (int a = 0; a < alias_regions; a++)
      for (int k = 0; k < lines; k++)
        pool.push_back(base + 33'(a) * ALIAS_STEP + 33'((k * 5) % 16));
    for (int n = 1; n <= near_regions; n++)
      for (int k = 0; k < lines; k++)
        pool.push_back(base + 33'(16 * n) + 33'((k * 3 + n) % 16));
  endfunction


  // Pre-load a share of the pool's lines in compressed form. Only for
  // regions that the engine has not touched since its reset.
  function automatic void pool_preload(int percent);
    line_t value;
    foreach (pool[i])
      if (rand_pct(percent)) begin
        value = gen_line(any_kind());
        preload(pool[i], value, any_fitting_code(value));
      end
  endfunction

  // ---------------------------------------------------------------
  // status and counter polling alongside traffic
  // ---------------------------------------------------------------

  task automatic status_poller();
    logic [31:0] value;
    logic [31:0] previous [COUNTERS];
    int          epoch;
    int          k;
    longint      bound;
    longint      low;
    bit          east_meta;
    epoch = -1;
    forever begin
      @(posedge ctl_clk);
      if (poll_on && ctl_rst_n && rst_n) begin
        reg_read(REG_STATUS, value);
        k = rand_range_on(5, 0, COUNTERS - 1);
        reg_read(REG_CNT_STORE + 8'(4 * k), value);
        if (!reg_aborted) begin
          if (epoch != core_resets) begin
            epoch = core_resets;
            foreach (previous[i])
              previous[i] = '0;
          end
          if (value < previous[k])
            fail($sformatf("counter %h went back from %0d to %0d", REG_CNT_STORE + 8'(4 * k), previous[k], value));
          previous[k] = value;
          east_meta = in_meta_area(e_req_addr, core_meta_base);
          case (k)
            0: bound = cnt_stores;
            1: bound = cnt_partials;
            2: bound = cnt_reads_done;
            3: bound = cnt_zero_hi;
            // the request held in the east request register counts already
            6: bound = obs_wb_requests + ((e_req_valid && e_req_write && east_meta) ? 1 : 0);
            8: bound = obs_sect_wr_requests + ((e_req_valid && e_req_write && !east_meta) ? longint'(e_req_sectors) : 0);
            9: bound = obs_sect_rd + ((e_req_valid && !e_req_write && !east_meta) ? longint'(e_req_sectors) : 0);
            default: bound = 64'h7FFF_FFFF;
          endcase
          if (core_resets == epoch && longint'(value) > bound)
            fail($sformatf("counter %h reads %0d, more than the %0d events seen", REG_CNT_STORE + 8'(4 * k), value, bound));
          // events three cycles before the read must be counted
          if (core_resets == epoch && cycle - reg_ar_cycle < HISTORY - 8 && reg_ar_cycle - 3 > last_reset_cycle)
            case (k)
              2: low = seen_history[(reg_ar_cycle - 3) % HISTORY][0];
              6: low = seen_history[(reg_ar_cycle - 3) % HISTORY][1];
              8: low = seen_history[(reg_ar_cycle - 3) % HISTORY][2];
              9: low = seen_history[(reg_ar_cycle - 3) % HISTORY][3];
              default: low = 0;
            endcase
          else
            low = 0;
          if (longint'(value) < low)
            fail($sformatf("counter %h reads %0d in cycle %0d, fewer than the %0d events seen three cycles before",
                           REG_CNT_STORE + 8'(4 * k), value, reg_ar_cycle, low));
        end
        ctl_cycles(rand_range(1, 24));
      end
    end
  endtask

  // ===============================================================
  // workload: throughput and latency figures
  // ===============================================================
  int  store_latency = -1;
  int  read_latency = -1;
  real store_figure = 0.0;
  real return_figure = 0.0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  task automatic measure_store(input logic [32:0] line, input line_t value, output int latency, output int request_latency);
    longint start;
    longint wd_cycle;
    longint req_cycle;
    int guard;
    push_store(line, value, '1);
    start = -1;
    wd_cycle = -1;
    req_cycle = -1;
    guard = 0;
    while ((wd_cycle < 0 || req_cycle < 0) && guard < 400) begin
      @(posedge clk);
      guard++;
      if (start < 0) begin
        if (w_st_valid && w_st_ready && w_st_last)
          start = cycle;
      end else begin
        if (wd_cycle < 0 && e_wd_valid)
          wd_cycle = cycle;
        if (req_cycle < 0 && e_req_valid)
          req_cycle = cycle;
      end
    end
    latency = int'(wd_cycle - start);
    request_latency = int'(req_cycle - start);
    if (start < 0 || wd_cycle < 0)
      fail($sformatf("store to line %h never reached the east port", line));
  endtask

  task automatic measure_read(input logic [32:0] line, output int latency);
    longint start;
    longint finish;
    int guard;
    push_read(line);
    start = -1;
    finish = -1;
    guard = 0;
    while (finish < 0 && guard < 400) begin
      @(posedge clk);
      guard++;
      if (start < 0 && e_rr_valid && e_rr_ready && e_rr_last)
        start = cycle;
      else if (start >= 0 && w_rr_valid)
        finish = cycle;
    end
    latency = int'(finish - start);
    if (start < 0 || finish < 0)
      fail($sformatf("read of line %h did not return through the east port", line));
  endtask

  // Isolated accesses to a region whose metadata is cached, port to
  // port, every one held to the latency limits (7 and 5 cycles).
  task automatic measure_latencies();
    gen_kind_t kinds [4];
    int latency;
    int request_latency;
    line_t value;
    kinds = '{GEN_RAW, GEN_BD16, GEN_BD8, GEN_REPEAT};
    fab_req_ready_pct = 100;
    fab_wd_ready_pct = 100;
    fab_lat_min = 12;
    fab_lat_max = 30;
    for (int k = 0; k < 4; k++) begin
      value = gen_line(kinds[k]);
      preload(AREA_LAT + 33'(8 + k), value, choose_code(value, 4'hF));
    end
    push_read(AREA_LAT);
    wait_quiet(40, 3000);
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 4; k++) begin
        measure_store(AREA_LAT + 33'(1 + k), gen_line(kinds[k]), latency, request_latency);
        note($sformatf("full store latency %0d (request %0d), %s", latency, request_latency, kinds[k].name()));
        if (latency > 7 || request_latency > 7)
          fail($sformatf("uncontended full store took %0d cycles to e_wd and %0d to e_req, limit 7", latency, request_latency));
        if (store_latency >= 0 && latency != store_latency)
          fail($sformatf("uncontended full store latency %0d differs from %0d", latency, store_latency));
        store_latency = latency;
        wait_quiet(30, 3000);
      end
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 4; k++) begin
        measure_read(AREA_LAT + 33'((pass == 0 ? 8 : 1) + k), latency);
        note($sformatf("read return latency %0d, %s", latency, kinds[k].name()));
        if (latency > 5)
          fail($sformatf("uncontended read return took %0d cycles, limit 5", latency));
        if (read_latency >= 0 && latency != read_latency)
          fail($sformatf("uncontended read return latency %0d differs from %0d", latency, read_latency));
        read_latency = latency;
        wait_quiet(30, 3000);
      end
  endtask


  // Stores: one sequential stream across regions, back to back, with
  // partial_pct of them partial and the old line of a partial store
  // agreeing with the new content outside its mask. revisit_pct of the
  // stores go again to a line that opened a merge entry 1 to 14 stores
  // before, three in four of them full. Reads wait whenever the engine can take one, or
  // with read_spacing set come from a token bucket at that rate that lets
  // 16 go ahead, half to a pre-loaded stream and half to lines stored
  // well before.
  localparam int WARM_LINES = 64;

  task automatic throughput_run(input string run, input int stores, input int partial_pct, input bit incompressible,
                                input int revisit_pct, input int read_spacing, output real store_fig, output real return_fig);
    line_t target;
    line_t old_value;
    bytes_t mask;
    gen_kind_t kind;
    logic [32:0] stream [$];
    bit          opened [$];
    logic [32:0] line;
    int fresh;
    int pushed;
    int preload_next;
    int trail_next;
    int reads_wanted;
    longint base_stores;
    longint store_first;
    longint store_last;
    longint return_first;
    longint return_last;

    fresh = 0;
    for (int i = 0; i < stores; i++) begin
      if (incompressible)
        kind = GEN_RAW;
      else
        kind = workload_kind();
      target = gen_line(kind);
      if (revisit_pct > 0 && rand_pct(revisit_pct)) begin
        int pick;
        pick = -1;
        for (int back = rand_range(1, 14); back <= 14 && pick < 0; back++)
          if (i - back >= 0 && opened[i - back])
            pick = i - back;
        if (pick >= 0) begin
          line = stream[pick];
          stream.push_back(line);
          opened.push_back(1'b0);
          // (a drawn wide value only in an if without an else: traffic_store)
          mask = '1;
          if (!rand_pct(75))
            mask = partial_mask();
          push_store(line, target, mask);
          continue;
        end
      end
      line = AREA_STORE + 33'(fresh++);
      stream.push_back(line);
      opened.push_back(1'b0);
      if (rand_pct(partial_pct)) begin
        opened[i] = 1'b1;
        mask = partial_mask();
        old_value = target & expand_mask(mask) ^ rand_line() & expand_mask(mask) | target & ~expand_mask(mask);
        preload(line, old_value, choose_code(old_value, 4'hF));
        push_store(line, target & expand_mask(mask) | rand_line() & ~expand_mask(mask), mask);
      end else begin
        if (incompressible)
          kind = GEN_RAW;
        else
          kind = workload_kind();
        old_value = gen_line(kind);
        preload(line, old_value, choose_code(old_value, 4'hF));
        push_store(line, target, '1);
      end
    end
    reads_wanted = stores;
    for (int i = 0; i < reads_wanted; i++) begin
      if (incompressible)
        kind = GEN_RAW;
      else
        kind = workload_kind();
      old_value = gen_line(kind);
      preload(AREA_READ + 33'(i), old_value, incompressible ? CODE_RAW : any_fitting_code(old_value));
    end

    trace_st_first.delete();
    trace_st_last.delete();
    trace_rr_first.delete();
    trace_rr_last.delete();
    u_stalls.clear();
    slice_rd_spacing = read_spacing;
    slice_rd_burst = 16;
    slice_rr_ready_pct = 100;
    fab_lat_min = 8;
    fab_lat_max = 48;
    fab_req_ready_pct = 90;
    fab_wd_ready_pct = 90;
    trace_on = 1'b1;
    u_stalls.on = 1'b1;
    base_stores = cnt_stores;
    pushed = 0;
    preload_next = 0;
    trail_next = 0;
    // Reads are chosen away from the clock edge, after the slice model has
    // taken its read and the store monitor has counted this edge's store:
    // at the edge the choice would follow the simulator's process order.
    while (pushed < reads_wanted) begin
      off_edge();
      while (rd_queue.size() < 2 && pushed < reads_wanted) begin
        // R16: now and then a read of a line whose merge entry is open
        if (revisit_pct > 0 && pushed % 32 == 31 && cnt_stores > base_stores)
          push_read(last_store_line);
        else if (rand_pct(50) && longint'(trail_next + 160) < cnt_stores - base_stores)
          push_read(stream[trail_next++]);
        else
          push_read(AREA_READ + 33'(preload_next++));
        pushed++;
      end
    end
    wait_settled(20000);
    trace_on = 1'b0;
    u_stalls.on = 1'b0;
    slice_rd_spacing = 0;
    store_fig = window_figure(0, WARM_LINES);
    return_fig = window_figure(1, WARM_LINES);

    // measured windows, and the stretch at full rate for the power run
    store_first = trace_st_first.size() > WARM_LINES ? trace_st_first[WARM_LINES] : 0;
    return_first = trace_rr_first.size() > WARM_LINES ? trace_rr_first[WARM_LINES] : 0;
    store_last = -1;
    return_last = -1;
    foreach (trace_st_last[i])
      if (trace_st_last[i] > store_last)
        store_last = trace_st_last[i];
    foreach (trace_rr_last[i])
      if (trace_rr_last[i] > return_last)
        return_last = trace_rr_last[i];
    window_start_ns = 1.0 + (high_ns + low_ns) * real'(store_first < return_first ? store_first : return_first);
    window_end_ns = 1.0 + (high_ns + low_ns) * real'(store_last > return_last ? store_last : return_last);
    u_stalls.report(run, store_first, store_last, return_first, return_last);
    note($sformatf("%s: %0d stores (%0d%% partial%s), %0d reads, store %.3f and return %.3f cycles a line",
                   run, stores, partial_pct, incompressible ? ", incompressible" : "", reads_wanted, store_fig, return_fig));
  endtask

  task automatic print_figures(input real store_fig, input real return_fig);
    $display("FIGURE store_cycles_per_line %.3f", store_fig);
    $display("FIGURE return_cycles_per_line %.3f", return_fig);
  endtask

  task automatic hold_figures(input string run, input real store_fig, input real return_fig);
    if (store_fig > 4.0 || return_fig > 4.0)
      fail($sformatf("%s: store %.3f, return %.3f cycles a line, limit 4.0", run, store_fig, return_fig));
  endtask

  // The requirements' peak: every store partial, so that recompression
  // runs at full rate, on the line mix of the specification. Its figures
  // are judged by the goals, and its stretch gives the power activity.
  task automatic test_workload();
    int stores;
    if (!$value$plusargs("lines=%d", stores))
      stores = 2048;
    boot(META_MAIN);
    // DR-10: latencies of isolated accesses
    measure_latencies();
    // DR-4, DR-9, R13: streams across regions with misses at the peak mix
    throughput_run("workload", stores, 100, 1'b0, 0, 0, store_figure, return_figure);
    drain_check("workload");
    print_figures(store_figure, return_figure);
    $display("FIGURE read_return_latency_cycles %0d", read_latency);
    $display("FIGURE full_store_latency_cycles %0d", store_latency);
    $display("FIGURE workload_start_ns %.1f", window_start_ns);
    $display("FIGURE workload_end_ns %.1f", window_end_ns);
  endtask

  // ===============================================================
  // random traffic with back-pressure on every port
  // ===============================================================
  task automatic test_stress(input int variant);
    int rounds;
    boot(META_MAIN);
    case (variant)
      // short and long round trips, back-pressure everywhere, junk on idle inputs
      1: begin
        pool_build(AREA_POOL, 6, 2, 6);
        fab_lat_min = 1;
        fab_lat_max = 64;
        fab_req_ready_pct = 60;
        fab_wd_ready_pct = 55;
        slice_rr_ready_pct = 50;
        slice_st_gap_pct = 15;
        slice_rd_gap_pct = 20;
        slice_junk = 1'b1;
        slice_addr_junk = 1'b1;
        traffic_partial_pct = 50;
      end
      // long round trips and slow fills, mostly partial stores
      2: begin
        pool_build(AREA_POOL, 6, 2, 6);
        fab_lat_min = 30;
        fab_lat_max = 90;
        fab_fill_extra = 20;
        fab_req_ready_pct = 85;
        fab_wd_ready_pct = 40;
        slice_rr_ready_pct = 80;
        slice_st_gap_pct = 5;
        slice_rd_gap_pct = 5;
        slice_junk = 1'b1;
        traffic_partial_pct = 70;
      end
      // many regions of one set, few lines each: evictions all the time
      default: begin
        pool_build(AREA_POOL + 33'(16 * 40), 12, 4, 2);
        fab_lat_min = 4;
        fab_lat_max = 48;
        fab_req_ready_pct = 75;
        fab_wd_ready_pct = 75;
        slice_rr_ready_pct = 30;
        slice_st_gap_pct = 0;
        slice_rd_gap_pct = 0;
        slice_addr_junk = 1'b1;
        traffic_partial_pct = 35;
        traffic_read_pct = 80;
      end
    endcase
    pool_preload(50);
    poll_on = 1'b1;
    traffic_on = 1'b1;
    rounds = 10;
    void'($value$plusargs("rounds=%d", rounds));
    for (int round = 0; round < rounds; round++) begin
      cycles(1200);
      if (round % 3 == 1)
        flush("stress");
      traffic_on = 1'b0;
      drain_check($sformatf("stress round %0d", round));
      // new enables take effect while the engine is idle
      if (round % 2 == 1)
        set_ctrl({20'd0, 4'(rand_range(0, 15)), 8'd0});
      else
        set_ctrl(32'h0000_0F00);
      enable_settle();
      traffic_on = 1'b1;
    end
    traffic_on = 1'b0;
    set_ctrl(32'h0000_0F00);
    drain_check("stress end");
    poll_on = 1'b0;
  endtask

  // ===============================================================
  // requests that meet on one line
  // ===============================================================
  // Release a held read when the slice presents beat `beat` of a store,
  // plus `delay` cycles.
  task automatic release_read_at_store_beat(input int beat, input int delay);
    int guard;
    guard = 0;
    while (!(w_st_valid && u_slice.st_beat == beat) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    repeat (delay)
      @(negedge clk);
    rd_hold = 1'b0;
  endtask

  task automatic hit_region(input logic [32:0] line);
    push_read(line);
    wait_quiet(20, 4000);
  endtask

  function automatic line_t value_of_kind(gen_kind_t kind);
    return gen_line(kind);
  endfunction

  task automatic wait_read_accepted();
    int guard;
    guard = 0;
    while ((rd_queue.size() > 0 || u_slice.rd_active) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // R15: a full store to a fresh line, then a read or a partial store of
  // that line released `delay` cycles after the store's first beat. The
  // offset is counted from the cycle in which the store's last beat is
  // handshaken to the first cycle in which the second request is valid.
  int second_next = 0;

  task automatic second_request(input gen_kind_t kind, input bit second_store, input int delay, output int offset);
    logic [32:0] line;
    longint first_end;
    longint second_start;
    int count;
    int guard;
    line = AREA_POOL + 33'(1024 + second_next++);
    rd_hold = !second_store;
    push_store(line, gen_line(kind), '1);
    if (!second_store)
      push_read(line);
    guard = 0;
    while (!(w_st_valid && u_slice.st_active && u_slice.st_beat == 0 && u_slice.st_current.line == line) && guard < 4000) begin
      @(negedge clk);
      guard++;
    end
    if (second_store) begin
      st_hold = 1'b1;
      push_partial(line, any_kind());
    end
    first_end = -1;
    second_start = -1;
    count = 0;
    while ((first_end < 0 || second_start < 0) && guard < 4000) begin
      @(posedge clk);
      guard++;
      if (first_end < 0 && w_st_valid && w_st_ready && w_st_last)
        first_end = cycle;
      if (second_start < 0 && count > delay && (second_store ? first_end >= 0 && cycle > first_end && w_st_valid : w_rd_valid))
        second_start = cycle;
      @(negedge clk);
      if (count++ == delay) begin
        rd_hold = 1'b0;
        st_hold = 1'b0;
      end
    end
    rd_hold = 1'b0;
    st_hold = 1'b0;
    offset = int'(second_start - first_end);
    if (guard >= 4000)
      fail($sformatf("second request to line %h: the store or the request never reached the port", line));
    wait_settled(4000);
    push_read(line);
    wait_settled(4000);
  endtask

  task automatic second_request_sweep();
    gen_kind_t kinds [3];
    bit seen [int];
    int offset;
    string second;
    kinds = '{GEN_ZERO, GEN_REPEAT, GEN_RAW};
    for (int r = 0; r < 8; r++)
      hit_region(AREA_POOL + 33'(1024 + 16 * r));
    for (int k = 0; k < 3; k++)
      for (int second_store = 0; second_store < 2; second_store++) begin
        seen.delete();
        for (int delay = 0; delay < 19; delay++) begin
          second_request(kinds[k], second_store[0], delay, offset);
          seen[offset] = 1'b1;
        end
        // a store cannot start in the cycle of the last beat before it
        second = second_store ? "partial store" : "read";
        for (int want = second_store; want <= 12; want++)
          if (!seen.exists(want))
            fail($sformatf("same-line sweep, %s line, second request a %s: no case at offset %0d",
                           kinds[k].name(), second, want));
      end
    note($sformatf("same-line sweep: %0d lines", second_next));
  endtask

  task automatic test_ordering();
    logic [32:0] line;
    line_t value;
    bytes_t mask;
    int same_cycle;

    boot(META_MAIN);
    fab_lat_min = 8;
    fab_lat_max = 48;

    // every pre-loaded line is in place before its region is first seen
    for (int i = 0; i < 6; i++)
      preload(AREA_POOL + 33'(i), gen_line(GEN_BD8), CODE_BD8);
    for (int i = 0; i < 34; i++) begin
      value = gen_line(i % 2 == 0 ? GEN_BD16 : GEN_RAW);
      preload(AREA_POOL + 33'(64 + i), value, choose_code(value, 4'hF));
    end
    preload(AREA_POOL + 33'(127), gen_line(GEN_BD8), CODE_BD8);
    for (int i = 0; i < 12; i++) begin
      value = gen_line(any_kind());
      preload(AREA_POOL + 33'(160 + i), value, any_fitting_code(value));
    end

    // DR-13: a store, then a partial store and a read while its encoding is chosen
    hit_region(AREA_POOL + 33'(8));
    for (int delay = 0; delay < 6; delay++) begin
      line = AREA_POOL + 33'(delay);
      rd_hold = 1'b1;
      push_store(line, gen_line(GEN_RAW), '1);
      mask = partial_mask();
      push_store(line, gen_line(GEN_RAW), mask);
      push_read(line);
      release_read_at_store_beat(3, delay);
      wait_settled(4000);
      push_read(line);
      wait_settled(4000);
    end
    drain_check("store then partial store and read");

    // DR-13: a read waiting for an ORT entry, then a full store to its line
    line = AREA_POOL + 33'(127);
    for (int r = 0; r < 4; r++)
      hit_region(AREA_POOL + 33'(64 + 16 * r));
    fab_lat_min = 120;
    fab_lat_max = 140;
    for (int i = 0; i < 34; i++)
      push_read(AREA_POOL + 33'(64 + i));
    wait_read_accepted();
    cycles(20);
    push_read(line);
    wait_read_accepted();
    push_store(line, gen_line(GEN_RAW), '1);
    cycles(30);
    fab_lat_min = 8;
    fab_lat_max = 48;
    wait_settled(6000);
    push_read(line);
    wait_settled(4000);
    drain_check("read then full store");

    // each pair of the same-line table, back to back
    hit_region(AREA_POOL + 33'(172));
    for (int pair = 0; pair < 12; pair++) begin
      line = AREA_POOL + 33'(160 + pair);
      fab_lat_min = 20 + 3 * pair;
      fab_lat_max = 20 + 3 * pair;
      case (pair % 6)
        0: begin
          push_store(line, gen_line(any_kind()), '1);
          push_store(line, gen_line(any_kind()), '1);
        end
        1: begin
          push_partial(line, any_kind());
          push_store(line, gen_line(any_kind()), '1);
        end
        2: begin
          push_store(line, gen_line(any_kind()), '1);
          push_partial(line, any_kind());
        end
        3: begin
          push_partial(line, any_kind());
          push_partial(line, any_kind());
          push_partial(line, any_kind());
        end
        4: begin
          push_read(line);
          push_partial(line, any_kind());
          push_read(line);
        end
        default: begin
          push_read(line);
          push_read(line);
          push_store(line, gen_line(any_kind()), '1);
          push_read(line);
          push_read(line);
        end
      endcase
      wait_settled(4000);
      push_read(line);
      wait_settled(4000);
    end
    drain_check("same-line pairs");

    // a partial store closed after its fetch returned, then another
    fab_lat_min = 10;
    fab_lat_max = 10;
    for (int gap = 0; gap < 40; gap += 4) begin
      line = AREA_POOL + 33'(192 + gap / 4);
      push_partial(line, any_kind());
      st_hold = 1'b1;
      push_partial(line, any_kind());
      cycles(gap);
      st_hold = 1'b0;
      wait_settled(3000);
    end
    drain_check("partial stores around the fetch");

    // partial stores that fill the line before their fetch, a partial
    // store over a zero line and a store with no byte enabled
    fab_lat_min = 40;
    fab_lat_max = 48;
    line = AREA_POOL + 33'(220);
    push_store(line, gen_line(GEN_RAW), {64'd0, {64{1'b1}}});
    push_store(line, gen_line(GEN_RAW), {{64{1'b1}}, 64'd0});
    line = AREA_POOL + 33'(221);
    push_store(line, '0, '1);
    wait_settled(3000);
    push_partial(line, GEN_BD8);
    push_store(line, gen_line(GEN_REPEAT), '0);
    wait_settled(3000);
    push_read(line);
    push_read(line - 33'd1);
    wait_settled(3000);

    // partial stores of whole beats while their fetches wait: only an
    // entry with all four beats written may skip its fetch
    fab_req_ready_pct = 5;
    for (int i = 0; i < 20; i++)
      push_store(AREA_POOL + 33'(400 + i), gen_line(any_kind()), bytes_t'({32{1'b1}}) << (32 * (i % 4)));
    cycles(300);
    fab_req_ready_pct = 100;
    wait_settled(6000);
    for (int i = 0; i < 20; i++)
      push_read(AREA_POOL + 33'(400 + i));
    wait_settled(6000);

    // more partial stores than merge entries, long fetches
    fab_lat_min = 60;
    fab_lat_max = 60;
    for (int i = 0; i < 24; i++)
      push_partial(AREA_POOL + 33'(256 + i), any_kind());
    wait_settled(6000);
    drain_check("merge buffer full");

    // a read and a store's last beat in the same cycle
    fab_lat_min = 8;
    fab_lat_max = 48;
    for (int delay = 0; delay < 9; delay++) begin
      line = AREA_POOL + 33'(300 + delay);
      rd_hold = 1'b1;
      if (delay % 2 == 0)
        push_store(line, gen_line(any_kind()), '1);
      else
        push_partial(line, any_kind());
      push_read(line);
      release_read_at_store_beat(1 + delay % 3, delay / 3);
      wait_settled(3000);
    end
    note($sformatf("read and store accepted in one cycle: %0d times", u_slice.same_cycle));

    // a zero line leaves the compressor while an older write waits for
    // e_req, and the fabric opens a few cycles either side of it
    for (int delay = 0; delay < 12; delay++) begin
      line = AREA_POOL + 33'(320 + 3 * delay);
      fab_req_ready_pct = 0;
      push_store(line, gen_line(GEN_RAW), '1);
      push_store(line + 33'd1, gen_line(GEN_BD16), '1);
      push_store(line + 33'd2, '0, '1);
      cycles(8 + delay);
      fab_req_ready_pct = 100;
      wait_settled(3000);
    end
    for (int i = 0; i < 36; i++)
      push_read(AREA_POOL + 33'(320 + i));
    wait_settled(4000);
    drain_check("zero line behind a waiting write");

    // R15: the second request in every cycle from 0 to 12 after the first
    fab_lat_min = 8;
    fab_lat_max = 48;
    second_request_sweep();
    drain_check("ordering end");

    // reads of other lines pass one, two or three reads held behind a
    // merge entry
    for (int held = 1; held <= 3; held++)
      held_read_passed(held, held - 1);
  endtask

  // ===============================================================
  // metadata cache: misses, evictions, write-backs, flush, prefetch
  // ===============================================================

  task automatic expect_counters_now(input string where, input longint hits, input longint misses, input longint prefetches);
    logic [31:0] value;
    read_counter(REG_CNT_HIT, value);
    expect_count(where, "CNT_META_HITS", value, hits, hits);
    read_counter(REG_CNT_MISS, value);
    expect_count(where, "CNT_META_MISSES", value, misses, misses);
    read_counter(REG_CNT_PREFETCH, value);
    expect_count(where, "CNT_PREFETCHES", value, prefetches, prefetches);
  endtask

  task automatic test_metadata();
    logic [32:0] base;
    logic [32:0] line;
    line_t value;
    longint prior;
    longint fills_before;
    logic [31:0] data;
    real figure;

    boot(META_MAIN);
    fab_lat_min = 10;
    fab_lat_max = 40;

    // META_LOAD waits for a drain, then moves the metadata area
    program_meta_base(META_ALT);
    sweep_until = cycle + 2000;
    set_ctrl(32'h0000_0F04);
    cycles(200);
    reg_read(REG_STATUS, data);
    if (data[ST_LOADED])
      fail("META_LOAD took effect without DRAIN");
    reg_expect(REG_CORE_META_LO, {META_MAIN[26:0], 5'd0});
    set_ctrl(32'h0000_0F05);
    poll_status(ST_LOADED, 1'b1, 200, "META_LOAD");
    reg_expect(REG_CORE_META_LO, {META_ALT[26:0], 5'd0});
    reg_expect(REG_CORE_META_HI, {24'd0, META_ALT[34:27]});
    set_ctrl(32'h0000_0F00);
    poll_status(ST_LOADED, 1'b0, 50, "META_LOAD clear");
    core_meta_base = META_ALT;
    add_meta_area(META_ALT);
    lines_from_memory();

    // a cold miss fetches its region and prefetches the next one
    base = AREA_POOL + 33'h1_0000;
    value = gen_line(GEN_BD8);
    preload(base + 33'd3, value, CODE_BD8);
    preload(base + 33'd19, gen_line(GEN_BD16), CODE_BD16);
    preload(base + 33'd35, gen_line(GEN_REPEAT), CODE_REPEAT);
    fills_before = obs_fills;
    push_read(base + 33'd3);
    wait_quiet(60, 3000);
    expect_count("cold miss", "fills", 32'(obs_fills - fills_before), 2, 2);
    expect_counters_now("cold miss", 0, 1, 1);
    push_read(base + 33'd19);
    wait_quiet(60, 3000);
    expect_count("prefetched hit", "fills", 32'(obs_fills - fills_before), 3, 3);
    expect_counters_now("prefetched hit", 1, 1, 2);
    push_read(base + 33'd20);
    wait_quiet(60, 3000);
    expect_counters_now("second hit", 2, 1, 2);
    push_read(base + 33'd35);
    wait_quiet(60, 3000);
    expect_counters_now("third region", 3, 1, 3);

    // DR-1: two regions sharing a set and a tag word, stored
    // alternately, then evicted by more regions of the set
    base = AREA_POOL + 33'h2_0000 + 33'(16 * 8);
    for (int i = 0; i < 8; i++) begin
      push_store(base + 33'(i), gen_line(any_kind()), '1);
      if (i % 3 == 0)
        push_partial(base + ALIAS_STEP + 33'(i), any_kind());
      else
        push_store(base + ALIAS_STEP + 33'(i), gen_line(any_kind()), '1);
    end
    wait_settled(3000);
    prior = obs_writebacks;
    for (int a = 2; a < 8; a++) begin
      push_read(base + 33'(a) * ALIAS_STEP + 33'(a));
      wait_quiet(30, 3000);
    end
    if (obs_writebacks - prior < 2)
      fail($sformatf("two dirty regions evicted with %0d write-backs", obs_writebacks - prior));
    check_region_image(region_of(base), "shared tag word");
    check_region_image(region_of(base + ALIAS_STEP), "shared tag word");
    for (int i = 0; i < 8; i++) begin
      push_read(base + 33'(i));
      push_read(base + ALIAS_STEP + 33'(i));
    end
    wait_settled(3000);
    drain_check("shared tag word");

    // DR-2: a partial store's fetch in flight, a full store to another
    // line of its region and misses in its set meanwhile
    base = AREA_POOL + 33'h3_0000 + 33'(16 * 16);
    preload(base + 33'd1, gen_line(GEN_RAW), CODE_RAW);
    preload(base, gen_line(GEN_BD16), CODE_BD16);
    hit_region(base + 33'd5);
    for (int a = 1; a < 3; a++)
      hit_region(base + 33'(a) * ALIAS_STEP);
    fab_lat_min = 48;
    fab_lat_max = 48;
    push_partial(base, GEN_BD8);
    push_store(base + 33'd1, gen_line(GEN_REPEAT), '1);
    for (int a = 3; a < 6; a++)
      push_read(base + 33'(a) * ALIAS_STEP + 33'd2);
    wait_settled(4000);
    push_read(base);
    push_read(base + 33'd1);
    wait_settled(3000);
    for (int a = 6; a < 9; a++)
      push_read(base + 33'(a) * ALIAS_STEP + 33'd2);
    wait_settled(4000);
    push_read(base);
    push_read(base + 33'd1);
    wait_settled(3000);
    drain_check("state held across a fetch");

    // DR-5: fifteen fetches out, then a miss whose fill the fabric returns last
    base = AREA_POOL + 33'h4_0000 + 33'(16 * 24);
    for (int i = 0; i < 15; i++)
      preload(base + 33'(i), gen_line(i % 2 ? GEN_RAW : GEN_BD8), i % 2 ? CODE_RAW : CODE_BD8);
    hit_region(base + 33'd15);
    fab_lat_min = 48;
    fab_lat_max = 48;
    fab_hold_fills = 1'b1;
    for (int i = 0; i < 15; i++)
      push_partial(base + 33'(i), any_kind());
    push_read(base + 33'h7_0000 + 33'(16 * 3));
    push_read(base + 33'h7_0000 + 33'(16 * 3 + 1));
    wait_settled(6000);
    fab_hold_fills = 1'b0;
    drain_check("fill returned last");

    // DR-14: a victim way stays out of use while its replacement is fetched
    base = AREA_POOL + 33'h5_0000 + 33'(16 * 32);
    fab_lat_min = 10;
    fab_lat_max = 10;
    push_store(base + 33'd2, gen_line(GEN_RAW), '1);
    wait_quiet(30, 3000);
    for (int a = 1; a < 4; a++)
      hit_region(base + 33'(a) * ALIAS_STEP);
    fab_fill_extra = 40;
    prior = obs_writebacks;
    push_read(base + 33'd4 * ALIAS_STEP);
    cycles(6);
    push_store(base + 33'd2, gen_line(GEN_REPEAT), '1);
    push_store(base + 33'd3, gen_line(GEN_BD8), '1);
    wait_settled(4000);
    fab_fill_extra = 0;
    // the least recently used way held the dirty region, so the miss wrote it back
    if (obs_writebacks == prior)
      fail("a miss on a full set did not evict its least recently used, dirty region");
    push_read(base + 33'd2);
    push_read(base + 33'd3);
    wait_settled(3000);
    drain_check("victim still hitting");

    // flush: every dirty region once, and only while FLUSH is newly set
    base = AREA_POOL + 33'h6_0000 + 33'(16 * 40);
    for (int r = 0; r < 3; r++)
      push_store(base + 33'(16 * r), gen_line(GEN_REPEAT), '1);
    wait_quiet(40, 3000);
    reg_read(REG_STATUS, data);
    if (data[ST_IDLE])
      fail("IDLE set without DRAIN");
    prior = obs_writebacks;
    set_ctrl(ctrl_value | 32'h2);
    poll_status(ST_FLUSHED, 1'b1, 2000, "flush");
    cycles(4);
    if (obs_writebacks - prior != 3)
      fail($sformatf("flush of 3 dirty regions wrote back %0d", obs_writebacks - prior));
    push_store(base + 33'd50, gen_line(GEN_BD8), '1);
    wait_quiet(200, 3000);
    if (obs_writebacks - prior != 3)
      fail("a region dirtied after the flush was written back while FLUSH stayed set");
    reg_read(REG_STATUS, data);
    if (!data[ST_FLUSHED] || data[ST_IDLE])
      fail($sformatf("STATUS %h after a store during a finished flush, expected FLUSH_DONE alone", data));
    set_ctrl(ctrl_value & ~32'h2);
    poll_status(ST_FLUSHED, 1'b0, 50, "flush clear");
    set_ctrl(ctrl_value | 32'h2);
    poll_status(ST_FLUSHED, 1'b1, 2000, "second flush");
    if (obs_writebacks - prior != 4)
      fail($sformatf("second flush wrote back %0d regions, expected 1", obs_writebacks - prior - 3));
    set_ctrl(ctrl_value & ~32'h2);
    poll_status(ST_FLUSHED, 1'b0, 50, "second flush clear");

    // DR-8: a FLUSH set for one register write acts exactly once
    for (int r = 0; r < 3; r++)
      push_store(base + 33'(16 * r + 1), gen_line(GEN_BD16), '1);
    wait_quiet(40, 3000);
    prior = obs_writebacks;
    set_ctrl(ctrl_value | 32'h2);
    set_ctrl(ctrl_value & ~32'h2);
    wait_quiet(300, 3000);
    if (obs_writebacks - prior != 3)
      fail($sformatf("a FLUSH set for one register write wrote back %0d times for 3 dirty regions", obs_writebacks - prior));
    reg_read(REG_STATUS, data);
    if (data[ST_FLUSHED])
      fail("FLUSH_DONE set after FLUSH was cleared");
    drain_check("flush");

    // DR-18: a sequential full-store stream at the longest round trip
    // is not held up by its metadata
    base = AREA_POOL + 33'h7_8000 + 33'(16 * 56);
    fab_lat_min = 48;
    fab_lat_max = 48;
    trace_st_first.delete();
    trace_st_last.delete();
    trace_on = 1'b1;
    for (int i = 0; i < 160; i++)
      push_store(base + 33'(i), gen_line(workload_kind()), '1);
    wait_settled(4000);
    trace_on = 1'b0;
    figure = window_figure(0, 16);
    note($sformatf("sequential full stores at a 48-cycle round trip: %.3f cycles a line", figure));
    if (figure > 4.0)
      fail($sformatf("sequential full stores at a 48-cycle round trip take %.3f cycles a line, limit 4.0", figure));
    drain_check("prefetch ahead of a stream");

    // back to the first area after traffic: every region is fetched again
    move_meta_base(META_MAIN);
    for (int i = 0; i < 48; i++)
      push_read(AREA_POOL + 33'h7_8000 + 33'(16 * 56 + 3 * i));
    push_read(AREA_POOL + 33'h1_0000 + 33'd3);
    push_read(AREA_POOL + 33'h1_0000 + 33'd19);
    wait_settled(6000);
    drain_check("metadata end");

    // partial stores to more regions of one set than it has ways
    set_regions_stall();
  endtask

  // moving the metadata area: drain, new base, META_LOAD
  task automatic move_meta_base(input logic [34:0] base);
    wait_settled(20000);
    set_ctrl(ctrl_value | 32'h1);
    poll_status(ST_IDLE, 1'b1, 3000, "drain before META_LOAD");
    cycles(3);
    check_memory_image();
    program_meta_base(base);
    sweep_until = cycle + 2000;
    set_ctrl(ctrl_value | 32'h4);
    poll_status(ST_LOADED, 1'b1, 400, "META_LOAD");
    reg_expect(REG_CORE_META_LO, {base[26:0], 5'd0});
    reg_expect(REG_CORE_META_HI, {24'd0, base[34:27]});
    set_ctrl(ctrl_value & ~32'h5);
    poll_status(ST_LOADED, 1'b0, 50, "META_LOAD clear");
    core_meta_base = base;
    add_meta_area(base);
    lines_from_memory();
  endtask

  // ===============================================================
  // each reset alone in mid-traffic
  // ===============================================================
  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] captured;
    logic [11:0] previous;
    logic [10:0] done;
    logic [10:0] pass;
    logic [32:0] line;

    boot(META_MAIN);
    pool_build(AREA_POOL, 5, 2, 6);
    pool_preload(50);
    fab_lat_min = 8;
    fab_lat_max = 48;
    fab_req_ready_pct = 80;
    fab_wd_ready_pct = 80;
    slice_rr_ready_pct = 80;

    // DR-6: core reset in mid-traffic, both link partners reset with it
    traffic_on = 1'b1;
    cycles(700 + rand_range(0, 50));
    traffic_on = 1'b0;
    core_reset(12);
    // requests presented from the first cycle after the release
    line = pool[3];
    push_read(line);
    push_store(pool[7], gen_line(GEN_BD8), '1);
    push_read(pool[7]);
    cycles(40);
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(REG_CNT_STORE + 8'(4 * i), 32'd0);
    reg_expect(REG_CORE_META_LO, {META_MAIN[26:0], 5'd0});
    wait_settled(3000);
    traffic_on = 1'b1;
    cycles(600);
    traffic_on = 1'b0;
    drain_check("after core reset");

    // DR-16: control reset alone while the core runs with its own
    // enables and metadata base
    set_ctrl(32'h0000_0500);
    enable_settle();
    traffic_on = 1'b1;
    poll_on = 1'b1;
    cycles(400 + rand_range(0, 40));
    u_axil.random_timing = 1'b0;
    control_reset(5);
    // read in the first cycle after the release
    reg_expect(REG_CTRL, 32'h0000_0F00);
    u_axil.random_timing = 1'b1;
    reg_expect(REG_META_LO, 32'd0);
    reg_expect(REG_META_HI, 32'd0);
    reg_expect(REG_CORE_META_LO, {META_MAIN[26:0], 5'd0});
    reg_expect(REG_CORE_META_HI, {24'd0, META_MAIN[34:27]});
    reg_expect(REG_ID, ID_VALUE);
    cycles(500);
    traffic_on = 1'b0;
    drain_check("after control reset");

    // a drain in progress ends with a control reset
    traffic_on = 1'b1;
    cycles(300);
    set_ctrl(32'h0000_0F01);
    cycles(20);
    control_reset(4);
    cycles(300);
    traffic_on = 1'b0;
    program_meta_base(META_MAIN);
    drain_check("drain cut by control reset");

    // DR-7: TAP reset alone aborts a BIST run, and traffic waits and goes on
    traffic_on = 1'b1;
    cycles(200);
    bist_expected = 1'b1;
    tap_control(ALL_MACROS, 1'b1, previous);
    poll_status(ST_BIST, 1'b1, 400, "BIST start before TAP reset");
    cycles(300);
    #(3.1);
    trst_n = 1'b0;
    tap_ir = IR_IDCODE;
    #(45.0);
    trst_n = 1'b1;
    u_tap.clocks(1, 1'b0);
    u_tap.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after TAP reset shifted out %h", captured[31:0]));
    poll_status(ST_BIST, 1'b0, 200, "BIST abort");
    wait_west_open(3000);
    bist_expected = 1'b0;
    tap_status(done, pass);
    if (done != 0 || pass != 0)
      fail($sformatf("aborted BIST left done %b pass %b", done, pass));
    tap_control('0, 1'b0, previous);
    if (previous != 0)
      fail($sformatf("MBIST_CTRL holds %h after TAP reset", previous));
    cycles(400);
    traffic_on = 1'b0;
    drain_check("after TAP reset");

    // TAP reset without a run leaves traffic alone
    traffic_on = 1'b1;
    cycles(100);
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    u_tap.clocks(1, 1'b0);
    tap_ir = IR_IDCODE;
    cycles(300);
    traffic_on = 1'b0;

    // DR-6: drain, then core reset, and the data stays
    drain_check("before drained reset");
    set_ctrl(32'h0000_0F01);
    poll_status(ST_IDLE, 1'b1, 2000, "drain before reset");
    core_reset(10);
    push_read(pool[5]);
    push_partial(pool[9], GEN_BD16);
    cycles(SWEEP_EDGES + 4);
    drain_closed = 1'b1;
    cycles(300);
    if (cnt_stores != 0 || reads_outstanding != 0 || cnt_reads_done != 0)
      fail("request accepted while DRAIN is set after core reset");
    drain_closed = 1'b0;
    set_ctrl(32'h0000_0F00);
    wait_settled(3000);
    for (int i = 0; i < pool.size(); i++)
      push_read(pool[i]);
    wait_settled(4000);
    drain_check("after drained reset");

    // test mode bypasses the reset synchronizers, so the ready outputs
    // fall with the port reset itself
    traffic_on = 1'b1;
    cycles(300);
    traffic_on = 1'b0;
    test_mode = 1'b1;
    core_reset(8);
    cycles(4);
    test_mode = 1'b0;
    wait_west_open(400);
    traffic_on = 1'b1;
    cycles(400);
    traffic_on = 1'b0;
    drain_check("after core reset in test mode");

    // drains dropped before IDLE or met by a store's first beat
    drain_cases();
  endtask

  // ===============================================================
  // BIST through the TAP
  // ===============================================================
  task automatic test_bist();
    logic [63:0] captured;
    logic [11:0] previous;
    logic [10:0] done;
    logic [10:0] pass;
    logic [3:0]  ir_codes [$];
    logic [3:0]  ir_captured;

    boot(META_MAIN);

    // instructions and data registers
    u_tap.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after reset shifted out %h", captured[31:0]));
    tap_select(IR_BYPASS);
    u_tap.shift_dr(24, 64'hA5_C3F1, captured);
    if (captured[23:0] !== 24'({24'hA5_C3F1, 1'b0}))
      fail($sformatf("BYPASS shifted out %h", captured[23:0]));
    ir_codes = '{4'b0000, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    foreach (ir_codes[i]) begin
      tap_select(ir_codes[i]);
      u_tap.shift_dr(16, 64'(16'h6B2D ^ (i * 16'h1111)), captured);
      if (captured[15:0] !== 16'({16'h6B2D ^ (i * 16'h1111), 1'b0}))
        fail($sformatf("instruction %b does not select BYPASS (shifted out %h)", ir_codes[i], captured[15:0]));
    end
    u_tap.shift_ir_paused(IR_IDCODE, ir_captured);
    tap_ir = IR_IDCODE;
    if (ir_captured !== 4'b0001)
      fail($sformatf("Capture-IR through Pause-IR shifted out %b", ir_captured));
    u_tap.shift_dr_paused(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR shifted out %h", captured[31:0]));
    tap_status(done, pass);
    if (done != 0 || pass != 0)
      fail($sformatf("MBIST_STATUS after reset is done %b pass %b", done, pass));
    tap_control(11'h555, 1'b0, previous);
    tap_control(11'h2AA, 1'b0, previous);
    if (previous !== {11'h555, 1'b0})
      fail($sformatf("MBIST_CTRL captured %h, expected %h", previous, {11'h555, 1'b0}));
    tap_control(11'h000, 1'b0, previous);
    if (previous !== {11'h2AA, 1'b0})
      fail($sformatf("MBIST_CTRL captured %h, expected %h", previous, {11'h2AA, 1'b0}));
    tap_reset_tms();
    u_tap.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail("IDCODE not selected after Test-Logic-Reset");

    // Update-DR and Update-IR straight after capture, with no shift
    tap_control(11'h4C3, 1'b0, previous);
    u_tap.capture_update_dr();
    tap_control(11'h000, 1'b0, previous);
    if (previous !== {11'h4C3, 1'b0})
      fail($sformatf("MBIST_CTRL holds %h after an update with no shift, expected %h", previous, {11'h4C3, 1'b0}));
    tap_select(IR_BYPASS);
    u_tap.capture_update_ir();
    tap_ir = IR_IDCODE;
    u_tap.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("Update-IR with no shift selected a register that shifts out %h, expected IDCODE", captured[31:0]));

    // every macro, then two of them, with the length of each run
    note("BIST of every macro");
    u_axil.random_timing = 1'b0;
    fork
      measure_bist_active("BIST all macros");
    join_none
    bist_run(ALL_MACROS, 60, "BIST all macros");
    fork
      measure_bist_active("BIST two macros");
    join_none
    bist_run(11'b001_0000_1000, 60, "BIST two macros");
    u_axil.random_timing = 1'b1;

    // DR-7: a run in mid-traffic, with open merges and dirty metadata
    pool_build(AREA_POOL, 5, 2, 6);
    pool_preload(50);
    fab_lat_min = 20;
    fab_lat_max = 48;
    traffic_on = 1'b1;
    poll_on = 1'b1;
    cycles(600);
    note("BIST in mid-traffic");
    bist_run(ALL_MACROS, 80, "BIST in mid-traffic");
    cycles(600);
    traffic_on = 1'b0;
    poll_on = 1'b0;
    drain_check("after BIST in mid-traffic");

    // TAP reset with tck stopped
    tap_select(IR_BYPASS);
    tck_run = 1'b0;
    #(60.0);
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    #(30.0);
    tck_run = 1'b1;
    tap_ir = IR_IDCODE;
    u_tap.clocks(1, 1'b0);
    u_tap.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP reset with tck stopped: IDCODE shifted out %h", captured[31:0]));

    // the macros are back on the functional side
    traffic_on = 1'b1;
    cycles(300);
    traffic_on = 1'b0;
    drain_check("BIST end");

    // a BIST start that meets a store's first beat
    bist_store_cases();
  endtask

  // March C- makes 10 accesses to each of 128 words, one a cycle, so
  // the macros stay on the BIST side for 1,280 cycles and a few more.
  task automatic measure_bist_active(input string where);
    logic [31:0] status;
    longint first;
    longint last;
    int guard;
    guard = 0;
    first = -1;
    last = -1;
    while (first < 0 && guard < 2000) begin
      reg_read(REG_STATUS, status);
      if (status[ST_BIST])
        first = reg_ar_cycle;
      guard++;
    end
    while (last < 0 && guard < 4000) begin
      reg_read(REG_STATUS, status);
      if (!status[ST_BIST])
        last = reg_ar_cycle;
      guard++;
    end
    note($sformatf("%s: BIST_ACTIVE seen for %0d cycles", where, last - first));
    if (first < 0 || last < 0 || last - first < 1280 - 16 || last - first > 1300 + 16)
      fail($sformatf("%s: BIST_ACTIVE seen from cycle %0d to %0d, expected about 1,280 cycles", where, first, last));
  endtask

  // ===============================================================
  // drains and BIST starts against stores
  // ===============================================================
  // Port monitors of the cases below, sampled mid-cycle, where every
  // port holds what the next rising edge takes. They keep a cycle count
  // of their own, because the bench's count steps on the same edge.
  longint      monitor_cycle = 0;
  bit          bvalid_before = 1'b0;
  longint      bvalid_rise = -1;
  longint      first_beat_at = -1;
  int          meta_writes_at [longint];
  bit          pass_watch = 1'b0;
  logic [32:0] pass_line [64];
  longint      pass_taken [64];
  logic [32:0] passed_line [$];
  longint      passed_cycles [$];

  always @(negedge clk) begin
    monitor_cycle++;
    if (s_axil_bvalid && !bvalid_before)
      bvalid_rise = monitor_cycle;
    bvalid_before = s_axil_bvalid;
    if (w_st_valid && w_st_ready && u_slice.st_beat == 0)
      first_beat_at = monitor_cycle;
    if (e_req_valid && e_req_ready && e_req_write && in_meta_area(e_req_addr, core_meta_base)) begin
      if (meta_writes_at.exists(longint'(e_req_addr)))
        meta_writes_at[longint'(e_req_addr)]++;
      else
        meta_writes_at[longint'(e_req_addr)] = 1;
    end
    if (w_rd_valid && w_rd_ready) begin
      pass_line[w_rd_id] = w_rd_addr;
      pass_taken[w_rd_id] = monitor_cycle;
    end
    if (pass_watch && w_rr_valid && w_rr_ready && w_rr_last) begin
      passed_line.push_back(pass_line[w_rr_id]);
      passed_cycles.push_back(monitor_cycle - pass_taken[w_rr_id]);
    end
  end

  // metadata write requests of a line's region seen on e_req
  function automatic int meta_writes_of(logic [32:0] line);
    longint sector;
    sector = longint'(meta_sector(core_meta_base, region_of(line)));
    if (meta_writes_at.exists(sector))
      return meta_writes_at[sector];
    return 0;
  endfunction

  // +case=NAME keeps the named case of those below and skips the others
  // (drain_cleared, drain_reset, drain_full, drain_partial, bist_store)
  string case_name = "";
  initial
    void'($value$plusargs("case=%s", case_name));

  function automatic bit case_on(string name);
    return case_name == "" || case_name == name;
  endfunction

  // A drain dropped while its flush runs, by a CTRL write or a control
  // reset, and set again before that flush ends. Stores taken in between
  // go to set 5, which the flush has passed.
  task automatic drain_dropped(input bit by_reset);
    logic [32:0] low;
    logic [32:0] high;
    logic [32:0] late [$];
    int          low_writes;
    int          high_writes;
    int          guard;
    string       what;
    what = by_reset ? "drain cut by a control reset and set again" : "drain cleared and set again";
    low = AREA_DRAIN + 33'(16 * 5);
    high = AREA_DRAIN + 33'(16 * 120);
    for (int k = 0; k < 3; k++) begin
      push_store(low + 33'(4 * by_reset + k), gen_line(GEN_BD8), '1);
      push_store(high + 33'(4 * by_reset + k), gen_line(GEN_REPEAT), '1);
    end
    wait_quiet(40, 3000);
    low_writes = meta_writes_of(low);
    high_writes = meta_writes_of(high);
    set_ctrl(ctrl_value | 32'h1);

    // the flush has passed set 5 once the region's word has gone east
    guard = 0;
    while (meta_writes_of(low) == low_writes && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 1000)
      fail($sformatf("%s: no write-back of region %h within 1,000 cycles of DRAIN", what, region_of(low)));
    if (by_reset) begin
      control_reset(4);
      program_meta_base(core_meta_base);
    end else
      set_ctrl(ctrl_value & ~32'h1);

    // new codes in set 5
    for (int k = 0; k < 2; k++) begin
      late.push_back(low + 33'(8 + 4 * by_reset + k));
      push_store(late[k], gen_line(GEN_BD16), '1);
    end
    guard = 0;
    while (u_slice.store_busy() && guard < 500) begin
      @(posedge clk);
      guard++;
    end
    if (meta_writes_of(high) != high_writes)
      fail($sformatf("%s: bench: the flush reached set 120 before DRAIN was set again", what));
    set_ctrl(ctrl_value | 32'h1);
    poll_status(ST_IDLE, 1'b1, 3000, what);
    drain_closed = 1'b1;
    cycles(3);
    foreach (late[k])
      expect_in_memory(late[k], $sformatf("%s: IDLE from the first flush, which passed set 5 before this store", what));
    check_memory_image();
    drain_closed = 1'b0;
    set_ctrl(ctrl_value & ~32'h1);
  endtask

  // With fixed AXI4-Lite timing the DRAIN write completes in the third
  // cycle after awvalid rises. The store is let go so that its first
  // beat is valid `offset` cycles from that one.
  task automatic release_store_after_aw(input int offset);
    do
      off_edge();
    while (!s_axil_awvalid);
    repeat (2 + offset)
      @(posedge clk);
    if (2 + offset > 0)
      #(high_ns * 0.6);
    st_hold = 1'b0;
  endtask

  task automatic drain_meets_store(input string what, input int offset, input logic [32:0] line, input line_t value,
                                   input bytes_t mask, inout int hits);
    st_hold = 1'b1;
    push_store(line, value, mask);
    fork
      release_store_after_aw(offset);
    join_none
    set_ctrl(ctrl_value | 32'h1);
    poll_status(ST_IDLE, 1'b1, 3000, what);
    drain_closed = 1'b1;
    cycles(3);
    // a store still waiting at the port goes once DRAIN is cleared
    if (!u_slice.store_busy()) begin
      if (first_beat_at == bvalid_rise)
        hits++;
      expect_in_memory(line, $sformatf("%s, first beat %0d cycles from the DRAIN write: IDLE", what, first_beat_at - bvalid_rise));
    end
    check_memory_image();
    drain_closed = 1'b0;
    set_ctrl(ctrl_value & ~32'h1);
    wait_quiet(20, 3000);
  endtask

  // The first beat of a store in each cycle around the one in which the
  // drain takes effect, while the west port is still ready.
  task automatic drain_store_sweep(input bit partial);
    logic [32:0] region;
    line_t       value;
    bytes_t      mask;
    int          hits;
    string       what;
    region = AREA_DRAIN + 33'(16 * (1 + partial));
    hit_region(region + 33'd15);
    u_axil.random_timing = 1'b0;
    hits = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      // bytes all non-zero, so that the merged line is never a zero line
      value = gen_line(GEN_RAW) | {128{8'h01}};
      mask = partial_mask();
      what = "drain met the first beat of a partial store over a zero line";
      if (!partial) begin
        what = "drain met the first beat of a full store of zeros";
        value = '0;
        mask = '1;
      end
      drain_meets_store(what, offset, region + 33'(offset + 2), value, mask, hits);
    end
    u_axil.random_timing = 1'b1;
    note($sformatf("%s: %0d of 6 first beats in the cycle of the DRAIN write's bvalid", what, hits));
  endtask

  task automatic drain_cases();
    fab_lat_min = 10;
    fab_lat_max = 30;
    fab_req_ready_pct = 100;
    fab_wd_ready_pct = 100;
    slice_rr_ready_pct = 100;
    slice_st_gap_pct = 0;
    slice_rd_gap_pct = 0;
    // lines of sets 1 and 2 in place before a miss can prefetch them
    for (int k = 0; k < 6; k++) begin
      preload(AREA_DRAIN + 33'(16 + k), gen_line(GEN_RAW), CODE_RAW);
      preload(AREA_DRAIN + 33'(32 + k), '0, CODE_ZERO);
    end
    for (int by_reset = 0; by_reset < 2; by_reset++)
      if (case_on(by_reset ? "drain_reset" : "drain_cleared"))
        drain_dropped(by_reset[0]);
    for (int partial = 0; partial < 2; partial++)
      if (case_on(partial ? "drain_partial" : "drain_full"))
        drain_store_sweep(partial[0]);
    drain_check("drains against stores");
  endtask

  // The start bit passes a two-flop synchronizer into clk, so the request
  // reaches the core about 3 cycles after the tck edge that leaves
  // Update-DR. The store is let go so that its first beat is valid in the
  // `offset`th cycle after that edge.
  longint bist_update_cycle = -1;

  task automatic release_store_after_update(input int offset);
    longint updates;
    updates = u_tap.dr_updates;
    wait (u_tap.dr_updates != updates);
    bist_update_cycle = cycle;
    @(posedge clk);
    repeat (offset - 1)
      @(posedge clk);
    #(high_ns * 0.6);
    st_hold = 1'b0;
  endtask

  task automatic bist_meets_store(input int offset, input logic [32:0] line);
    string what;
    what = $sformatf("BIST start met the first beat of a full store of zeros, released %0d cycles after the start's tck edge", offset);
    hit_region(line | 33'hF);
    st_hold = 1'b1;
    push_store(line, '0, '1);
    fork
      release_store_after_update(offset);
    join_none
    bist_run(ALL_MACROS, 80, what);
    // taken before the grant, so written back before the march
    if (lines.exists(longint'(line)) && lines[longint'(line)].size() > 1
        && lines[longint'(line)][$].accepted < bist_update_cycle + 200)
      expect_in_memory(line, {what, ": after the run"});
    wait_settled(3000);
    push_read(line);
    wait_settled(3000);
  endtask

  task automatic bist_store_cases();
    logic [32:0] region;
    region = AREA_DRAIN;
    fab_lat_min = 10;
    fab_lat_max = 30;
    fab_req_ready_pct = 100;
    fab_wd_ready_pct = 100;
    slice_rr_ready_pct = 100;
    slice_st_gap_pct = 0;
    slice_rd_gap_pct = 0;
    for (int k = 0; k < 5; k++)
      preload(region + 33'(k), gen_line(GEN_RAW), CODE_RAW);
    if (case_on("bist_store"))
      for (int offset = 1; offset <= 5; offset++)
        bist_meets_store(offset, region + 33'(offset - 1));
    drain_check("BIST starts against stores");
  endtask

  // ===============================================================
  // partial stores to five regions of one set
  // ===============================================================
  // Stores written east, or no transfer on any port for `limit` cycles.
  task automatic wait_stores_written(input string what, input int limit);
    while (u_slice.store_busy() || partial_lines() > 0) begin
      @(posedge clk);
      if (cycle - last_activity > longint'(limit)) begin
        fail($sformatf("%s: no transfer on any port for %0d cycles, %0d lines with partial stores accepted and not written east",
                       what, limit, partial_lines()));
        return;
      end
    end
  endtask

  // Four regions of one set take the four ways and a fifth waits, while
  // partial stores to all five wait for their old codes.
  task automatic set_regions_stall();
    logic [32:0] regions [5];
    int          order [5];
    int          pick;
    int          swap;
    string       what;
    for (int a = 0; a < 5; a++) begin
      regions[a] = AREA_SET + 33'(16 * 9) + 33'(a) * ALIAS_STEP;
      for (int k = 0; k < 16; k++)
        preload(regions[a] + 33'(k), gen_line(GEN_RAW), CODE_RAW);
    end
    fab_lat_min = 20;
    fab_lat_max = 20;
    fab_req_ready_pct = 100;
    fab_wd_ready_pct = 100;
    slice_rr_ready_pct = 100;
    slice_st_gap_pct = 0;
    slice_rd_gap_pct = 0;
    for (int round = 0; round < 40 && errors == 0; round++) begin
      for (int a = 0; a < 5; a++)
        order[a] = a;
      for (int a = 4; a > 0; a--) begin
        pick = rand_range(0, a);
        swap = order[a];
        order[a] = order[pick];
        order[pick] = swap;
      end
      for (int a = 0; a < 4; a++)
        push_partial(regions[order[a]] + 33'd1, GEN_RAW);
      while (u_slice.store_busy())
        @(posedge clk);
      cycles(50);
      push_partial(regions[order[4]] + 33'd2, GEN_RAW);
      for (int a = 0; a < 4; a++)
        push_partial(regions[order[a]] + 33'd2, GEN_RAW);
      what = $sformatf("partial stores to five regions of one set, round %0d (fifth region %h)", round, region_of(regions[order[4]]));
      wait_stores_written(what, 5000);
    end
    for (int a = 0; a < 5; a++) begin
      push_read(regions[a] + 33'd1);
      push_read(regions[a] + 33'd2);
    end
    wait_settled(4000);
    drain_check("five regions of one set");
  endtask

  // ===============================================================
  // reads of other lines passing a held read
  // ===============================================================
  // Eight reads of lines in cached regions, at a 10-cycle round trip,
  // return within 150 cycles of their acceptance: dispatch and the
  // metadata lookup take a few cycles, the round trip 10, the return 5
  // and eight returns 32 cycles of w_rr, and a held read at the head of
  // the read queue costs them 2 cycles a turn. The held read's line
  // comes back from the fabric 300 cycles after its fetch. `held` reads
  // of that line are accepted before the full store that waits for them,
  // and the case takes the lines of its own two regions, `case_index`
  // pairs of regions above AREA_HELD.
  localparam int PASS_LIMIT = 150;

  task automatic held_read_passed(input int held, input int case_index);
    logic [32:0] line;
    logic [32:0] others [$];
    line_t       value;
    longint      fetches;
    int          guard;
    int          passed;
    longint      longest;
    logic [32:0] base;
    base = AREA_HELD + 33'(32 * case_index);
    line = base + 33'd3;
    preload(line, gen_line(GEN_RAW), CODE_RAW);
    for (int k = 0; k < 8; k++)
      others.push_back(base + 33'(16 + k));
    foreach (others[k]) begin
      value = gen_line(any_kind());
      preload(others[k], value, choose_code(value, 4'hF));
    end
    fab_lat_min = 10;
    fab_lat_max = 10;
    fab_req_ready_pct = 100;
    fab_wd_ready_pct = 100;
    slice_rr_ready_pct = 100;
    slice_st_gap_pct = 0;
    slice_rd_gap_pct = 0;
    hit_region(line + 33'd8);
    hit_region(base + 33'd31);

    // partial store, its old line held by the fabric
    fab_slow_line = line;
    fab_slow_cycles = 300;
    fab_slow_on = 1'b1;
    fetches = obs_data_reads;
    push_partial(line, GEN_RAW);
    guard = 0;
    while (obs_data_reads == fetches && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    fab_slow_on = 1'b0;

    // reads of the line, held by its merge entry, then a full store
    // that waits for those reads, then reads of other lines
    cycles(12);
    for (int k = 0; k < held; k++)
      push_read(line);
    wait_read_accepted();
    rd_hold = 1'b1;
    foreach (others[k])
      push_read(others[k]);
    push_store(line, gen_line(GEN_BD8), '1);
    guard = 0;
    while (u_slice.store_busy() && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    passed_line.delete();
    passed_cycles.delete();
    pass_watch = 1'b1;
    rd_hold = 1'b0;
    wait_settled(3000);
    pass_watch = 1'b0;

    passed = 0;
    longest = 0;
    // the held read's own return comes in this window too
    foreach (passed_line[i])
      if (passed_line[i] != line) begin
        passed++;
        if (passed_cycles[i] > longest)
          longest = passed_cycles[i];
        if (passed_cycles[i] > PASS_LIMIT)
          fail($sformatf("read of line %h took %0d cycles from acceptance to its last beat behind %0d held reads of line %h, limit %0d",
                         passed_line[i], passed_cycles[i], held, line, PASS_LIMIT));
      end
    if (passed != 8)
      fail($sformatf("reads passing %0d held reads: %0d of 8 returns seen", held, passed));
    note($sformatf("reads passing %0d held reads: longest %0d cycles from acceptance to last beat", held, longest));
    push_read(line);
    wait_settled(3000);
    drain_check($sformatf("reads passing %0d held reads", held));
  endtask


  // ===============================================================
  // control registers
  // ===============================================================
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [7:0]  unmapped [$];
    logic [32:0] line;

    boot(META_MAIN);

    // values after reset
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0000_0F00);
    reg_expect(REG_META_LO, {META_MAIN[26:0], 5'd0});
    reg_expect(REG_META_HI, {24'd0, META_MAIN[34:27]});
    reg_expect(REG_CORE_META_LO, {META_MAIN[26:0], 5'd0});
    reg_expect(REG_CORE_META_HI, {24'd0, META_MAIN[34:27]});
    reg_expect(REG_STATUS, 32'h0000_0000);
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(REG_CNT_STORE + 8'(4 * i), 32'd0);
    set_ctrl(32'h0000_0F01);
    poll_status(ST_IDLE, 1'b1, 50, "drain with nothing held");
    set_ctrl(32'h0000_0F00);
    reg_expect(REG_STATUS, 32'h0000_0000);

    // writable fields, reserved bits and byte strobes
    reg_write(REG_META_LO, 32'hFFFF_FFFF);
    reg_expect(REG_META_LO, 32'hFFFF_FFE0);
    reg_write(REG_META_HI, 32'hFFFF_FFFF);
    reg_expect(REG_META_HI, 32'h0000_00FF);
    reg_write(REG_META_LO, 32'h0000_0000);
    reg_expect(REG_META_LO, 32'h0000_0000);
    reg_access(1'b1, REG_META_LO, 32'h1234_5678, 4'b0100, data, resp);
    reg_access(1'b1, REG_META_HI, 32'hFFFF_FF5A, 4'b1110, data, resp);
    reg_expect(REG_META_LO, 32'h0034_0000);
    reg_expect(REG_META_HI, 32'h0000_00FF);
    reg_access(1'b1, REG_META_LO, 32'hAABB_CCDD, 4'b1011, data, resp);
    reg_expect(REG_META_LO, 32'hAA34_CCC0);
    reg_access(1'b1, REG_META_HI, 32'h0000_005A, 4'b0001, data, resp);
    reg_access(1'b1, REG_CTRL, 32'h0000_0300, 4'b0001, data, resp);
    reg_expect(REG_META_HI, 32'h0000_005A);
    reg_expect(REG_CTRL, 32'h0000_0F00);
    reg_access(1'b1, REG_CTRL, 32'h0000_0507, 4'b0010, data, resp);
    reg_expect(REG_CTRL, 32'h0000_0500);
    reg_access(1'b1, REG_CTRL, 32'h0000_0F06, 4'b1110, data, resp);
    reg_expect(REG_CTRL, 32'h0000_0F00);
    program_meta_base(META_MAIN);
    reg_expect(REG_CORE_META_LO, {META_MAIN[26:0], 5'd0});
    set_ctrl(32'hFFFF_F0F8);
    reg_expect(REG_CTRL, 32'h0000_0000);
    set_ctrl(32'h0000_0A00);
    reg_expect(REG_CTRL, 32'h0000_0A00);
    set_ctrl(32'h0000_0F00);
    enable_settle();
    // misaligned addresses are decode errors
    for (int offset = 1; offset < 4; offset++) begin
      reg_access(1'b1, REG_CTRL + 8'(offset), 32'h0000_0001, 4'hF, data, resp);
      if (resp !== RESP_SLVERR)
        fail($sformatf("write to misaligned %h answered %b", REG_CTRL + 8'(offset), resp));
      reg_access(1'b0, REG_ID + 8'(offset), '0, 4'h0, data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0)
        fail($sformatf("read of misaligned %h answered %b with %h", REG_ID + 8'(offset), resp, data));
    end
    reg_expect(REG_CTRL, 32'h0000_0F00);

    // read-only registers ignore writes and answer OKAY
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CORE_META_LO, 32'h0);
    reg_write(REG_CNT_STORE, 32'h1234);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CORE_META_LO, {META_MAIN[26:0], 5'd0});
    reg_expect(REG_CNT_STORE, 32'd0);

    // unmapped addresses
    unmapped = '{8'h1C, 8'h48, 8'h4C, 8'h80, 8'hC4, 8'hFC};
    foreach (unmapped[i]) begin
      reg_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, data, resp);
      if (resp !== RESP_SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[i], resp));
      reg_access(1'b0, unmapped[i], '0, 4'h0, data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], resp, data));
    end
    reg_expect(REG_CTRL, 32'h0000_0F00);

    // every set of enables, every kind of line, full and partial
    fab_lat_min = 8;
    fab_lat_max = 30;
    line = AREA_POOL + 33'h8_0000;
    for (int enable = 0; enable < 16; enable++) begin
      set_ctrl({20'd0, 4'(enable), 8'd0});
      enable_settle();
      for (int k = 0; k < 9; k++)
        push_store(line + 33'(16 * (enable % 4) + k), gen_line(k < 5 ? gen_kind_t'(k) : GEN_EDGE), '1);
      push_partial(line + 33'(16 * (enable % 4) + 9), any_kind());
      push_store(line + 33'(16 * (enable % 4) + 10), '0, partial_mask());
      wait_settled(3000);
      for (int k = 0; k < 11; k++)
        push_read(line + 33'(16 * (enable % 4) + k));
      wait_settled(3000);
      if (enable % 4 == 3)
        drain_check($sformatf("enables %b", 4'(enable)));
    end
    set_ctrl(32'h0000_0F00);
    enable_settle();

    // counters against the model once more after mixed traffic
    pool_build(AREA_POOL + 33'h9_0000, 5, 2, 5);
    pool_preload(50);
    traffic_on = 1'b1;
    poll_on = 1'b1;
    cycles(1500);
    traffic_on = 1'b0;
    poll_on = 1'b0;
    drain_check("registers end");
    reg_expect(REG_STATUS, 32'h0000_0000);
  endtask

  // ===============================================================
  // the peak with incompressible lines, the half-partial mix, and
  // full stores behind open merge entries
  // ===============================================================
  // DR-17, R13: every store partial and every line uncompressed
  task automatic test_peak();
    real store_fig;
    real return_fig;
    boot(META_MAIN);
    throughput_run("peak", 1024, 100, 1'b1, 0, 0, store_fig, return_fig);
    drain_check("peak");
    print_figures(store_fig, return_fig);
    hold_figures("incompressible peak", store_fig, return_fig);
  endtask

  // DR-3: half of the stores partial on the line mix, reads offered at
  // one every 4 cycles
  task automatic test_mixed();
    real store_fig;
    real return_fig;
    boot(META_MAIN);
    throughput_run("mixed", 1024, 50, 1'b0, 0, 4, store_fig, return_fig);
    drain_check("mixed");
    print_figures(store_fig, return_fig);
    hold_figures("half-partial mix", store_fig, return_fig);
  endtask

  // R16: a quarter of the stores go again to a line whose partial store
  // was accepted 4 to 56 cycles before, mostly as full stores joining its
  // open merge entry,
  // and now and then a read of such a line is followed by reads of
  // other lines that must pass it
  task automatic test_joins();
    real store_fig;
    real return_fig;
    boot(META_MAIN);
    throughput_run("joins", 768, 50, 1'b0, 25, 0, store_fig, return_fig);
    drain_check("joins");
    print_figures(store_fig, return_fig);
    hold_figures("full stores behind open entries", store_fig, return_fig);
  endtask

  // ---------------------------------------------------------------
  // port trace (+port_trace): every port the bench drives or reads, once
  // a cycle away from the clock edge, as PORT lines in the log, for
  // scripts/bench_order_check.sh, which compares two builds' traces
  // ---------------------------------------------------------------
  bit port_trace_on = 1'b0;
  initial
    port_trace_on = $test$plusargs("port_trace");
  always @(negedge clk)
    if (port_trace_on)
      $display("PORT %0d %b%b%h%h%h%b %b%b%h%h %b%b%h%h%b %b%b%b%h%h%h%b %b%b%b%h%h%b %b%b%b%b%b%b%h%h%h%h %b%b%b%b\n", cycle,
              w_st_valid, w_st_ready, w_st_addr, w_st_data, w_st_mask, w_st_last,
              w_rd_valid, w_rd_ready, w_rd_addr, w_rd_id,
              w_rr_valid, w_rr_ready, w_rr_id, w_rr_data, w_rr_last,
              e_req_valid, e_req_ready, e_req_write, e_req_addr, e_req_sectors, e_req_id, e_wd_valid,
              e_wd_ready, e_rr_valid, e_rr_ready, e_rr_id, e_rr_data, e_rr_last,
              s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bready, s_axil_rready, s_axil_awready,
              s_axil_awaddr, s_axil_wdata, s_axil_araddr, s_axil_rdata,
              rst_n, ctl_rst_n, tap_tms, tap_tdi);

  // ===============================================================
  // run selection
  // ===============================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_seed(seed * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name[0]));
    score_init();
    quiet = $test$plusargs("quiet");
    void'($value$plusargs("trace_line=%h", trace_line));
    trace_region = $test$plusargs("trace_region");
    fork
      traffic_process();
      status_poller();
    join_none
    case (test_name)
      "workload":  test_workload();
      "stress":    test_stress(int'(seed % 3));
      "ordering":  test_ordering();
      "metadata":  test_metadata();
      "resets":    test_resets();
      "bist":      test_bist();
      "registers": test_registers();
      "peak":      test_peak();
      "mixed":     test_mixed();
      "joins":     test_joins();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
