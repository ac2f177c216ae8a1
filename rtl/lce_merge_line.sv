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
  input  logic              order_room,
  input  logic [3:0]        order_index,

  // compressor input, shared with the assembly buffer
  input  logic              store_select,
  input  logic              select_ahead,
  input  logic              store_soon,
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

  output logic [15:0]       entry_closed,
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
  // beats written per entry
  // ---------------------------------------------------------------
  // A merge register reads only the beats that hold written bytes. Every
  // new entry drains all four beats, so each bit is rewritten before use.
  logic [3:0]  written [16];
  logic        flag_any;

  assign flag_any = |flag_mask;

  always_ff @(posedge clk) begin
    if (flag_pending)
      written[flag_entry][flag_beat] <= (flag_join && written[flag_entry][flag_beat]) || flag_any;
  end

  // ---------------------------------------------------------------
  // merge registers
  // ---------------------------------------------------------------
  // Old lines are loaded into the registers in arrival order and merged
  // in place, one beat a cycle from the macros' read port. Lines leave in
  // the same order. The decompressor waits only when every register is
  // taken.
  localparam int REGS = 3;

  logic [REGS-1:0]  held;
  logic [3:0]       held_entry [REGS];
  logic [3:0]       wanted     [REGS];
  logic [REGS-1:0]  zero;
  logic [REGS-1:0]  complete;
  logic [REGS-1:0]  needs_read;
  logic [1023:0]    line_q     [REGS];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic             room;
  logic             take_return;
  logic             take_direct;
  logic [REGS-1:0]  loading;
  logic [3:0]       load_wanted;

  logic             read_pending;
  logic [1:0]       read_target;
  logic [1:0]       read_beat;

  function automatic logic [1:0] step(input logic [1:0] index);
    return (index == 2'(REGS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign room = !held[tail];
  assign take_return = return_valid && room;
  assign take_direct = direct_valid && room && !return_valid;
  assign load = take_return || take_direct;
  assign load_entry = take_return ? return_entry : direct_entry;

  for (genvar index = 0; index < REGS; index++) begin : g_load
    assign loading[index] = load && (tail == 2'(index));
    assign needs_read[index] = |wanted[index];
  end

  // A join whose flags land in the load cycle is added here.
  always_comb begin
    load_wanted = written[load_entry];
    if (flag_pending && (flag_entry == load_entry) && flag_any)
      load_wanted[flag_beat] = 1'b1;
    if (take_direct)
      load_wanted = 4'hF;
  end

  // reads serve the oldest register first
  logic        issue_any;
  logic [1:0]  issue_target;
  logic        blocked;
  logic        issue;
  logic [3:0]  issue_entry;
  logic [1:0]  issue_beat;
  logic [3:0]  issue_wanted;

  always_comb begin
    logic [1:0] index;
    issue_any = 1'b0;
    issue_target = head;
    index = head;
    for (int count = 0; count < REGS; count++) begin
      if (!issue_any && needs_read[index]) begin
        issue_any = 1'b1;
        issue_target = index;
      end
      index = step(index);
    end
  end

  assign issue_entry = held_entry[issue_target];
  assign issue_wanted = wanted[issue_target];

  always_comb begin
    if (issue_wanted[0])
      issue_beat = 2'd0;
    else if (issue_wanted[1])
      issue_beat = 2'd1;
    else if (issue_wanted[2])
      issue_beat = 2'd2;
    else
      issue_beat = 2'd3;
  end

  // Reads wait until the entry's own drain has written its flags, and
  // give the flag port to a joining store.
  assign blocked = (drain_valid && (drain_entry == issue_entry)) || (flag_pending && (flag_entry == issue_entry)) || (drain_valid && drain_join);
  assign issue = issue_any && !blocked;

  // The oldest register leaves when complete. Completion and the next
  // head are decided a cycle ahead, so the compressor's input mux and tag
  // select come straight from flops.
  logic [REGS-1:0]  complete_next;
  logic [REGS-1:0]  entry_busy;
  logic [REGS-1:0]  release_now;
  logic [REGS-1:0]  held_next;
  logic [1:0]       head_next;

  assign handoff = complete[head] && !store_select && !store_soon && order_room && comp_ready;
  assign head_next = handoff ? step(head) : head;

  for (genvar index = 0; index < REGS; index++) begin : g_next
    assign release_now[index] = handoff && (head == 2'(index));
    assign held_next[index] = loading[index] || (held[index] && !release_now[index]);
    assign entry_busy[index] = (drain_valid && (drain_entry == held_entry[index])) || (flag_pending && (flag_entry == held_entry[index]));
    assign complete_next[index] = held[index] && !release_now[index] && !loading[index] && !needs_read[index] && !entry_busy[index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= '0;
      complete     <= '0;
      head         <= 2'd0;
      tail         <= 2'd0;
      read_pending <= 1'b0;
      read_target  <= 2'd0;
      read_beat    <= 2'd0;
      for (int index = 0; index < REGS; index++)
        wanted[index] <= 4'h0;
    end else begin
      held     <= held_next;
      complete <= complete_next;
      head     <= head_next;
      if (load)
        tail <= step(tail);

      for (int index = 0; index < REGS; index++) begin
        if (loading[index]) begin
          wanted[index] <= load_wanted;
        end else begin
          if (issue && (issue_target == 2'(index)))
            wanted[index][issue_beat] <= 1'b0;
          if (held[index] && flag_pending && (flag_entry == held_entry[index]) && flag_any)
            wanted[index][flag_beat] <= 1'b1;
        end
      end

      read_pending <= issue;
      read_target  <= issue_target;
      read_beat    <= issue_beat;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < REGS; index++) begin
      if (loading[index]) begin
        held_entry[index] <= load_entry;
        zero[index]       <= take_direct;
      end
    end
    if (loading[head_next])
      handoff_entry <= load_entry;
    else
      handoff_entry <= held_entry[head_next];
  end

  // Entries whose merged line is complete take no more joins. The flags
  // are built from the next completion state, so the join decision reads
  // flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_closed <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        entry_closed[entry] <= 1'b0;
        for (int index = 0; index < REGS; index++)
          if (complete_next[index] && (held_entry[index] == 4'(entry)))
            entry_closed[entry] <= 1'b1;
      end
    end
  end

  // The decompressor's ready is a copy of the register state, kept apart
  // so that it can be placed near the decompressor.
  logic accept_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      accept_q <= 1'b1;
    else
      accept_q <= !held_next[load ? step(tail) : tail];
  end

  assign return_ready = accept_q;

  assign data_ren = {4{issue}};
  assign data_raddr = {issue_entry, issue_beat};
  assign flag_ren = issue || (drain_valid && drain_join);
  assign flag_raddr = (drain_valid && drain_join) ? {drain_entry, drain_beat} : {issue_entry, issue_beat};

  // registers, one clock gate a beat
  // A register without an old line reads all four beats and fills the
  // unwritten bytes with zeros, so the load itself needs no data select.
  for (genvar index = 0; index < REGS; index++) begin : g_register
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic          beat_clock;
      logic          merge_now;
      logic [255:0]  beat_q;
      logic [255:0]  beat_old;
      logic [255:0]  merged_beat;

      assign merge_now = read_pending && (read_target == 2'(index)) && (read_beat == beat);
      assign beat_old = zero[index] ? 256'd0 : beat_q;

      for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
        assign merged_beat[8*byte_index +: 8] = flag_rdata[byte_index] ? data_rdata[8*byte_index +: 8] : beat_old[8*byte_index +: 8];
      end

      lce_clock_gate u_beat_gate (
        .clk     (clk),
        .en      (loading[index] || merge_now),
        .test_en (scan_en),
        .gclk    (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        if (merge_now)
          beat_q <= merged_beat;
        else
          beat_q <= return_data[256*beat +: 256];
      end

      assign line_q[index][256*beat +: 256] = beat_q;
    end
  end

  // ---------------------------------------------------------------
  // compressor input
  // ---------------------------------------------------------------
  // A full line from the assembly buffer goes first. The select is a
  // flip-flop, the valid may come late.
  // One copy of the head pointer and of the select for every 32-bit word
  // of the mux. With one copy a beat, run 07's placed report showed five
  // buffer levels on out_copy ahead of the compressor's lanes
  // (out_copy -> u_comp.c1_lane, -63.3 ps).
  for (genvar word = 0; word < 32; word++) begin : g_out
    logic [1:0] out_copy;
    logic       select_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        out_copy <= 2'd0;
      else
        out_copy <= head_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        select_copy <= 1'b0;
      else
        select_copy <= select_ahead;
    end

    assign comp_line[32*word +: 32] = select_copy ? store_line[32*word +: 32] : line_q[out_copy][32*word +: 32];
  end

  assign comp_valid = store_select ? store_valid : (complete[head] && !store_soon && order_room);
  assign comp_tag = store_select ? store_tag : {order_index, 1'b1, tag_buffer, tag_addr};

  assign idle = (held == '0) && !flag_pending;

endmodule
