// ------------------------------------------------------------------
// lce_merge_line.sv   merge register, byte merge and macro access
// ------------------------------------------------------------------
module lce_merge_line #(
  parameter int TAG_W = 40
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // partial line drain from the assembly buffer
  input  logic              drain_valid,
  input  logic [3:0]        drain_entry,
  input  logic [1:0]        drain_beat,
  input  logic              drain_join,
  input  logic [255:0]      drain_data,
  input  logic [31:0]       drain_mask,

  // old line from the decompressor, or an entry without one
  input  logic              return_valid,
  input  logic [3:0]        return_entry,
  input  logic [1023:0]     return_data,
  output logic              return_ready,
  input  logic              direct_valid,
  input  logic [3:0]        direct_entry,

  // entry table
  output logic              full_update,
  output logic [3:0]        full_entry,
  output logic [1:0]        full_beat,
  output logic              full_value,
  output logic              load,
  output logic [3:0]        load_entry,
  output logic              handoff,
  output logic [3:0]        handoff_entry,
  input  logic [32:0]       tag_addr,
  input  logic [1:0]        tag_buffer,

  // compressor input, shared with the assembly buffer
  input  logic              store_select,
  input  logic              store_valid,
  input  logic [1023:0]     store_line,
  input  logic [TAG_W-1:0]  store_tag,
  output logic              comp_valid,
  input  logic              comp_ready,
  output logic [1023:0]     comp_line,
  output logic [TAG_W-1:0]  comp_tag,

  // data macros (64 bits of every beat each) and flag macro
  output logic [3:0]        data_wen,
  output logic [5:0]        data_waddr,
  output logic [255:0]      data_wdata,
  output logic [255:0]      data_wmask,
  output logic [3:0]        data_ren,
  output logic [5:0]        data_raddr,
  input  logic [255:0]      data_rdata,
  output logic              flag_wen,
  output logic [5:0]        flag_waddr,
  output logic [63:0]       flag_wdata,
  output logic [63:0]       flag_wmask,
  output logic              flag_ren,
  output logic [5:0]        flag_raddr,
  input  logic [63:0]       flag_rdata,

  output logic              idle
);

  // ---------------------------------------------------------------
  // drain writes
  // ---------------------------------------------------------------
  // Data is written with its byte mask in the drain cycle. The flags of
  // a joining store are read in that cycle and written back one cycle
  // later as the union, which also tells whether the beat is complete.
  logic        flag_pending;
  logic [3:0]  flag_entry;
  logic [1:0]  flag_beat;
  logic        flag_join;
  logic [31:0] flag_mask;
  logic [31:0] flag_union;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flag_pending <= 1'b0;
    else
      flag_pending <= drain_valid;
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      flag_entry <= drain_entry;
      flag_beat  <= drain_beat;
      flag_join  <= drain_join;
      flag_mask  <= drain_mask;
    end
  end

  assign data_wen = {4{drain_valid}};
  assign data_waddr = {drain_entry, drain_beat};
  assign data_wdata = drain_data;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_mask
    assign data_wmask[8*byte_index +: 8] = {8{drain_mask[byte_index]}};
  end

  assign flag_union = (flag_join ? flag_rdata[31:0] : 32'd0) | flag_mask;
  assign flag_wen = flag_pending;
  assign flag_waddr = {flag_entry, flag_beat};
  assign flag_wdata = {32'd0, flag_union};
  assign flag_wmask = {32'd0, 32'hFFFF_FFFF};

  assign full_update = flag_pending;
  assign full_entry = flag_entry;
  assign full_beat = flag_beat;
  assign full_value = &flag_union;

  // ---------------------------------------------------------------
  // two merge registers
  // ---------------------------------------------------------------
  // Old lines are loaded into either register and merged in place, one
  // beat a cycle from the macros' read port. The decompressor waits only
  // when both registers are taken.
  logic [1:0]     held;
  logic [3:0]     held_entry [2];
  logic [2:0]     issued     [2];
  logic [2:0]     merged     [2];
  logic [1:0]     complete;
  logic [1:0]     needs_read;
  logic [1023:0]  line_q     [2];
  logic           first;
  logic           take_return;
  logic           take_direct;
  logic           load_target;
  logic [1:0]     loading;

  logic           read_pending;
  logic           read_target;
  logic [1:0]     read_beat;

  assign return_ready = !held[0] || !held[1];
  assign take_return = return_valid && return_ready;
  assign take_direct = direct_valid && return_ready && !return_valid;
  assign load = take_return || take_direct;
  assign load_entry = take_return ? return_entry : direct_entry;
  assign load_target = held[0];
  assign loading = {load && load_target, load && !load_target};

  for (genvar index = 0; index < 2; index++) begin : g_state
    assign complete[index] = held[index] && (merged[index] == 3'd4);
    assign needs_read[index] = held[index] && (issued[index] != 3'd4);
  end

  // reads serve the older register first
  logic  issue_target;
  logic  issue_any;
  logic  blocked;
  logic  issue;
  logic  [3:0] issue_entry;
  logic  [1:0] issue_beat;

  assign issue_target = needs_read[first] ? first : !first;
  assign issue_any = needs_read[0] || needs_read[1];
  assign issue_entry = held_entry[issue_target];
  assign issue_beat = issued[issue_target][1:0];

  // Reads wait until the entry's own drain has written its flags, and
  // give the flag port to a joining store.
  assign blocked = (drain_valid && (drain_entry == issue_entry)) || (flag_pending && (flag_entry == issue_entry)) || (drain_valid && drain_join);
  assign issue = issue_any && !blocked;

  // handoff of the older complete register
  logic  out_target;

  assign out_target = complete[first] ? first : !first;
  assign handoff = (complete[0] || complete[1]) && !store_select && comp_ready;
  assign handoff_entry = held_entry[out_target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= 2'b00;
      first        <= 1'b0;
      read_pending <= 1'b0;
      read_target  <= 1'b0;
      read_beat    <= 2'd0;
      for (int index = 0; index < 2; index++) begin
        issued[index] <= 3'd0;
        merged[index] <= 3'd0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (loading[index]) begin
          held[index]   <= 1'b1;
          issued[index] <= 3'd0;
          merged[index] <= 3'd0;
        end else begin
          if (handoff && (out_target == 1'(index)))
            held[index] <= 1'b0;
          if (issue && (issue_target == 1'(index)))
            issued[index] <= issued[index] + 3'd1;
          if (read_pending && (read_target == 1'(index)))
            merged[index] <= merged[index] + 3'd1;
        end
      end

      // the older register is the one loaded first
      if (handoff && (out_target == first) && held[!first])
        first <= !first;
      else if (load && !held[0] && !held[1])
        first <= load_target;
      else if (handoff && (out_target == first) && !held[!first] && load)
        first <= load_target;

      read_pending <= issue;
      read_target  <= issue_target;
      read_beat    <= issue_beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (loading[index])
        held_entry[index] <= load_entry;
    end
  end

  assign data_ren = {4{issue}};
  assign data_raddr = {issue_entry, issue_beat};
  assign flag_ren = issue || (drain_valid && drain_join);
  assign flag_raddr = (drain_valid && drain_join) ? {drain_entry, drain_beat} : {issue_entry, issue_beat};

  // registers, one clock gate a beat
  for (genvar index = 0; index < 2; index++) begin : g_register
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic          beat_clock;
      logic          merge_now;
      logic [255:0]  beat_q;
      logic [255:0]  merged_beat;

      assign merge_now = read_pending && (read_target == 1'(index)) && (read_beat == beat);

      for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
        assign merged_beat[8*byte_index +: 8] = flag_rdata[byte_index] ? data_rdata[8*byte_index +: 8] : beat_q[8*byte_index +: 8];
      end

      lce_clock_gate u_beat_gate (
        .clk     (clk),
        .en      (loading[index] || merge_now),
        .test_en (scan_en),
        .gclk    (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        if (loading[index])
          beat_q <= take_return ? return_data[256*beat +: 256] : 256'd0;
        else
          beat_q <= merged_beat;
      end

      assign line_q[index][256*beat +: 256] = beat_q;
    end
  end

  // ---------------------------------------------------------------
  // compressor input
  // ---------------------------------------------------------------
  // A full line from the assembly buffer goes first. The select is a
  // flip-flop, the valid may come late.
  assign comp_valid = store_select ? store_valid : (complete[0] || complete[1]);
  assign comp_line = store_select ? store_line : line_q[out_target];
  assign comp_tag = store_select ? store_tag : {held_entry[out_target], 1'b1, tag_buffer, tag_addr};

  assign idle = (held == 2'b00) && !flag_pending;

endmodule
