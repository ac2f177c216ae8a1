// ------------------------------------------------------------------
// lce_compressor.sv   line compressor with four encodings
// ------------------------------------------------------------------
module lce_compressor #(
  parameter int LANES = 32,
  parameter int TAG_W = 48
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [1023:0]     in_line,
  input  logic [3:0]        in_enable,
  input  logic [TAG_W-1:0]  in_tag,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [3:0]        out_code,
  output logic [2:0]        out_sectors,
  output logic [1023:0]     out_data,
  output logic [TAG_W-1:0]  out_tag
);

  // At 32 lanes word 0 is the base and needs no lane. At 16 lanes lane 0
  // takes word 0 in the first pass and word 16 in the second.
  localparam int PASSES     = lce_pkg::WORDS / LANES;
  localparam int FIRST_LANE = (PASSES == 1) ? 1 : 0;

  // ------------------------------------------------------------------
  // pipeline control
  // ------------------------------------------------------------------
  logic advance;
  logic in_fire;
  logic first_valid;
  logic c1_valid;
  logic c2_valid;
  logic c1_line_enable;
  logic c1_delta_enable;
  logic c2_enable;
  logic c3_enable;

  assign advance = ~out_valid | out_ready;
  assign in_ready = advance & ~first_valid;
  assign in_fire = in_valid & in_ready;

  assign c1_line_enable = in_fire;
  assign c1_delta_enable = in_fire | (advance & first_valid);
  assign c2_enable = advance & c1_valid;
  assign c3_enable = advance & c2_valid;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      if (PASSES == 1) begin
        first_valid <= 1'b0;
        c1_valid <= in_fire;
      end else begin
        first_valid <= in_fire;
        c1_valid <= first_valid;
      end
      c2_valid <= c1_valid;
      out_valid <= c2_valid;
    end
  end

  // ------------------------------------------------------------------
  // clock gates
  // ------------------------------------------------------------------
  logic c1_line_clk;
  logic c1_delta_clk;
  logic c2_clk;
  logic c3_clk;

  lce_clock_gate u_cg_c1_line (
    .clk     (clk),
    .en      (c1_line_enable),
    .test_en (scan_en),
    .gclk    (c1_line_clk)
  );

  lce_clock_gate u_cg_c1_delta (
    .clk     (clk),
    .en      (c1_delta_enable),
    .test_en (scan_en),
    .gclk    (c1_delta_clk)
  );

  lce_clock_gate u_cg_c2 (
    .clk     (clk),
    .en      (c2_enable),
    .test_en (scan_en),
    .gclk    (c2_clk)
  );

  lce_clock_gate u_cg_c3 (
    .clk     (clk),
    .en      (c3_enable),
    .test_en (scan_en),
    .gclk    (c3_clk)
  );

  // ------------------------------------------------------------------
  // C1: subtract from base
  // ------------------------------------------------------------------
  logic [1023:0]    c1_line;
  logic [3:0]       c1_enable;
  logic [TAG_W-1:0] c1_tag;
  logic             c1_base_zero;
  logic [31:0]      lane_base;
  logic [31:0]      lane_word  [FIRST_LANE:LANES-1];
  logic [31:0]      lane_delta [FIRST_LANE:LANES-1];
  logic [31:0]      c1_delta   [FIRST_LANE:LANES-1];

  // line, enables and tag
  always_ff @(posedge c1_line_clk) begin
    c1_line <= in_line;
    c1_enable <= in_enable;
    c1_tag <= in_tag;
    c1_base_zero <= ~|in_line[31:0];
  end

  // lane operands
  if (PASSES == 1) begin : g_operand_full
    assign lane_base = in_line[31:0];
    for (genvar lane = FIRST_LANE; lane < LANES; lane++) begin : g_lane
      assign lane_word[lane] = in_line[32*lane +: 32];
    end
  end else begin : g_operand_half
    // second pass reads the upper half of the captured line
    assign lane_base = first_valid ? c1_line[31:0] : in_line[31:0];
    for (genvar lane = FIRST_LANE; lane < LANES; lane++) begin : g_lane
      assign lane_word[lane] = first_valid ? c1_line[32*(lane+LANES) +: 32] : in_line[32*lane +: 32];
    end
  end

  // lane subtractors
  for (genvar lane = FIRST_LANE; lane < LANES; lane++) begin : g_subtract
    assign lane_delta[lane] = lane_word[lane] - lane_base;

    always_ff @(posedge c1_delta_clk) begin
      c1_delta[lane] <= lane_delta[lane];
    end
  end

  // ------------------------------------------------------------------
  // C2: range checks and encoding choice
  // ------------------------------------------------------------------
  logic [15:0]               c2_delta [1:lce_pkg::WORDS-1];
  logic [LANES-1:FIRST_LANE] lane_fit8;
  logic [LANES-1:FIRST_LANE] lane_fit16;
  logic [LANES-1:FIRST_LANE] lane_equal;
  logic                      pass_fit8;
  logic                      pass_fit16;
  logic                      pass_equal;
  logic                      line_fit8;
  logic                      line_fit16;
  logic                      line_equal;
  logic                      line_zero;
  logic                      take_zero;
  logic                      take_repeat;
  logic                      take_bd8;
  logic                      take_bd16;

  // per-lane checks
  for (genvar lane = FIRST_LANE; lane < LANES; lane++) begin : g_check
    logic [24:0] high8;
    logic [16:0] high16;

    assign high8 = c1_delta[lane][31:7];
    assign high16 = c1_delta[lane][31:15];
    assign lane_fit8[lane] = (&high8) | ~(|high8);
    assign lane_fit16[lane] = (&high16) | ~(|high16);
    assign lane_equal[lane] = ~(|c1_delta[lane]);
  end

  // reduce over the lanes
  assign pass_fit8 = &lane_fit8;
  assign pass_fit16 = &lane_fit16;
  assign pass_equal = &lane_equal;

  if (PASSES == 1) begin : g_reduce_full
    assign line_fit8 = pass_fit8;
    assign line_fit16 = pass_fit16;
    assign line_equal = pass_equal;
  end else begin : g_reduce_half
    logic first_enable;
    logic first_clk;
    logic first_fit8;
    logic first_fit16;
    logic first_equal;

    assign first_enable = advance & first_valid;

    lce_clock_gate u_cg_first (
      .clk     (clk),
      .en      (first_enable),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    // first-pass flags and lower delta half
    always_ff @(posedge first_clk) begin
      first_fit8 <= pass_fit8;
      first_fit16 <= pass_fit16;
      first_equal <= pass_equal;
    end

    // The lower half is loaded in the first-pass cycle, which is also the
    // cycle in which C3 takes the previous line, so no line is overwritten.
    for (genvar word = 1; word < LANES; word++) begin : g_lower
      logic [15:0] delta_half;

      always_ff @(posedge first_clk) begin
        delta_half <= c1_delta[word][15:0];
      end

      assign c2_delta[word] = delta_half;
    end

    assign line_fit8 = first_fit8 & pass_fit8;
    assign line_fit16 = first_fit16 & pass_fit16;
    assign line_equal = first_equal & pass_equal;
  end

  assign line_zero = c1_base_zero & line_equal;

  // fewest sectors among the enabled encodings
  assign take_zero = c1_enable[lce_pkg::ENABLE_ZERO] & line_zero;
  assign take_repeat = c1_enable[lce_pkg::ENABLE_REPEAT] & line_equal & ~take_zero;
  assign take_bd8 = c1_enable[lce_pkg::ENABLE_BD8] & line_fit8 & ~take_zero & ~take_repeat;
  assign take_bd16 = c1_enable[lce_pkg::ENABLE_BD16] & line_fit16 & ~take_zero & ~take_repeat & ~take_bd8;

  // ------------------------------------------------------------------
  // C2 register
  // ------------------------------------------------------------------
  logic [1023:0]    c2_line;
  logic [3:0]       c2_code;
  logic [2:0]       c2_sectors;
  logic             c2_pick_raw;
  logic             c2_pick_bd8;
  logic             c2_pick_bd16;
  logic [TAG_W-1:0] c2_tag;

  always_ff @(posedge c2_clk) begin
    c2_line <= c1_line;
    c2_tag <= c1_tag;
    c2_pick_bd8 <= take_bd8;
    c2_pick_bd16 <= take_bd16;
    c2_pick_raw <= ~take_repeat & ~take_bd8 & ~take_bd16;
    if (take_zero) begin
      c2_code <= lce_pkg::CODE_ZERO;
      c2_sectors <= 3'd0;
    end else if (take_repeat) begin
      c2_code <= lce_pkg::CODE_REPEAT;
      c2_sectors <= 3'd1;
    end else if (take_bd8) begin
      c2_code <= lce_pkg::CODE_BD8;
      c2_sectors <= 3'd2;
    end else if (take_bd16) begin
      c2_code <= lce_pkg::CODE_BD16;
      c2_sectors <= 3'd3;
    end else begin
      c2_code <= lce_pkg::CODE_RAW;
      c2_sectors <= 3'd4;
    end
  end

  // delta halves
  if (PASSES == 1) begin : g_delta_full
    for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_word
      logic [15:0] delta_half;

      always_ff @(posedge c2_clk) begin
        delta_half <= c1_delta[word][15:0];
      end

      assign c2_delta[word] = delta_half;
    end
  end else begin : g_delta_upper
    for (genvar word = LANES; word < lce_pkg::WORDS; word++) begin : g_word
      logic [15:0] delta_half;

      always_ff @(posedge c2_clk) begin
        delta_half <= c1_delta[word-LANES][15:0];
      end

      assign c2_delta[word] = delta_half;
    end
  end

  // ------------------------------------------------------------------
  // C3: pack into sectors
  // ------------------------------------------------------------------
  // A zero line takes the raw path, which then carries only zeros.
  logic [1023:0] packed_line;

  for (genvar byte_index = 0; byte_index < 128; byte_index++) begin : g_pack
    logic [7:0] raw_byte;

    assign raw_byte = c2_line[8*byte_index +: 8];

    if (byte_index < 4) begin : g_base
      assign packed_line[8*byte_index +: 8] = raw_byte;
    end else if (byte_index < 35) begin : g_bd8_bd16
      logic [7:0] bd8_byte;
      logic [7:0] bd16_byte;

      assign bd8_byte = c2_delta[byte_index-3][7:0];
      assign bd16_byte = c2_delta[(byte_index-4)/2+1][8*(byte_index%2) +: 8];
      assign packed_line[8*byte_index +: 8] = ({8{c2_pick_raw}} & raw_byte)
                                            | ({8{c2_pick_bd8}} & bd8_byte)
                                            | ({8{c2_pick_bd16}} & bd16_byte);
    end else if (byte_index < 66) begin : g_bd16
      logic [7:0] bd16_byte;

      assign bd16_byte = c2_delta[(byte_index-4)/2+1][8*(byte_index%2) +: 8];
      assign packed_line[8*byte_index +: 8] = ({8{c2_pick_raw}} & raw_byte)
                                            | ({8{c2_pick_bd16}} & bd16_byte);
    end else begin : g_raw
      assign packed_line[8*byte_index +: 8] = {8{c2_pick_raw}} & raw_byte;
    end
  end

  // sector register
  always_ff @(posedge c3_clk) begin
    out_data <= packed_line;
    out_code <= c2_code;
    out_sectors <= c2_sectors;
    out_tag <= c2_tag;
  end

endmodule
