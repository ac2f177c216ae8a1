// ------------------------------------------------------------------
// lce_dut.svh   port signals and instance of lce for check benches
// ------------------------------------------------------------------

// clocks and resets
logic         clk = 1'b0;
logic         rst_n = 1'b1;
logic         ctl_clk = 1'b0;
logic         ctl_rst_n = 1'b1;
logic         tck = 1'b0;
logic         trst_n = 1'b1;

// west
logic         w_st_valid = 1'b0;
wire          w_st_ready;
logic [32:0]  w_st_addr = '0;
logic [255:0] w_st_data = '0;
logic [31:0]  w_st_mask = '0;
logic         w_st_last = 1'b0;
logic         w_rd_valid = 1'b0;
wire          w_rd_ready;
logic [32:0]  w_rd_addr = '0;
logic [5:0]   w_rd_id = '0;
wire          w_rr_valid;
logic         w_rr_ready = 1'b1;
wire  [255:0] w_rr_data;
wire  [5:0]   w_rr_id;
wire          w_rr_last;

// east
wire          e_req_valid;
logic         e_req_ready = 1'b1;
wire          e_req_write;
wire  [34:0]  e_req_addr;
wire  [2:0]   e_req_sectors;
wire  [4:0]   e_req_id;
wire          e_wd_valid;
logic         e_wd_ready = 1'b1;
wire  [511:0] e_wd_data;
wire  [63:0]  e_wd_strb;
wire          e_wd_last;
logic         e_rr_valid = 1'b0;
wire          e_rr_ready;
logic [1023:0] e_rr_data = '0;
logic [4:0]   e_rr_id = '0;
logic         e_rr_last = 1'b0;

// control registers
logic         s_axil_awvalid = 1'b0;
wire          s_axil_awready;
logic [7:0]   s_axil_awaddr = '0;
logic         s_axil_wvalid = 1'b0;
wire          s_axil_wready;
logic [31:0]  s_axil_wdata = '0;
logic [3:0]   s_axil_wstrb = '0;
wire          s_axil_bvalid;
logic         s_axil_bready = 1'b1;
wire  [1:0]   s_axil_bresp;
logic         s_axil_arvalid = 1'b0;
wire          s_axil_arready;
logic [7:0]   s_axil_araddr = '0;
wire          s_axil_rvalid;
logic         s_axil_rready = 1'b1;
wire  [31:0]  s_axil_rdata;
wire  [1:0]   s_axil_rresp;

// test access port and scan
logic         tap_tms = 1'b1;
logic         tap_tdi = 1'b0;
wire          tap_tdo;
wire          tap_tdo_en;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [15:0]  scan_in = '0;
wire  [15:0]  scan_out;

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
