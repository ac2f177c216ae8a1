// ------------------------------------------------------------------
// lce_tb_axil.sv   AXI4-Lite master and protocol monitor
// ------------------------------------------------------------------
`timescale 1ns/1ps
module lce_tb_axil
  import lce_tb_ref_pkg::*;
  import lce_tb_score_pkg::*;
(
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,

  output logic         s_axil_awvalid,
  input  logic         s_axil_awready,
  output logic [7:0]   s_axil_awaddr,
  output logic         s_axil_wvalid,
  input  logic         s_axil_wready,
  output logic [31:0]  s_axil_wdata,
  output logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_bvalid,
  output logic         s_axil_bready,
  input  logic [1:0]   s_axil_bresp,
  output logic         s_axil_arvalid,
  input  logic         s_axil_arready,
  output logic [7:0]   s_axil_araddr,
  input  logic         s_axil_rvalid,
  output logic         s_axil_rready,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp
);

  // channel order and delays are varied unless set to zero
  bit     random_timing = 1'b1;
  longint ctl_cycle = 0;
  bit     aborted;

  // monitor state
  int     aw_open;
  int     w_open;
  int     reads_open;
  int     both_edges;
  int     ar_edges;
  bit     b_held;
  bit     r_held;
  logic [1:0]  b_last;
  logic [33:0] r_last;

  // cycles of the last read, in clk cycles
  longint ar_cycle;
  longint r_cycle;

  always @(posedge ctl_clk)
    ctl_cycle <= ctl_cycle + 1;

  // ---------------------------------------------------------------
  // requests from any process, served one at a time in order
  // ---------------------------------------------------------------
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } command_t;

  command_t    commands [$];
  int          posted = 0;
  int          completed = 0;
  logic [31:0] data_of [int];
  logic [1:0]  resp_of [int];
  bit          aborted_of [int];
  longint      ar_cycle_of [int];

  // This model's own random stream, so that its draws do not depend on
  // the order in which the simulator runs the bench's processes
  // (ref_model::rng_seed).
  localparam int RNG_STREAM = 3;
  function automatic longint unsigned rand64();
    return rand64_on(RNG_STREAM);
  endfunction
  function automatic logic [31:0] rand32();
    longint unsigned x;
    x = rand64_on(RNG_STREAM);
    return x[63:32];
  endfunction
  function automatic int rand_range(int lo, int hi);
    return rand_range_on(RNG_STREAM, lo, hi);
  endfunction
  function automatic bit rand_pct(int percent);
    return rand_range_on(RNG_STREAM, 0, 99) < percent;
  endfunction

  function automatic int post(bit write, logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
    command_t c;
    c.write = write;
    c.addr = addr;
    c.data = data;
    c.strb = strb;
    commands.push_back(c);
    posted++;
    return posted;
  endfunction

  // results are taken once
  function automatic void retire(int ticket);
    data_of.delete(ticket);
    resp_of.delete(ticket);
    aborted_of.delete(ticket);
    ar_cycle_of.delete(ticket);
  endfunction

  initial begin
    command_t c;
    logic [31:0] data;
    logic [1:0] resp;
    forever begin
      @(negedge ctl_clk);
      if (commands.size() > 0 && ctl_rst_n) begin
        c = commands.pop_front();
        data = '0;
        if (c.write)
          do_write(c.addr, c.data, c.strb, resp);
        else
          do_read(c.addr, data, resp);
        completed++;
        data_of[completed] = data;
        resp_of[completed] = resp;
        aborted_of[completed] = aborted;
        ar_cycle_of[completed] = ar_cycle;
      end
    end
  end

  // ---------------------------------------------------------------
  // transactions
  // ---------------------------------------------------------------
  // Outputs change on the falling edge of ctl_clk and handshakes are
  // taken on the rising edge, so the slave never races the master. Both
  // tasks start on a falling edge.
  task automatic do_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int aw_wait;
    int w_wait;
    int guard;
    aw_done = 1'b0;
    w_done = 1'b0;
    // (draws never in a conditional's branch: Verilator may evaluate both)
    aw_wait = 0;
    w_wait = 0;
    if (random_timing) begin
      aw_wait = rand_range(0, 2);
      w_wait = rand_range(0, 2);
    end
    resp = 2'bxx;
    aborted = 1'b0;
    guard = 0;
    forever begin
      if (!aw_done && !s_axil_awvalid) begin
        if (aw_wait == 0) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = addr;
        end else
          aw_wait--;
      end
      if (!w_done && !s_axil_wvalid) begin
        if (w_wait == 0) begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata = data;
          s_axil_wstrb = strb;
        end else
          w_wait--;
      end
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1'b1;
      @(negedge ctl_clk);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (aw_done && w_done)
        break;
      if (++guard > 2000) begin
        fail($sformatf("AXI4-Lite write to %h not accepted", addr));
        return;
      end
    end
    forever begin
      if (random_timing)
        s_axil_bready = rand_pct(60);
      else
        s_axil_bready = 1'b1;
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        resp = s_axil_bresp;
        break;
      end
      @(negedge ctl_clk);
      if (++guard > 2000) begin
        fail($sformatf("AXI4-Lite write to %h got no response", addr));
        return;
      end
    end
    @(negedge ctl_clk);
    s_axil_bready = 1'b0;
    if (random_timing) begin
      s_axil_awaddr = 8'(rand32());
      s_axil_wdata = rand32();
    end
  endtask

  task automatic do_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    guard = 0;
    data = 'x;
    resp = 2'bxx;
    aborted = 1'b0;
    if (random_timing)
      repeat (rand_range(0, 1))
        @(negedge ctl_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    forever begin
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_cycle = cycle;
        break;
      end
      @(negedge ctl_clk);
      if (++guard > 2000) begin
        fail($sformatf("AXI4-Lite read of %h not accepted", addr));
        return;
      end
    end
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b0;
    forever begin
      if (random_timing)
        s_axil_rready = rand_pct(60);
      else
        s_axil_rready = 1'b1;
      @(posedge ctl_clk);
      if (!ctl_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
      @(negedge ctl_clk);
      if (++guard > 2000) begin
        fail($sformatf("AXI4-Lite read of %h got no data", addr));
        return;
      end
    end
    @(negedge ctl_clk);
    s_axil_rready = 1'b0;
    if (random_timing)
      s_axil_araddr = 8'(rand32());
  endtask

  // ---------------------------------------------------------------
  // protocol monitor
  // ---------------------------------------------------------------
  always @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      // the master resets too: requests not yet started are dropped
      while (commands.size() > 0) begin
        void'(commands.pop_front());
        completed++;
        data_of[completed] = '0;
        resp_of[completed] = 2'bxx;
        aborted_of[completed] = 1'b1;
        ar_cycle_of[completed] = cycle;
      end
      aw_open = 0;
      w_open = 0;
      reads_open = 0;
      both_edges = 0;
      ar_edges = 0;
      b_held = 1'b0;
      r_held = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end else begin
      if (b_held && !(s_axil_bvalid && s_axil_bresp == b_last))
        fail("AXI4-Lite bvalid dropped or bresp changed before bready");
      if (r_held && !(s_axil_rvalid && {s_axil_rdata, s_axil_rresp} == r_last))
        fail("AXI4-Lite rvalid dropped or rdata changed before rready");
      if (s_axil_bvalid && (aw_open == 0 || w_open == 0))
        fail("AXI4-Lite bvalid without an accepted write");
      if (s_axil_rvalid && reads_open == 0)
        fail("AXI4-Lite rvalid without an accepted read");
      // channels stay closed from their own transfer to the response,
      // and each response comes at its fixed edge
      if (aw_open > 0 && s_axil_awready)
        fail("AXI4-Lite awready high before the write response was taken");
      if (w_open > 0 && s_axil_wready)
        fail("AXI4-Lite wready high before the write response was taken");
      if (reads_open > 0 && s_axil_arready)
        fail("AXI4-Lite arready high before the read data was taken");
      if (both_edges == 1 && s_axil_bvalid)
        fail("AXI4-Lite bvalid in the cycle the write is made");
      if (both_edges == 2 && !s_axil_bvalid)
        fail("AXI4-Lite bvalid not high one cycle after address and data were held");
      if (ar_edges == 1 && !s_axil_rvalid)
        fail("AXI4-Lite rvalid not high in the cycle after the read address was taken");
      if (both_edges > 0)
        both_edges++;
      if (ar_edges > 0)
        ar_edges++;
      if (s_axil_awvalid && s_axil_awready)
        aw_open++;
      if (s_axil_wvalid && s_axil_wready)
        w_open++;
      if (s_axil_arvalid && s_axil_arready) begin
        reads_open++;
        ar_edges = 1;
      end
      if (both_edges == 0 && aw_open > 0 && w_open > 0 && !s_axil_bvalid)
        both_edges = 1;
      if (s_axil_bvalid && s_axil_bready) begin
        aw_open--;
        w_open--;
        both_edges = 0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        reads_open--;
        ar_edges = 0;
      end
      b_held = s_axil_bvalid && !s_axil_bready;
      b_last = s_axil_bresp;
      r_held = s_axil_rvalid && !s_axil_rready;
      r_last = {s_axil_rdata, s_axil_rresp};
    end
  end

  initial begin
    aw_open = 0;
    w_open = 0;
    both_edges = 0;
    ar_edges = 0;
    reads_open = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    b_last = '0;
    r_last = '0;
    ar_cycle = 0;
    r_cycle = 0;
    aborted = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
  end

endmodule
