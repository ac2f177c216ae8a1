// ------------------------------------------------------------------
// lce_csr.sv   AXI4-Lite control registers and event counters
// ------------------------------------------------------------------
module lce_csr (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // configuration and commands
  output logic [3:0]  cfg_enc_enable,
  output logic [34:0] cfg_meta_base,
  output logic        cmd_drain,
  output logic        cmd_flush,
  output logic        cmd_meta_load,

  // status
  input  logic        sts_idle,
  input  logic        sts_flush_done,
  input  logic        sts_meta_loaded,
  input  logic        sts_sweep_busy,
  input  logic        sts_bist_active,
  input  logic [34:0] core_meta_base,

  // events, one cycle on clk
  input  logic        evt_store_line,
  input  logic        evt_partial_store,
  input  logic        evt_read_line,
  input  logic        evt_zero_read,
  input  logic        evt_meta_hit,
  input  logic        evt_meta_miss,
  input  logic        evt_writeback,
  input  logic        evt_prefetch,
  input  logic [2:0]  evt_sectors_written,
  input  logic [2:0]  evt_sectors_read
);

  // ---------------------------------------------------------------
  // register map, word addresses
  // ---------------------------------------------------------------
  localparam logic [5:0]  WORD_ID                = 6'h00;
  localparam logic [5:0]  WORD_CTRL              = 6'h01;
  localparam logic [5:0]  WORD_STATUS            = 6'h02;
  localparam logic [5:0]  WORD_META_BASE_LO      = 6'h03;
  localparam logic [5:0]  WORD_META_BASE_HI      = 6'h04;
  localparam logic [5:0]  WORD_CORE_META_BASE_LO = 6'h05;
  localparam logic [5:0]  WORD_CORE_META_BASE_HI = 6'h06;
  localparam logic [5:0]  WORD_COUNT_FIRST       = 6'h08;
  localparam logic [5:0]  WORD_COUNT_LAST        = 6'h11;

  localparam logic [31:0] ID_VALUE = 32'h4C434501;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam int          COUNTERS = 10;

  // a byte address that is not word aligned is a decode error
  function automatic logic mapped(input logic [7:0] address);
    logic [5:0] word;
    logic       registers;
    logic       counters;
    word      = address[7:2];
    registers = (word <= WORD_CORE_META_BASE_HI);
    counters  = (word >= WORD_COUNT_FIRST) && (word <= WORD_COUNT_LAST);
    mapped    = (address[1:0] == 2'b00) && (registers || counters);
  endfunction

  logic        aw_ready;
  logic        w_ready;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        ar_ready;
  logic        r_valid;
  logic [31:0] r_data;
  logic [1:0]  r_resp;

  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [5:0]  write_word;
  logic        write_commit;
  logic [5:0]  read_word;
  logic [31:0] read_data;

  logic        drain;
  logic        flush;
  logic        meta_load;
  logic [3:0]  enc_enable;
  logic [31:5] meta_base_low;
  logic [7:0]  meta_base_high;

  logic [31:0]               counter [COUNTERS];
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][2:0]  increment_held;

  // ---------------------------------------------------------------
  // write channels
  // ---------------------------------------------------------------
  // Address and data are taken independently. The write is made once
  // both are held, and neither channel reopens until the response has
  // been accepted, so one write is outstanding at a time.
  assign write_word   = write_address[7:2];
  assign write_commit = !aw_ready && !w_ready && !b_valid;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_ready      <= 1'b1;
      w_ready       <= 1'b1;
      b_valid       <= 1'b0;
      b_resp        <= OKAY;
      write_address <= '0;
      write_data    <= '0;
      write_strobe  <= '0;
    end else begin
      if (s_axil_awvalid && aw_ready) begin
        write_address <= s_axil_awaddr;
        aw_ready      <= 1'b0;
      end
      if (s_axil_wvalid && w_ready) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
        w_ready      <= 1'b0;
      end
      if (write_commit) begin
        b_valid <= 1'b1;
        b_resp  <= mapped(write_address) ? OKAY : SLVERR;
      end
      if (b_valid && s_axil_bready) begin
        b_valid  <= 1'b0;
        aw_ready <= 1'b1;
        w_ready  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // control registers
  // ---------------------------------------------------------------
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      drain          <= 1'b0;
      flush          <= 1'b0;
      meta_load      <= 1'b0;
      enc_enable     <= 4'hF;
      meta_base_low  <= '0;
      meta_base_high <= '0;
    end else if (write_commit && mapped(write_address)) begin
      case (write_word)
        WORD_CTRL: begin
          if (write_strobe[0]) begin
            drain     <= write_data[0];
            flush     <= write_data[1];
            meta_load <= write_data[2];
          end
          if (write_strobe[1])
            enc_enable <= write_data[11:8];
        end

        WORD_META_BASE_LO: begin
          if (write_strobe[0])
            meta_base_low[7:5] <= write_data[7:5];
          if (write_strobe[1])
            meta_base_low[15:8] <= write_data[15:8];
          if (write_strobe[2])
            meta_base_low[23:16] <= write_data[23:16];
          if (write_strobe[3])
            meta_base_low[31:24] <= write_data[31:24];
        end

        WORD_META_BASE_HI: begin
          if (write_strobe[0])
            meta_base_high <= write_data[7:0];
        end

        // read-only words
        default: begin
        end
      endcase
    end
  end

  assign cmd_drain      = drain;
  assign cmd_flush      = flush;
  assign cmd_meta_load  = meta_load;
  assign cfg_enc_enable = enc_enable;
  assign cfg_meta_base  = {meta_base_high, meta_base_low};

  // ---------------------------------------------------------------
  // event counters, core clock
  // ---------------------------------------------------------------
  assign increment[0] = {2'b00, evt_store_line};
  assign increment[1] = {2'b00, evt_partial_store};
  assign increment[2] = {2'b00, evt_read_line};
  assign increment[3] = {2'b00, evt_zero_read};
  assign increment[4] = {2'b00, evt_meta_hit};
  assign increment[5] = {2'b00, evt_meta_miss};
  assign increment[6] = {2'b00, evt_writeback};
  assign increment[7] = {2'b00, evt_prefetch};
  assign increment[8] = evt_sectors_written;
  assign increment[9] = evt_sectors_read;

  // Events are registered once before they are counted, so that no port or
  // handshake logic of the core lies in front of a 32-bit increment.
  always_ff @(posedge clk) begin
    if (!rst_n)
      increment_held <= '0;
    else
      increment_held <= increment;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n)
        counter[index] <= '0;
      else
        counter[index] <= counter[index] + 32'(increment_held[index]);
    end
  end

  // ---------------------------------------------------------------
  // read channel
  // ---------------------------------------------------------------
  // Counters and status come straight from the core clock, because
  // both clocks share rising edges and these paths are timed as
  // synchronous.
  assign read_word = s_axil_araddr[7:2];

  always_comb begin
    read_data = '0;
    if (mapped(s_axil_araddr)) begin
      case (read_word)
        WORD_ID:                read_data = ID_VALUE;
        WORD_CTRL:              read_data = {20'b0, enc_enable, 5'b0, meta_load, flush, drain};
        WORD_STATUS:            read_data = {27'b0, sts_bist_active, sts_sweep_busy, sts_meta_loaded, sts_flush_done, sts_idle};
        WORD_META_BASE_LO:      read_data = {meta_base_low, 5'b0};
        WORD_META_BASE_HI:      read_data = {24'b0, meta_base_high};
        WORD_CORE_META_BASE_LO: read_data = {core_meta_base[26:0], 5'b0};
        WORD_CORE_META_BASE_HI: read_data = {24'b0, core_meta_base[34:27]};
        default:                read_data = counter[4'(read_word - WORD_COUNT_FIRST)];
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ar_ready <= 1'b1;
      r_valid  <= 1'b0;
      r_data   <= '0;
      r_resp   <= OKAY;
    end else begin
      if (s_axil_arvalid && ar_ready) begin
        ar_ready <= 1'b0;
        r_valid  <= 1'b1;
        r_data   <= read_data;
        r_resp   <= mapped(s_axil_araddr) ? OKAY : SLVERR;
      end
      if (r_valid && s_axil_rready) begin
        r_valid  <= 1'b0;
        ar_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // port outputs
  // ---------------------------------------------------------------
  // Handshake outputs are gated with the synchronized reset, so the
  // port accepts and offers nothing in the cycle in which it asserts.
  assign s_axil_awready = aw_ready && ctl_rst_n;
  assign s_axil_wready  = w_ready && ctl_rst_n;
  assign s_axil_bvalid  = b_valid && ctl_rst_n;
  assign s_axil_bresp   = b_resp;
  assign s_axil_arready = ar_ready && ctl_rst_n;
  assign s_axil_rvalid  = r_valid && ctl_rst_n;
  assign s_axil_rdata   = r_data;
  assign s_axil_rresp   = r_resp;

endmodule
