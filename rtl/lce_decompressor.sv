// ------------------------------------------------------------------
// lce_decompressor.sv   read return decoder with two line buffers
// ------------------------------------------------------------------
module lce_decompressor (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          e_rr_valid,
  output logic          e_rr_ready,
  input  logic [1023:0] e_rr_data,
  input  logic [4:0]    e_rr_id,

  output logic [4:0]    ort_id,
  input  logic [3:0]    ort_code,
  input  logic          ort_meta,
  input  logic          ort_merge,
  input  logic [5:0]    ort_dest,
  input  logic [31:0]   ort_kind_meta,
  input  logic [31:0]   ort_kind_merge,

  // consumers that can take a line
  input  logic          read_room,
  input  logic          merge_room,
  output logic          read_waiting,
  output logic [1:0]    reads_held,
  output logic          read_taken,

  output logic          line_valid,
  input  logic          line_ready,
  output logic [1023:0] line_data,
  output logic [4:0]    line_id,
  output logic          line_meta,
  output logic          line_merge,
  output logic [5:0]    line_dest
);

  // ------------------------------------------------------------------
  // buffer control
  // ------------------------------------------------------------------
  // A line is decoded only when its consumer can take it, so a read return
  // that waits for the west port stays in its buffer and an old line for
  // the merge buffer passes it. The oldest line goes first otherwise. The
  // buffer to decode is chosen a cycle ahead, because the adders take
  // their inputs through registered select copies, and the choice is
  // checked again in the decode cycle.
  logic [1:0]    buffer_full;
  logic [1:0]    buffer_full_next;
  logic [1023:0] buffer_data [2];
  logic [4:0]    buffer_id   [2];
  logic [1:0]    buffer_read;
  logic [1:0]    buffer_merge;
  logic [1:0]    buffer_go;
  logic          older;
  logic          older_next;
  logic          fill_select;
  logic          fill_select_next;
  logic          decode_select;
  logic          decode_select_next;
  logic          beat_fire;
  logic          add_fire;
  logic          line_fire;
  logic          sum_valid;
  logic          sum_read;
  logic          sum_merge;
  logic          read_go;
  logic          merge_go;
  logic          older_blocked;
  logic [1:0]    load_enable;
  logic [1:0]    take_sum;

  assign beat_fire = e_rr_valid & e_rr_ready;
  assign line_fire = sum_valid & line_ready;
  assign sum_read = sum_valid & ~line_meta & ~line_merge;
  assign sum_merge = sum_valid & line_merge;

  // A consumer that takes a line in this cycle is not counted on for the
  // next one.
  assign read_go = read_room & ~sum_read;
  assign merge_go = merge_room & ~sum_merge;

  for (genvar index = 0; index < 2; index++) begin : g_buffer_control
    assign buffer_merge[index] = ort_kind_merge[buffer_id[index]];
    assign buffer_read[index] = ~ort_kind_meta[buffer_id[index]] & ~buffer_merge[index];
    assign buffer_go[index] = buffer_full[index] & (buffer_read[index] ? read_go : (~buffer_merge[index] | merge_go));
    assign load_enable[index] = beat_fire & (fill_select == index);
    assign take_sum[index] = add_fire & (decode_select == index);
    assign buffer_full_next[index] = load_enable[index] | (buffer_full[index] & ~take_sum[index]);
  end

  assign add_fire = buffer_go[decode_select] & (~sum_valid | line_ready);
  assign read_waiting = |(buffer_full & buffer_read);
  assign reads_held = {1'b0, buffer_full[0] & buffer_read[0]} + {1'b0, buffer_full[1] & buffer_read[1]};

  // A read beat is counted a cycle after it was taken, from the buffer it
  // went into, to keep the e_rr inputs off the pacing counter.
  logic beat_taken;
  logic beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_taken <= 1'b0;
    else
      beat_taken <= beat_fire;
  end

  always_ff @(posedge clk) begin
    beat_index <= fill_select;
  end

  assign read_taken = beat_taken & buffer_read[beat_index];
  assign fill_select_next = buffer_full_next[0];
  assign older_next = (buffer_full_next[0] & buffer_full_next[1]) ? (load_enable[0] ? 1'b1 : (load_enable[1] ? 1'b0 : older))
                                                                : buffer_full_next[1];

  // The older line is passed over when it waits for its consumer and the
  // other buffer holds a line. A read does not pass a held read once its
  // kind is known, because the select is set a cycle ahead while the west
  // staging is full, and a stream of reads through one buffer would
  // otherwise keep the read in the other waiting. The pass to a line in
  // its load cycle stays, so an old line reaches the merge registers at
  // once.
  logic read_over_read;

  assign read_over_read = buffer_full[~older_next] & ~take_sum[~older_next] & buffer_read[0] & buffer_read[1];
  assign older_blocked = buffer_full[older_next] & ~take_sum[older_next] & ~buffer_go[older_next];
  assign decode_select_next = (older_blocked & buffer_full_next[~older_next] & ~read_over_read) ? ~older_next : older_next;

  // The ready flop resets to 1 because both buffers are free. The top level
  // holds the port low while the synchronized reset is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      older <= 1'b0;
      fill_select <= 1'b0;
      decode_select <= 1'b0;
      sum_valid <= 1'b0;
      e_rr_ready <= 1'b1;
    end else begin
      buffer_full <= buffer_full_next;
      older <= older_next;
      fill_select <= fill_select_next;
      decode_select <= decode_select_next;
      sum_valid <= add_fire | (sum_valid & ~line_ready);
      e_rr_ready <= ~(buffer_full_next[0] & buffer_full_next[1]);
    end
  end

  // ------------------------------------------------------------------
  // line buffers
  // ------------------------------------------------------------------
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic          load_clk;
    logic [1023:0] data;
    logic [4:0]    id;

    lce_clock_gate u_cg_load (
      .clk     (clk),
      .en      (load_enable[index]),
      .test_en (scan_en),
      .gclk    (load_clk)
    );

    always_ff @(posedge load_clk) begin
      data <= e_rr_data;
      id <= e_rr_id;
    end

    assign buffer_data[index] = data;
    assign buffer_id[index] = id;
  end

  // ------------------------------------------------------------------
  // buffer select copies
  // ------------------------------------------------------------------
  // One copy of the buffer select for every word. Run 07's placed report
  // showed fan-out buffering at the head of the adder with one copy for
  // every four words (group_base_from -> sum_high_down, -91.3 ps).
  // Synthesis must not merge the copies back.
  logic [1:0][lce_pkg::WORDS-1:0] word_from;

  for (genvar word = 0; word < lce_pkg::WORDS; word++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_from[0][word] <= 1'b1;
        word_from[1][word] <= 1'b0;
      end else begin
        word_from[0][word] <= ~decode_select_next;
        word_from[1][word] <= decode_select_next;
      end
    end
  end

  // ------------------------------------------------------------------
  // cycle 1: base plus delta
  // ------------------------------------------------------------------
  // Every lane adds both delta widths, and the code from the ORT picks one
  // at the end of the cycle, so the table read stays out of the adders.
  // A sign-extended delta moves the upper half of the base by at most one,
  // so each lane adds 16 bits and only records whether the upper half is
  // the base's own, one up or one down. Cycle 2 picks the upper half.
  logic [31:0] word_in [lce_pkg::WORDS];
  logic        pick_bd8;
  logic        pick_bd16;
  logic        pick_repeat;
  logic        pick_raw;

  for (genvar word = 0; word < lce_pkg::WORDS; word++) begin : g_word_in
    assign word_in[word] = ({32{word_from[0][word]}} & buffer_data[0][32*word +: 32])
                         | ({32{word_from[1][word]}} & buffer_data[1][32*word +: 32]);
  end

  assign ort_id = decode_select ? buffer_id[1] : buffer_id[0];
  assign pick_bd8 = ~ort_meta & (ort_code == lce_pkg::CODE_BD8);
  assign pick_bd16 = ~ort_meta & (ort_code == lce_pkg::CODE_BD16);
  assign pick_repeat = ~ort_meta & (ort_code == lce_pkg::CODE_REPEAT);
  assign pick_raw = ~pick_bd8 & ~pick_bd16 & ~pick_repeat;

  logic [15:0] next_low       [1:lce_pkg::WORDS-1];
  logic [15:0] next_high_raw  [1:lce_pkg::WORDS-1];
  logic        next_high_up   [1:lce_pkg::WORDS-1];
  logic        next_high_down [1:lce_pkg::WORDS-1];
  logic        next_high_keep [1:lce_pkg::WORDS-1];
  logic        next_high_raw_pick [1:lce_pkg::WORDS-1];

  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_adder
    logic [15:0] base_low;
    logic [7:0]  delta8;
    logic [15:0] delta16;
    logic [16:0] sum8;
    logic [16:0] sum16;
    logic        up8;
    logic        down8;
    logic        keep8;
    logic        up16;
    logic        down16;
    logic        keep16;

    // Each lane selects its own base and deltas with its own select copy.
    // The 8-bit delta i is byte 3+i and the 16-bit delta i bytes 2i+2 and
    // 2i+3.
    assign base_low = ({16{word_from[0][word]}} & buffer_data[0][15:0])
                    | ({16{word_from[1][word]}} & buffer_data[1][15:0]);
    assign delta8 = ({8{word_from[0][word]}} & buffer_data[0][8*(word+3) +: 8])
                  | ({8{word_from[1][word]}} & buffer_data[1][8*(word+3) +: 8]);
    assign delta16 = ({16{word_from[0][word]}} & buffer_data[0][16*(word+1) +: 16])
                   | ({16{word_from[1][word]}} & buffer_data[1][16*(word+1) +: 16]);

    assign sum8 = {1'b0, base_low} + {1'b0, {8{delta8[7]}}, delta8};
    assign sum16 = {1'b0, base_low} + {1'b0, delta16};
    assign up8 = sum8[16] & ~delta8[7];
    assign down8 = ~sum8[16] & delta8[7];
    assign keep8 = sum8[16] ~^ delta8[7];
    assign up16 = sum16[16] & ~delta16[15];
    assign down16 = ~sum16[16] & delta16[15];
    assign keep16 = sum16[16] ~^ delta16[15];

    assign next_low[word] = ({16{pick_bd8}} & sum8[15:0])
                          | ({16{pick_bd16}} & sum16[15:0])
                          | ({16{pick_repeat}} & base_low)
                          | ({16{pick_raw}} & word_in[word][15:0]);
    assign next_high_raw[word] = word_in[word][31:16];
    assign next_high_up[word] = (pick_bd8 & up8) | (pick_bd16 & up16);
    assign next_high_down[word] = (pick_bd8 & down8) | (pick_bd16 & down16);
    assign next_high_keep[word] = (pick_bd8 & keep8) | (pick_bd16 & keep16) | pick_repeat;
    assign next_high_raw_pick[word] = pick_raw;
  end

  // ------------------------------------------------------------------
  // line register
  // ------------------------------------------------------------------
  logic        sum_clk;
  logic [31:0] sum_base;
  logic [15:0] sum_base_up;
  logic [15:0] sum_base_down;
  logic [15:0] sum_low       [1:lce_pkg::WORDS-1];
  logic [15:0] sum_high_raw  [1:lce_pkg::WORDS-1];
  logic        sum_high_up   [1:lce_pkg::WORDS-1];
  logic        sum_high_down [1:lce_pkg::WORDS-1];
  logic        sum_high_keep [1:lce_pkg::WORDS-1];
  logic        sum_high_pick [1:lce_pkg::WORDS-1];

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
    sum_base <= word_in[0];
    sum_base_up <= word_in[0][31:16] + 16'd1;
    sum_base_down <= word_in[0][31:16] - 16'd1;
    line_id <= ort_id;
    line_meta <= ort_meta;
    line_merge <= ort_merge;
    line_dest <= ort_dest;
  end

  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_sum
    always_ff @(posedge sum_clk) begin
      sum_low[word] <= next_low[word];
      sum_high_raw[word] <= next_high_raw[word];
      sum_high_up[word] <= next_high_up[word];
      sum_high_down[word] <= next_high_down[word];
      sum_high_keep[word] <= next_high_keep[word];
      sum_high_pick[word] <= next_high_raw_pick[word];
    end
  end

  // ------------------------------------------------------------------
  // cycle 2: upper halves
  // ------------------------------------------------------------------
  assign line_valid = sum_valid;
  assign line_data[31:0] = sum_base;

  for (genvar word = 1; word < lce_pkg::WORDS; word++) begin : g_unpack
    assign line_data[32*word +: 16] = sum_low[word];
    assign line_data[32*word+16 +: 16] = ({16{sum_high_up[word]}} & sum_base_up)
                                       | ({16{sum_high_down[word]}} & sum_base_down)
                                       | ({16{sum_high_keep[word]}} & sum_base[31:16])
                                       | ({16{sum_high_pick[word]}} & sum_high_raw[word]);
  end

endmodule
