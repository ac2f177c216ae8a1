// ------------------------------------------------------------------
// lce.sv   line compression engine top level
// ------------------------------------------------------------------
module lce (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_clk,
  input  logic          ctl_rst_n,
  input  logic          tck,
  input  logic          trst_n,

  // west store
  input  logic          w_st_valid,
  output logic          w_st_ready,
  input  logic [32:0]   w_st_addr,
  input  logic [255:0]  w_st_data,
  input  logic [31:0]   w_st_mask,
  input  logic          w_st_last,

  // west read request
  input  logic          w_rd_valid,
  output logic          w_rd_ready,
  input  logic [32:0]   w_rd_addr,
  input  logic [5:0]    w_rd_id,

  // west read return
  output logic          w_rr_valid,
  input  logic          w_rr_ready,
  output logic [255:0]  w_rr_data,
  output logic [5:0]    w_rr_id,
  output logic          w_rr_last,

  // east request
  output logic          e_req_valid,
  input  logic          e_req_ready,
  output logic          e_req_write,
  output logic [34:0]   e_req_addr,
  output logic [2:0]    e_req_sectors,
  output logic [4:0]    e_req_id,

  // east write data
  output logic          e_wd_valid,
  input  logic          e_wd_ready,
  output logic [255:0]  e_wd_data,
  output logic [31:0]   e_wd_strb,
  output logic          e_wd_last,

  // east read return
  input  logic          e_rr_valid,
  output logic          e_rr_ready,
  input  logic [511:0]  e_rr_data,
  input  logic [4:0]    e_rr_id,
  input  logic          e_rr_last,

  // control registers
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [7:0]    s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  // test access port
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  output logic          tap_tdo_en,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
