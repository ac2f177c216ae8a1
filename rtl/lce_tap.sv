// ------------------------------------------------------------------
// lce_tap.sv   IEEE 1149.1 test access port with MBIST registers
// ------------------------------------------------------------------
module lce_tap
  import lce_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tap_tms,
  input  logic              tap_tdi,
  output logic              tap_tdo,
  output logic              tap_tdo_en,

  // MBIST engine
  output logic              mbist_start,
  output logic [MACROS-1:0] mbist_select,
  input  logic [MACROS-1:0] mbist_done,
  input  logic [MACROS-1:0] mbist_pass
);

  // ---------------------------------------------------------------
  // instructions and registers
  // ---------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h01CE0001;

  localparam int CTRL_BITS   = MACROS + 1;
  localparam int STATUS_BITS = 2 * MACROS;

  // state codes as commonly listed with the standard
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0]           state;
  logic [3:0]           state_next;
  logic [3:0]           ir_shift;
  logic [3:0]           instruction;
  logic [31:0]          dr_shift;
  logic [CTRL_BITS-1:0] control;
  logic [MACROS-1:0]    done_sync;
  logic [MACROS-1:0]    pass_sync;

  // ---------------------------------------------------------------
  // controller
  // ---------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // ---------------------------------------------------------------
  // instruction register
  // ---------------------------------------------------------------
  // The instruction and the MBIST_CTRL update stage load on the rising
  // edge that leaves Update-IR or Update-DR, half a period after the
  // falling edge the standard names. Nothing reads them in between.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // ---------------------------------------------------------------
  // data registers
  // ---------------------------------------------------------------
  // One shift register serves every data register. Each instruction
  // shifts in at its own length, and BYPASS and the unused codes use
  // bit 0 alone.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= 32'(control);
        IR_MBIST_STATUS: dr_shift <= 32'({pass_sync, done_sync});
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_MBIST_CTRL:   dr_shift[CTRL_BITS-1:0] <= {tap_tdi, dr_shift[CTRL_BITS-1:1]};
        IR_MBIST_STATUS: dr_shift[STATUS_BITS-1:0] <= {tap_tdi, dr_shift[STATUS_BITS-1:1]};
        default:         dr_shift[0] <= tap_tdi;
      endcase
    end
  end

  // MBIST_CTRL update stage
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      control <= '0;
    else if (state == TEST_LOGIC_RESET)
      control <= '0;
    else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL)
      control <= dr_shift[CTRL_BITS-1:0];
  end

  assign mbist_start  = control[0];
  assign mbist_select = control[CTRL_BITS-1:1];

  // MBIST_STATUS crossing from the core clock
  lce_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_pass, mbist_done}),
    .q     ({pass_sync, done_sync})
  );

  // ---------------------------------------------------------------
  // test data out, falling edge
  // ---------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo    <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tap_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
