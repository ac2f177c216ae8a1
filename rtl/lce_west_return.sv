// ------------------------------------------------------------------
// lce_west_return.sv   read return staging and west output register
// ------------------------------------------------------------------
module lce_west_return (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // read return port
  output logic           w_rr_valid,
  input  logic           w_rr_ready,
  output logic [255:0]   w_rr_data,
  output logic [5:0]     w_rr_id,
  output logic           w_rr_last,

  // decompressed lines
  input  logic           line_valid,
  input  logic [5:0]     line_id,
  input  logic [1023:0]  line_data,
  output logic           line_ready,
  output logic           line_soon,
  input  logic           line_waiting,

  // reads answered without east traffic
  input  logic           zero_push,
  input  logic [5:0]     zero_id,
  output logic [4:0]     zero_free,

  output logic           event_read_line,
  output logic           idle
);

  // ---------------------------------------------------------------
  // zero answers
  // ---------------------------------------------------------------
  // Deep enough that a run of zero lines waiting for the port does not
  // hold back the lookups of reads that need the fabric.
  localparam int ZERO_DEPTH = 16;

  logic [5:0]  zero_ids [ZERO_DEPTH];
  logic [3:0]  zero_head;
  logic [3:0]  zero_tail;
  logic [4:0]  zero_count;
  logic        zero_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_head  <= 4'd0;
      zero_tail  <= 4'd0;
      zero_count <= 5'd0;
    end else begin
      zero_head  <= zero_head + {3'd0, zero_pop};
      zero_tail  <= zero_tail + {3'd0, zero_push};
      zero_count <= zero_count + {4'd0, zero_push} - {4'd0, zero_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (zero_push)
      zero_ids[zero_tail] <= zero_id;
  end

  assign zero_free = ZERO_DEPTH[4:0] - zero_count;

  // ---------------------------------------------------------------
  // return staging
  // ---------------------------------------------------------------
  // The staging takes a new line in the cycle its last beat moves on,
  // which needs only registered state, so the decompressor never waits
  // on the west port's ready. A line that finds the staging empty also
  // sends its first beat to the output stage in the same cycle.
  logic           stage_valid;
  logic           stage_zero;
  logic [5:0]     stage_id;
  logic [1:0]     stage_beat;
  logic [1023:0]  stage_data;
  logic           stage_clock;
  logic           stage_push;
  logic           stage_done;
  logic           load_line;
  logic           load_zero;
  logic           bypass;
  logic           push;
  logic [5:0]     push_id;
  logic [5:0]     load_id;

  logic           out_valid;
  logic           out_last;
  logic           skid_valid;
  logic [255:0]   skid_data;
  logic [5:0]     skid_id;
  logic           skid_last;
  logic [255:0]   push_data;
  logic           push_last;

  assign stage_push = stage_valid && !skid_valid;
  assign stage_done = stage_push && (stage_beat == 2'd3);
  assign line_ready = !stage_valid || ((stage_beat == 2'd3) && !skid_valid);
  assign load_line = line_valid && line_ready;

  // The staging can take a line decoded now in the next cycle, unless the
  // port stalls meanwhile.
  assign line_soon = !stage_valid || (stage_beat[1] && !skid_valid);
  // A returned line that waits in the decompressor goes ahead of zero
  // answers, which would otherwise take every free slot of the staging.
  assign load_zero = !line_valid && !line_waiting && line_ready && (zero_count != 5'd0);
  assign zero_pop = load_zero;
  assign load_id = load_zero ? zero_ids[zero_head] : line_id;
  assign bypass = (load_line || load_zero) && !stage_valid && !skid_valid;
  assign push = stage_push || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_zero  <= 1'b0;
      stage_id    <= 6'd0;
      stage_beat  <= 2'd0;
    end else if (load_line || load_zero) begin
      stage_valid <= 1'b1;
      stage_zero  <= load_zero;
      stage_id    <= load_id;
      stage_beat  <= bypass ? 2'd1 : 2'd0;
    end else if (stage_push) begin
      stage_valid <= !stage_done;
      stage_beat  <= stage_beat + 2'd1;
    end
  end

  lce_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (load_line),
    .test_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= line_data;
  end

  always_comb begin
    if (bypass) begin
      push_data = load_zero ? 256'd0 : line_data[255:0];
      push_last = 1'b0;
      push_id = load_id;
    end else begin
      push_data = stage_zero ? 256'd0 : stage_data[256*stage_beat +: 256];
      push_last = (stage_beat == 2'd3);
      push_id = stage_id;
    end
  end

  // ---------------------------------------------------------------
  // output register and skid entry
  // ---------------------------------------------------------------
  logic  out_load;
  logic  out_take_skid;
  logic  out_take_push;
  logic  skid_take_push;
  logic  out_clock;
  logic  skid_clock;

  assign out_load = !out_valid || w_rr_ready;
  assign out_take_skid = out_load && skid_valid;
  assign out_take_push = out_load && !skid_valid && push;
  assign skid_take_push = push && !out_take_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      w_rr_id    <= 6'd0;
      skid_valid <= 1'b0;
    end else begin
      if (out_take_skid) begin
        out_valid <= 1'b1;
        out_last  <= skid_last;
        w_rr_id   <= skid_id;
      end else if (out_take_push) begin
        out_valid <= 1'b1;
        out_last  <= push_last;
        w_rr_id   <= push_id;
      end else if (out_load) begin
        out_valid <= 1'b0;
      end
      skid_valid <= skid_take_push || (skid_valid && !out_take_skid);
    end
  end

  lce_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_take_skid || out_take_push),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    w_rr_data <= out_take_skid ? skid_data : push_data;
  end

  lce_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_take_push),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
    skid_id   <= push_id;
    skid_last <= push_last;
  end

  assign w_rr_valid = out_valid;
  assign w_rr_last = out_last;
  assign event_read_line = out_valid && w_rr_ready && out_last;
  assign idle = !stage_valid && (zero_count == 5'd0) && !out_valid && !skid_valid;

endmodule
