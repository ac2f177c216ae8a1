// ------------------------------------------------------------------
// lce_decompressor.sv   read return decoder with two sector buffers
// ------------------------------------------------------------------
module lce_decompressor (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          e_rr_valid,
  output logic          e_rr_ready,
  input  logic [511:0]  e_rr_data,
  input  logic [4:0]    e_rr_id,
  input  logic          e_rr_last,

  output logic [4:0]    ort_id,
  input  logic [3:0]    ort_code,
  input  logic          ort_meta,
  input  logic          ort_merge,
  input  logic [5:0]    ort_dest,

  output logic          line_valid,
  input  logic          line_ready,
  output logic [1023:0] line_data,
  output logic [4:0]    line_id,
  output logic          line_meta,
  output logic          line_merge,
  output logic [5:0]    line_dest
);

  // sector buffer states
  localparam logic [1:0] BUFFER_FREE  = 2'd0;
  localparam logic [1:0] BUFFER_FILL  = 2'd1;
  localparam logic [1:0] BUFFER_READY = 2'd2;
  localparam logic [1:0] BUFFER_SUM   = 2'd3;

  // ------------------------------------------------------------------
  // buffer control
  // ------------------------------------------------------------------
  // Buffers are filled and decoded in turn, so one fill pointer and one
  // decode pointer are enough. The buffer in the sum register is always
  // the one before the decode pointer.
  logic [1:0]    buffer_state      [2];
  logic [1:0]    buffer_state_next [2];
  logic [1023:0] buffer_data       [2];
  logic [4:0]    buffer_id         [2];
  logic          buffer_two_beat   [2];
  logic          two_beat_next     [2];
  logic          fill_select;
  logic          fill_select_next;
  logic          decode_select;
  logic          decode_select_next;
  logic          beat_fire;
  logic          beat_first;
  logic          beat_second;
  logic          return_done;
  logic          add_fire;
  logic          line_fire;
  logic          sum_valid;
  logic          ready_next;
  logic [1:0]    low_enable;
  logic [1:0]    high_enable;

  assign beat_fire = e_rr_valid & e_rr_ready;
  assign beat_first = beat_fire & (buffer_state[fill_select] == BUFFER_FREE);
  assign beat_second = beat_fire & (buffer_state[fill_select] == BUFFER_FILL);
  assign return_done = (beat_first & e_rr_last) | beat_second;
  assign line_fire = sum_valid & line_ready;
  assign add_fire = (buffer_state[decode_select] == BUFFER_READY) & (~sum_valid | line_ready);
  assign fill_select_next = fill_select ^ return_done;
  assign decode_select_next = decode_select ^ add_fire;

  for (genvar index = 0; index < 2; index++) begin : g_buffer_control
    logic load_low;
    logic load_high;
    logic take_sum;
    logic release_line;

    assign load_low = beat_first & (fill_select == index);
    assign load_high = beat_second & (fill_select == index);
    assign take_sum = add_fire & (decode_select == index);
    assign release_line = line_fire & (decode_select != index);
    assign low_enable[index] = load_low;
    assign high_enable[index] = load_high;
    // A free buffer is decoded only after a beat has filled it, so its width
    // may follow e_rr_last whether or not a beat arrives, which keeps
    // e_rr_valid off the width select copies.
    assign two_beat_next[index] = ((buffer_state[index] == BUFFER_FREE) && (fill_select == index)) ? ~e_rr_last : buffer_two_beat[index];

    always_comb begin
      buffer_state_next[index] = buffer_state[index];
      if (load_low) begin
        buffer_state_next[index] = e_rr_last ? BUFFER_READY : BUFFER_FILL;
      end
      if (load_high) begin
        buffer_state_next[index] = BUFFER_READY;
      end
      if (take_sum) begin
        buffer_state_next[index] = BUFFER_SUM;
      end
      if (release_line) begin
        buffer_state_next[index] = BUFFER_FREE;
      end
    end
  end

  // ready while the next buffer to fill is free or part-way filled
  assign ready_next = (buffer_state_next[fill_select_next] == BUFFER_FREE)
                    | (buffer_state_next[fill_select_next] == BUFFER_FILL);

  // The ready flop resets to 1 because both buffers are free. The top level
  // holds the port low while the synchronized reset is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      fill_select <= 1'b0;
      decode_select <= 1'b0;
      sum_valid <= 1'b0;
      e_rr_ready <= 1'b1;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
      fill_select <= fill_select_next;
      decode_select <= decode_select_next;
      sum_valid <= add_fire | (sum_valid & ~line_ready);
      e_rr_ready <= ready_next;
    end
  end

  // ------------------------------------------------------------------
  // sector buffers
  // ------------------------------------------------------------------
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic         low_clk;
    logic         high_clk;
    logic [511:0] low_data;
    logic [511:0] high_data;
    logic [4:0]   id;
    logic         two_beat;

    lce_clock_gate u_cg_low (
      .clk     (clk),
      .en      (low_enable[index]),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    lce_clock_gate u_cg_high (
      .clk     (clk),
      .en      (high_enable[index]),
      .test_en (scan_en),
      .gclk    (high_clk)
    );

    // first beat: sectors 0 and 1
    always_ff @(posedge low_clk) begin
      low_data <= e_rr_data;
      id <= e_rr_id;
      two_beat <= ~e_rr_last;
    end

    // second beat: sectors 2 and 3
    always_ff @(posedge high_clk) begin
      high_data <= e_rr_data;
    end

    assign buffer_data[index] = {high_data, low_data};
    assign buffer_id[index] = id;
    assign buffer_two_beat[index] = two_beat;
  end

  // ------------------------------------------------------------------
  // select copies
  // ------------------------------------------------------------------
  // The width selects of cycle 1 are copied for every two words, the
  // buffer select of the base for every word and the unpack selects of
  // cycle 2 for every four. The base select had one copy for every four
  // words until run 07's placed report showed its fan-out buffering at
  // the head of the adder (group_base_from -> sum_high_down, -91.3 ps). Synthesis must not merge the copies back,
  // because each select would otherwise fan out to the whole line.
  localparam int PAIRS  = lce_pkg::WORDS / 2;
  localparam int GROUPS = lce_pkg::WORDS / 4;

  logic [1:0][lce_pkg::WORDS-1:1] word_base_from;
  logic [1:0][PAIRS-1:0]  pair_delta8;
  logic [1:0][PAIRS-1:0]  pair_delta16;

  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_base_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_base_from[0][word] <= 1'b1;
        word_base_from[1][word] <= 1'b0;
      end else begin
        word_base_from[0][word] <= ~decode_select_next;
        word_base_from[1][word] <= decode_select_next;
      end
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_width_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_delta8[0][pair] <= 1'b0;
        pair_delta8[1][pair] <= 1'b0;
        pair_delta16[0][pair] <= 1'b0;
        pair_delta16[1][pair] <= 1'b0;
      end else begin
        pair_delta8[0][pair] <= ~decode_select_next & ~two_beat_next[0];
        pair_delta8[1][pair] <= decode_select_next & ~two_beat_next[1];
        pair_delta16[0][pair] <= ~decode_select_next & two_beat_next[0];
        pair_delta16[1][pair] <= decode_select_next & two_beat_next[1];
      end
    end
  end

  // ------------------------------------------------------------------
  // cycle 1: base plus delta
  // ------------------------------------------------------------------
  // The delta width follows the beat count: base-delta 8 returns one beat
  // and base-delta 16 two, so the ORT lookup stays out of the adder path.
  // A sign-extended delta moves the upper half of the base by at most one,
  // so each lane adds 16 bits and only records whether the upper half is
  // the base's own, one up or one down. Cycle 2 picks the upper half.
  logic [31:0] base;
  logic [15:0] base_low   [1:lce_pkg::WORDS-1];
  logic [15:0] low_sum    [1:lce_pkg::WORDS-1];
  logic        high_up    [1:lce_pkg::WORDS-1];
  logic        high_down  [1:lce_pkg::WORDS-1];
  logic        high_keep  [1:lce_pkg::WORDS-1];

  assign base = decode_select ? buffer_data[1][31:0] : buffer_data[0][31:0];
  assign ort_id = decode_select ? buffer_id[1] : buffer_id[0];

  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_base
    assign base_low[word] = ({16{word_base_from[0][word]}} & buffer_data[0][15:0])
                          | ({16{word_base_from[1][word]}} & buffer_data[1][15:0]);
  end

  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_adder
    localparam int PAIR  = word / 2;

    logic [15:0] delta_option [2];
    logic [15:0] delta;
    logic [16:0] sum;

    for (genvar index = 0; index < 2; index++) begin : g_option
      logic [7:0]  delta8;
      logic [15:0] delta16;

      assign delta8 = buffer_data[index][8*(word+3) +: 8];
      assign delta16 = buffer_data[index][16*(word+1) +: 16];
      assign delta_option[index] = ({16{pair_delta16[index][PAIR]}} & delta16)
                                 | ({16{pair_delta8[index][PAIR]}} & {{8{delta8[7]}}, delta8});
    end

    assign delta = delta_option[0] | delta_option[1];
    assign sum = {1'b0, base_low[word]} + {1'b0, delta};
    assign low_sum[word] = sum[15:0];
    assign high_up[word] = sum[16] & ~delta[15];
    assign high_down[word] = ~sum[16] & delta[15];
    assign high_keep[word] = sum[16] ~^ delta[15];
  end

  // ------------------------------------------------------------------
  // sum register
  // ------------------------------------------------------------------
  logic                   sum_clk;
  logic                   pick_sum;
  logic                   pick_repeat;
  logic                   pick_raw;
  logic [31:0]            sum_base;
  logic [15:0]            sum_base_up;
  logic [15:0]            sum_base_down;
  logic [15:0]            sum_low       [1:lce_pkg::WORDS-1];
  logic                   sum_high_up   [1:lce_pkg::WORDS-1];
  logic                   sum_high_down [1:lce_pkg::WORDS-1];
  logic                   sum_high_keep [1:lce_pkg::WORDS-1];
  logic [GROUPS-1:0]      sum_pick_sum;
  logic [GROUPS-1:0]      sum_pick_repeat;
  logic [1:0][GROUPS-1:0] sum_pick_raw;

  assign pick_sum = ~ort_meta & ((ort_code == lce_pkg::CODE_BD8) | (ort_code == lce_pkg::CODE_BD16));
  assign pick_repeat = ~ort_meta & (ort_code == lce_pkg::CODE_REPEAT);
  assign pick_raw = ~pick_sum & ~pick_repeat;

  lce_clock_gate u_cg_sum (
    .clk     (clk),
    .en      (add_fire),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  // The line's destination is read from the ORT with its code and held
  // here, so the hand-off to the west staging or a merge register does
  // not wait for a table read behind the line id.
  always_ff @(posedge sum_clk) begin
    sum_base <= base;
    sum_base_up <= base[31:16] + 16'd1;
    sum_base_down <= base[31:16] - 16'd1;
    line_id <= ort_id;
    line_meta <= ort_meta;
    line_merge <= ort_merge;
    line_dest <= ort_dest;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_pick
    (* keep *)
    always_ff @(posedge sum_clk) begin
      sum_pick_sum[group] <= pick_sum;
      sum_pick_repeat[group] <= pick_repeat;
      sum_pick_raw[0][group] <= pick_raw & ~decode_select;
      sum_pick_raw[1][group] <= pick_raw & decode_select;
    end
  end

  // A repeated value keeps the base's upper half in every word.
  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_sum
    always_ff @(posedge sum_clk) begin
      sum_low[word] <= low_sum[word];
      sum_high_up[word] <= pick_sum & high_up[word];
      sum_high_down[word] <= pick_sum & high_down[word];
      sum_high_keep[word] <= (pick_sum & high_keep[word]) | pick_repeat;
    end
  end

  // ------------------------------------------------------------------
  // cycle 2: unpack
  // ------------------------------------------------------------------
  // Raw lines and metadata fills are read from their sector buffer, which
  // stays taken until the line is handed over.
  assign line_valid = sum_valid;
  assign line_data[31:0] = sum_base;

  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_unpack
    localparam int GROUP = word / 4;

    logic [31:0] raw_word [2];

    assign raw_word[0] = buffer_data[0][32*word +: 32];
    assign raw_word[1] = buffer_data[1][32*word +: 32];
    assign line_data[32*word +: 16] = ({16{sum_pick_sum[GROUP]}} & sum_low[word])
                                    | ({16{sum_pick_repeat[GROUP]}} & sum_base[15:0])
                                    | ({16{sum_pick_raw[0][GROUP]}} & raw_word[0][15:0])
                                    | ({16{sum_pick_raw[1][GROUP]}} & raw_word[1][15:0]);
    assign line_data[32*word+16 +: 16] = ({16{sum_high_up[word]}} & sum_base_up)
                                       | ({16{sum_high_down[word]}} & sum_base_down)
                                       | ({16{sum_high_keep[word]}} & sum_base[31:16])
                                       | ({16{sum_pick_raw[0][GROUP]}} & raw_word[0][31:16])
                                       | ({16{sum_pick_raw[1][GROUP]}} & raw_word[1][31:16]);
  end

endmodule
