// ------------------------------------------------------------------
// lce_mbist.sv   March C- memory BIST engine on the core clock
// ------------------------------------------------------------------
module lce_mbist
  import lce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // TAP side
  input  logic                    mbist_start,
  input  logic [MACROS-1:0]       mbist_select,
  output logic [MACROS-1:0]       mbist_done,
  output logic [MACROS-1:0]       mbist_pass,

  // core interlock
  output logic                    bist_req,
  input  logic                    bist_grant,
  output logic                    bist_active,

  // macro wrappers
  output logic [MACROS-1:0]       bist_sel,
  output logic                    bist_ce,
  output logic                    bist_we,
  output logic [6:0]              bist_addr,
  output logic [63:0]             bist_wdata,
  output logic                    bist_wen,
  output logic                    bist_ren,
  input  logic [MACROS-1:0][63:0] bist_rdata
);

  // ---------------------------------------------------------------
  // march elements
  // ---------------------------------------------------------------
  localparam logic [2:0] ELEMENT_UP_W0      = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_DOWN_R0    = 3'd5;

  localparam logic [6:0] ADDRESS_FIRST = 7'd0;
  localparam logic [6:0] ADDRESS_LAST  = 7'd127;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RUN,
    DRAIN,
    REPORT
  } state_t;

  state_t            state;
  logic [MACROS-1:0] select;
  logic [2:0]        element;
  logic [6:0]        address;
  logic              phase;

  logic              start_sync;
  logic              start_last;
  logic              start_rise;
  logic              abort;

  logic              descending;
  logic              two_step;
  logic              read_step;
  logic              pattern_next;
  logic              last_address;
  logic              issue;
  logic              pattern;

  logic              compare_single;
  logic              compare_dual;
  logic              compare_value;
  logic              check_pending;
  logic [MACROS-1:0] compare_enable;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail;
  logic              pipeline_busy;

  // ---------------------------------------------------------------
  // start crossing
  // ---------------------------------------------------------------
  // The synchronizer and the edge detector come out of reset high, so a
  // start bit still set across a core reset does not launch a new run.
  lce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_last <= 1'b1;
    else
      start_last <= start_sync;
  end

  assign start_rise = start_sync && !start_last;
  assign abort      = (state != IDLE) && !start_sync;

  // ---------------------------------------------------------------
  // step decode
  // ---------------------------------------------------------------
  assign descending   = (element >= ELEMENT_DOWN_R0_W1);
  assign two_step     = (element != ELEMENT_UP_W0) && (element != ELEMENT_DOWN_R0);
  assign read_step    = two_step ? !phase : (element == ELEMENT_DOWN_R0);
  assign pattern_next = ((element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R1_W0)) ^ phase;
  assign last_address = descending ? (address == ADDRESS_FIRST) : (address == ADDRESS_LAST);
  assign issue        = (state == RUN) && start_sync;

  // ---------------------------------------------------------------
  // sequencer
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      select      <= '0;
      bist_req    <= 1'b0;
      bist_active <= 1'b0;
      bist_sel    <= '0;
      element     <= ELEMENT_UP_W0;
      address     <= ADDRESS_FIRST;
      phase       <= 1'b0;
    end else if (abort) begin
      state       <= IDLE;
      bist_req    <= 1'b0;
      bist_active <= 1'b0;
      bist_sel    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_rise) begin
            select   <= mbist_select;
            bist_req <= 1'b1;
            state    <= REQUEST;
          end
        end

        REQUEST: begin
          if (bist_grant) begin
            bist_active <= 1'b1;
            bist_sel    <= select;
            element     <= ELEMENT_UP_W0;
            address     <= ADDRESS_FIRST;
            phase       <= 1'b0;
            state       <= RUN;
          end
        end

        RUN: begin
          if (two_step && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 7'd1 : address + 7'd1;
            end else if (element == ELEMENT_DOWN_R0) begin
              state <= DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= (element >= ELEMENT_UP_R1_W0) ? ADDRESS_LAST : ADDRESS_FIRST;
            end
          end
        end

        DRAIN: begin
          if (!pipeline_busy) begin
            bist_req    <= 1'b0;
            bist_active <= 1'b0;
            bist_sel    <= '0;
            state       <= REPORT;
          end
        end

        // REPORT, and any unused code
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // command registers
  // ---------------------------------------------------------------
  // The two-port macros hold 64 words, so their enables drop in the upper
  // half of the address range and each element still visits their words
  // in march order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= ADDRESS_FIRST;
      pattern   <= 1'b0;
    end else begin
      bist_ce   <= issue;
      bist_we   <= issue && !read_step;
      bist_wen  <= issue && !read_step && !address[6];
      bist_ren  <= issue && read_step && !address[6];
      bist_addr <= address;
      pattern   <= pattern_next;
    end
  end

  assign bist_wdata = {64{pattern}};

  // ---------------------------------------------------------------
  // comparators
  // ---------------------------------------------------------------
  // Read data is valid in the cycle after the read command, and the
  // per-macro mismatch is registered once more before it is folded into
  // the fail flags to keep the macro output path short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_single <= 1'b0;
      compare_dual   <= 1'b0;
      compare_value  <= 1'b0;
      check_pending  <= 1'b0;
    end else begin
      compare_single <= bist_ce && !bist_we;
      compare_dual   <= bist_ren;
      compare_value  <= pattern;
      check_pending  <= compare_single || compare_dual;
    end
  end

  always_comb begin
    for (int index = 0; index < MACROS; index++) begin
      compare_enable[index] = (index < BIST_MDATA0) ? compare_single : compare_dual;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int index = 0; index < MACROS; index++) begin
        mismatch[index] <= compare_enable[index] && (bist_rdata[index] != {64{compare_value}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= '0;
    else if (start_rise)
      fail <= '0;
    else
      fail <= fail | mismatch;
  end

  assign pipeline_busy = bist_ce || compare_single || compare_dual || check_pending;

  // ---------------------------------------------------------------
  // results
  // ---------------------------------------------------------------
  // Pass is written one cycle ahead of done, so a reader that samples
  // done through its own synchronizer never sees a stale pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= '0;
      mbist_pass <= '0;
    end else if (start_rise || abort) begin
      mbist_done <= '0;
      mbist_pass <= '0;
    end else if (state == DRAIN && !pipeline_busy) begin
      mbist_pass <= select & ~fail;
    end else if (state == REPORT) begin
      mbist_done <= select;
    end
  end

endmodule
