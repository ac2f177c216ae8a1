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
  localparam int WORDS       = lce_pkg::WORDS;
  localparam int PASSES      = WORDS / LANES;
  localparam int FIRST_LANE  = (PASSES == 1) ? 1 : 0;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS      = LANES / GROUP_LANES;

  // A lane keeps the lower 16 bits of its delta and classifies the upper
  // half of its word against the base, which is all that the range checks
  // and the packing need.
  typedef struct packed {
    logic [15:0] low;
    logic        borrow;
    logic        high_equal;
    logic        high_up;
    logic        high_down;
  } lane_result_t;

  // ------------------------------------------------------------------
  // stage control
  // ------------------------------------------------------------------
  // Each stage moves when the next one is empty or moving, so a stalled
  // output holds only the lines behind it that cannot move.
  logic first_valid;
  logic c1_valid;
  logic c2_valid;
  logic c3_move;
  logic c2_accept;
  logic c2_load;
  logic c3_load;
  logic in_fire;
  logic lane_enable;

  assign c3_move = ~out_valid | out_ready;
  assign c2_accept = ~c2_valid | c3_move;
  assign c2_load = c1_valid & c2_accept;
  assign c3_load = c2_valid & c3_move;
  assign in_fire = in_valid & in_ready;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (PASSES == 1) begin
        c1_valid <= in_fire | (c1_valid & ~c2_accept);
      end else begin
        c1_valid <= first_valid | (c1_valid & ~c2_accept);
      end
      if (c2_accept) begin
        c2_valid <= c1_valid;
      end
      if (c3_move) begin
        out_valid <= c2_valid;
      end
    end
  end

  // The second pass always follows the first in the next cycle, so a line
  // in its first pass blocks the input.
  if (PASSES == 1) begin : g_control_full
    assign first_valid = 1'b0;
    assign in_ready = ~c1_valid | c2_accept;
    assign lane_enable = in_fire;
  end else begin : g_control_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
      end else begin
        first_valid <= in_fire;
      end
    end

    assign in_ready = ~first_valid & (~c1_valid | c2_accept);
    assign lane_enable = in_fire | first_valid;
  end

  // ------------------------------------------------------------------
  // clock gates
  // ------------------------------------------------------------------
  logic c1_line_clk;
  logic c1_lane_clk;
  logic c2_clk;
  logic c3_clk;

  lce_clock_gate u_cg_c1_line (
    .clk     (clk),
    .en      (in_fire),
    .test_en (scan_en),
    .gclk    (c1_line_clk)
  );

  lce_clock_gate u_cg_c1_lane (
    .clk     (clk),
    .en      (lane_enable),
    .test_en (scan_en),
    .gclk    (c1_lane_clk)
  );

  lce_clock_gate u_cg_c2 (
    .clk     (clk),
    .en      (c2_load),
    .test_en (scan_en),
    .gclk    (c2_clk)
  );

  lce_clock_gate u_cg_c3 (
    .clk     (clk),
    .en      (c3_load),
    .test_en (scan_en),
    .gclk    (c3_clk)
  );

  // ------------------------------------------------------------------
  // C1: line, enables and tag
  // ------------------------------------------------------------------
  logic [1023:0]    c1_line;
  logic [3:0]       c1_enable;
  logic [TAG_W-1:0] c1_tag;
  logic             c1_base_zero;

  always_ff @(posedge c1_line_clk) begin
    c1_line <= in_line;
    c1_enable <= in_enable;
    c1_tag <= in_tag;
    c1_base_zero <= ~|in_line[31:0];
  end

  // ------------------------------------------------------------------
  // C1: lane operands
  // ------------------------------------------------------------------
  logic [31:0] lane_word [FIRST_LANE:LANES-1];
  logic [31:0] lane_base [FIRST_LANE:LANES-1];

  if (PASSES == 1) begin : g_operand_full
    for (genvar lane = FIRST_LANE; lane < LANES; lane++) begin : g_lane
      assign lane_word[lane] = in_line[32*lane +: 32];
      assign lane_base[lane] = in_line[31:0];
    end
  end else begin : g_operand_half
    // Every lane and every base copy has two copies of the pass select,
    // one for each side of its operand mux, so that each copy drives 32
    // gates. Synthesis must not merge the copies back, because one select
    // would fan out to the whole half line.
    logic [1:0][LANES-1:0]  lane_second;
    logic [1:0][GROUPS-1:0] base_second;
    logic [31:0]            group_base [GROUPS];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_select
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_second[0][lane] <= 1'b0;
          lane_second[1][lane] <= 1'b0;
        end else begin
          lane_second[0][lane] <= in_fire;
          lane_second[1][lane] <= in_fire;
        end
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_base_select
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          base_second[0][group] <= 1'b0;
          base_second[1][group] <= 1'b0;
        end else begin
          base_second[0][group] <= in_fire;
          base_second[1][group] <= in_fire;
        end
      end

      assign group_base[group] = ({32{~base_second[0][group]}} & in_line[31:0])
                               | ({32{base_second[1][group]}} & c1_line[31:0]);
    end

    // second pass reads the upper half of the captured line
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_word[lane] = ({32{~lane_second[0][lane]}} & in_line[32*lane +: 32])
                             | ({32{lane_second[1][lane]}} & c1_line[32*(lane+LANES) +: 32]);
      assign lane_base[lane] = group_base[lane/GROUP_LANES];
    end
  end

  // ------------------------------------------------------------------
  // C1: lane subtract and upper-half compare
  // ------------------------------------------------------------------
  // The upper half of word - base is 0 or -1 exactly when the upper half
  // of the word equals that of the base, plus one or minus one, as the
  // borrow and bit 15 of the lower difference say. Base plus one flips
  // the bits above the trailing ones and base minus one those above the
  // trailing zeros, so both compares are plain masks.
  lane_result_t lane_result [FIRST_LANE:LANES-1];
  lane_result_t c1_lane     [FIRST_LANE:LANES-1];

  for (genvar lane = FIRST_LANE; lane < LANES; lane++) begin : g_subtract
    logic [16:0] low_difference;
    logic [15:0] high_flip;
    logic [15:0] up_mask;
    logic [15:0] down_mask;

    assign low_difference = {1'b0, lane_word[lane][15:0]} - {1'b0, lane_base[lane][15:0]};
    assign high_flip = lane_word[lane][31:16] ^ lane_base[lane][31:16];
    assign up_mask[0] = 1'b1;
    assign down_mask[0] = 1'b1;

    for (genvar bit_index = 1; bit_index < 16; bit_index++) begin : g_mask
      assign up_mask[bit_index] = &lane_base[lane][16 +: bit_index];
      assign down_mask[bit_index] = ~|lane_base[lane][16 +: bit_index];
    end

    assign lane_result[lane] = {low_difference[15:0],
                                low_difference[16],
                                ~|high_flip,
                                &(high_flip ~^ up_mask),
                                &(high_flip ~^ down_mask)};

    always_ff @(posedge c1_lane_clk) begin
      c1_lane[lane] <= lane_result[lane];
    end
  end

  // ------------------------------------------------------------------
  // C2: range checks
  // ------------------------------------------------------------------
  logic [LANES-1:FIRST_LANE] lane_fit8;
  logic [LANES-1:FIRST_LANE] lane_fit16;
  logic [LANES-1:FIRST_LANE] lane_equal;
  logic                      pass_fit8;
  logic                      pass_fit16;
  logic                      pass_equal;
  logic                      line_fit8;
  logic                      line_fit16;
  logic                      line_equal;
  logic [15:0]               lane_low [FIRST_LANE:LANES-1];
  logic [15:0]               word_low [1:WORDS-1];

  for (genvar lane = FIRST_LANE; lane < LANES; lane++) begin : g_check
    lane_result_t result;
    logic         sign;
    logic [8:0]   middle;

    assign result = c1_lane[lane];
    assign lane_low[lane] = result.low;
    assign sign = result.low[15];
    assign middle = result.low[15:7];
    assign lane_fit16[lane] = (result.high_equal & (result.borrow ~^ sign))
                            | (result.high_up & result.borrow & ~sign)
                            | (result.high_down & ~result.borrow & sign);
    assign lane_fit8[lane] = lane_fit16[lane] & ((&middle) | ~(|middle));
    assign lane_equal[lane] = result.high_equal & ~|result.low;
  end

  // reduce over the lanes
  assign pass_fit8 = &lane_fit8;
  assign pass_fit16 = &lane_fit16;
  assign pass_equal = &lane_equal;

  if (PASSES == 1) begin : g_reduce_full
    assign line_fit8 = pass_fit8;
    assign line_fit16 = pass_fit16;
    assign line_equal = pass_equal;

    for (genvar word = 1; word < WORDS; word++) begin : g_word
      assign word_low[word] = lane_low[word];
    end
  end else begin : g_reduce_half
    logic        first_clk;
    logic        first_fit8;
    logic        first_fit16;
    logic        first_equal;
    logic [15:0] first_low [1:LANES-1];

    lce_clock_gate u_cg_first (
      .clk     (clk),
      .en      (first_valid),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    // first-pass results, held until the line moves on to C2
    always_ff @(posedge first_clk) begin
      first_fit8 <= pass_fit8;
      first_fit16 <= pass_fit16;
      first_equal <= pass_equal;
    end

    for (genvar word = 1; word < LANES; word++) begin : g_first
      always_ff @(posedge first_clk) begin
        first_low[word] <= lane_low[word];
      end

      assign word_low[word] = first_low[word];
      assign word_low[word+LANES] = lane_low[word];
    end

    assign word_low[LANES] = lane_low[0];
    assign line_fit8 = first_fit8 & pass_fit8;
    assign line_fit16 = first_fit16 & pass_fit16;
    assign line_equal = first_equal & pass_equal;
  end

  // ------------------------------------------------------------------
  // C2: encoding choice
  // ------------------------------------------------------------------
  logic line_zero;
  logic take_zero;
  logic take_repeat;
  logic take_bd8;
  logic take_bd16;

  // fewest sectors among the enabled encodings
  assign line_zero = c1_base_zero & line_equal;
  assign take_zero = c1_enable[lce_pkg::ENABLE_ZERO] & line_zero;
  assign take_repeat = c1_enable[lce_pkg::ENABLE_REPEAT] & line_equal & ~take_zero;
  assign take_bd8 = c1_enable[lce_pkg::ENABLE_BD8] & line_fit8 & ~take_zero & ~take_repeat;
  assign take_bd16 = c1_enable[lce_pkg::ENABLE_BD16] & line_fit16 & ~take_zero & ~take_repeat & ~take_bd8;

  // ------------------------------------------------------------------
  // C2 register
  // ------------------------------------------------------------------
  // The kit's flip-flops have only an inverting output, so a register that
  // copies another register or drives a port would need an inverter on
  // every bit. The C2 line, deltas and tag and the sector register are
  // held inverted instead, and the logic around them absorbs the inversion.
  logic [1023:0]    c2_line_inverted;
  logic [15:0]      c2_low_inverted [1:WORDS-1];
  logic [3:0]       c2_code;
  logic [2:0]       c2_sectors;
  logic [TAG_W-1:0] c2_tag_inverted;

  always_ff @(posedge c2_clk) begin
    c2_line_inverted <= ~c1_line;
    c2_tag_inverted <= ~c1_tag;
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

  // The pack selects are copied for every four words, so that each copy
  // drives the pack muxes of one group of strips. Synthesis must not merge
  // the copies back, because one select would span the whole line.
  localparam int PACK_GROUPS = WORDS / 4;

  logic [PACK_GROUPS-1:0] c2_pick_raw;
  logic [PACK_GROUPS-1:0] c2_pick_bd8;
  logic [PACK_GROUPS-1:0] c2_pick_bd16;

  for (genvar group = 0; group < PACK_GROUPS; group++) begin : g_c2_pick
    (* keep *)
    always_ff @(posedge c2_clk) begin
      c2_pick_bd8[group] <= take_bd8;
      c2_pick_bd16[group] <= take_bd16;
      c2_pick_raw[group] <= ~take_repeat & ~take_bd8 & ~take_bd16;
    end
  end

  for (genvar word = 1; word < WORDS; word++) begin : g_c2_low
    always_ff @(posedge c2_clk) begin
      c2_low_inverted[word] <= ~word_low[word];
    end
  end

  // ------------------------------------------------------------------
  // C3: pack into sectors
  // ------------------------------------------------------------------
  // A zero line takes the raw path, which then carries only zeros.
  logic [1023:0] packed_line;
  logic [1023:0] sector_inverted;

  for (genvar byte_index = 0; byte_index < 128; byte_index++) begin : g_pack
    localparam int GROUP = byte_index / 16;

    logic [7:0] raw_byte;

    assign raw_byte = ~c2_line_inverted[8*byte_index +: 8];

    if (byte_index < 4) begin : g_base
      assign packed_line[8*byte_index +: 8] = raw_byte;
    end else if (byte_index < 35) begin : g_bd8_bd16
      logic [7:0] bd8_byte;
      logic [7:0] bd16_byte;

      assign bd8_byte = ~c2_low_inverted[byte_index-3][7:0];
      assign bd16_byte = ~c2_low_inverted[(byte_index-4)/2+1][8*(byte_index%2) +: 8];
      assign packed_line[8*byte_index +: 8] = ({8{c2_pick_raw[GROUP]}} & raw_byte)
                                            | ({8{c2_pick_bd8[GROUP]}} & bd8_byte)
                                            | ({8{c2_pick_bd16[GROUP]}} & bd16_byte);
    end else if (byte_index < 66) begin : g_bd16
      logic [7:0] bd16_byte;

      assign bd16_byte = ~c2_low_inverted[(byte_index-4)/2+1][8*(byte_index%2) +: 8];
      assign packed_line[8*byte_index +: 8] = ({8{c2_pick_raw[GROUP]}} & raw_byte)
                                            | ({8{c2_pick_bd16[GROUP]}} & bd16_byte);
    end else begin : g_raw
      assign packed_line[8*byte_index +: 8] = {8{c2_pick_raw[GROUP]}} & raw_byte;
    end
  end

  // sector register
  always_ff @(posedge c3_clk) begin
    sector_inverted <= ~packed_line;
    out_code <= c2_code;
    out_sectors <= c2_sectors;
    out_tag <= ~c2_tag_inverted;
  end

  assign out_data = ~sector_inverted;

endmodule
