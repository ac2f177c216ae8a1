// ------------------------------------------------------------------
// lce_meta_fill.sv   fill slots and metadata request queue
// ------------------------------------------------------------------
module lce_meta_fill (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic [34:0]   meta_base,

  // fill in the set of the lookup stage
  input  logic [6:0]    stage_set,
  output logic          stage_busy,
  output logic [1:0]    stage_way,
  output logic [3:0]    stage_young,

  // fills seen by the decision stage, matched from the lookup stage
  input  logic [28:0]   stage_region,
  output logic          decide_set_busy,
  output logic [1:0]    decide_set_way,
  output logic          decide_region_pending,
  output logic          slot_free,
  output logic          room_two,
  output logic          room_one,

  // new fill, with the victim's write-back ahead of it; a flush writes
  // back the same kind of word
  input  logic          alloc,
  input  logic [28:0]   alloc_region,
  input  logic [1:0]    alloc_way,
  input  logic [22:0]   alloc_partner,
  input  logic          alloc_writeback,
  input  logic [28:0]   writeback_region,
  input  logic [63:0]   writeback_word,

  input  logic          flush_push,
  input  logic [63:0]   flush_word,

  // state sector returned for a slot
  input  logic          data_valid,
  input  logic          data_slot,
  input  logic [255:0]  data_sector,

  // tag and state write of a completed fill
  output logic          write_valid,
  output logic [28:0]   write_region,
  output logic [28:0]   slot_regions [2],
  output logic          write_slot_next,
  output logic [1:0]    write_way,
  output logic [22:0]   write_partner,
  output logic [63:0]   write_word,
  input  logic          write_take,

  // requests to the east port, in order
  output logic          request_valid,
  output logic          request_write,
  output logic [34:0]   request_addr,
  output logic [63:0]   request_word,
  output logic [1:0]    request_offset,
  output logic          request_slot,
  input  logic          request_ready,

  output logic          idle,
  output logic          event_done
);

  // ---------------------------------------------------------------
  // slots
  // ---------------------------------------------------------------
  localparam int SLOTS = 2;

  logic [SLOTS-1:0]  busy;
  logic [SLOTS-1:0]  arrived;
  logic [28:0]       slot_region  [SLOTS];
  logic [1:0]        slot_way     [SLOTS];
  logic [22:0]       slot_partner [SLOTS];
  logic [63:0]       slot_word    [SLOTS];
  logic              alloc_slot;
  logic              write_slot;
  logic [SLOTS-1:0]  decide_set_match;
  logic [SLOTS-1:0]  decide_region_match;

  assign alloc_slot = busy[0];
  assign slot_free = !busy[0] || !busy[1];

  always_comb begin
    stage_busy = 1'b0;
    stage_way = 2'd0;
    decide_set_busy = 1'b0;
    decide_set_way = 2'd0;
    decide_region_pending = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (busy[slot] && (slot_region[slot][6:0] == stage_set)) begin
        stage_busy = 1'b1;
        stage_way = slot_way[slot];
      end
      if (busy[slot] && decide_set_match[slot]) begin
        decide_set_busy = 1'b1;
        decide_set_way = slot_way[slot];
      end
      if (busy[slot] && decide_region_match[slot])
        decide_region_pending = 1'b1;
    end
  end

  // The decision stage's region is matched while it is in the lookup
  // stage, against each slot's region as it will stand, so the decision
  // logic starts at flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      decide_set_match    <= '0;
      decide_region_match <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (alloc && (alloc_slot == 1'(slot))) begin
          decide_set_match[slot]    <= (alloc_region[6:0] == stage_region[6:0]);
          decide_region_match[slot] <= (alloc_region == stage_region);
        end else begin
          decide_set_match[slot]    <= (slot_region[slot][6:0] == stage_region[6:0]);
          decide_region_match[slot] <= (slot_region[slot] == stage_region);
        end
      end
    end
  end

  assign write_slot = !arrived[0];
  assign write_valid = |arrived;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy    <= '0;
      arrived <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (alloc && (alloc_slot == 1'(slot))) begin
          busy[slot]    <= 1'b1;
          arrived[slot] <= 1'b0;
        end else if (write_take && (write_slot == 1'(slot))) begin
          busy[slot]    <= 1'b0;
          arrived[slot] <= 1'b0;
        end else if (data_valid && (data_slot == 1'(slot))) begin
          arrived[slot] <= 1'b1;
        end
      end
    end
  end

  // the region's 8 bytes sit at its offset in the returned sector
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (alloc && (alloc_slot == 1'(slot))) begin
        slot_region[slot]  <= alloc_region;
        slot_way[slot]     <= alloc_way;
        slot_partner[slot] <= alloc_partner;
      end
      if (data_valid && (data_slot == 1'(slot)))
        slot_word[slot] <= data_sector[64*slot_region[slot][1:0] +: 64];
    end
  end

  // ---------------------------------------------------------------
  // write head
  // ---------------------------------------------------------------
  // The slot to be written next and its fields are registered one cycle
  // ahead, so the state and tag write data start at flip-flops and not at
  // a slot select. A slot is allocated only while free and never arrives
  // in that cycle, so the pick needs no allocation term.
  logic         next_arrived0;
  logic         next_slot;
  logic [63:0]  word_option  [SLOTS];
  logic [28:0]  head_region;
  logic [1:0]   head_way;
  logic [22:0]  head_partner;
  logic [63:0]  head_word;

  assign next_arrived0 = (arrived[0] && !(write_take && !write_slot)) || (data_valid && !data_slot);
  assign next_slot = !next_arrived0;

  // Each slot's next word is formed beside the slot pick, which then only
  // selects between the two. Run 08's placed report had the pick ahead of
  // the sector select (arrived -> write_word, -76.8 ps).
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_word_option
    assign word_option[slot] = (data_valid && (data_slot == 1'(slot)))
                             ? data_sector[64*slot_region[slot][1:0] +: 64]
                             : slot_word[slot];
  end

  always_ff @(posedge clk) begin
    head_region  <= slot_region[next_slot];
    head_way     <= slot_way[next_slot];
    head_partner <= slot_partner[next_slot];
    head_word    <= word_option[next_slot];
  end

  assign write_region = head_region;
  assign slot_regions = slot_region;
  assign write_slot_next = next_slot;
  assign write_way = head_way;
  assign write_partner = head_partner;
  assign write_word = head_word;

  // ---------------------------------------------------------------
  // young ways
  // ---------------------------------------------------------------
  // A way just filled is no victim for a few cycles, so the requests that
  // waited for it look it up before another miss of the set can take it.
  // Without this two regions of one set could evict each other for ever.
  localparam int YOUNG_CYCLES = 15;

  logic [1:0]  young_valid;
  logic [6:0]  young_set   [2];
  logic [1:0]  young_way   [2];
  logic [3:0]  young_timer [2];
  logic        young_slot;
  logic        young_end;

  always_comb begin
    stage_young = 4'b0000;
    for (int entry = 0; entry < 2; entry++) begin
      if (young_valid[entry] && (young_set[entry] == stage_set))
        stage_young[young_way[entry]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      young_valid <= 2'b00;
      young_slot  <= 1'b0;
      young_end   <= 1'b0;
    end else begin
      young_end <= 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        if (write_take && (young_slot == 1'(entry))) begin
          young_valid[entry] <= 1'b1;
          young_timer[entry] <= 4'(YOUNG_CYCLES);
        end else if (young_valid[entry]) begin
          young_timer[entry] <= young_timer[entry] - 4'd1;
          if (young_timer[entry] == 4'd1) begin
            young_valid[entry] <= 1'b0;
            young_end <= 1'b1;
          end
        end
      end
      if (write_take)
        young_slot <= !young_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (write_take && (young_slot == 1'(entry))) begin
        young_set[entry] <= write_region[6:0];
        young_way[entry] <= write_way;
      end
    end
  end

  // ---------------------------------------------------------------
  // request queue
  // ---------------------------------------------------------------
  // A victim's write-back enters ahead of the fill that replaces it, and
  // the queue leaves in order, so a later fill of the same region always
  // reads what was written back. Sector addresses are formed on entry, so
  // the queue head drives the east request register through a mux only.
  localparam int DEPTH = 4;

  logic        queue_write  [DEPTH];
  logic [34:0] queue_addr   [DEPTH];
  logic [1:0]  queue_offset [DEPTH];
  logic [63:0] queue_word   [DEPTH];
  logic        queue_slot   [DEPTH];
  logic [34:0] alloc_addr;
  logic [34:0] writeback_addr;

  assign alloc_addr = meta_base + {8'd0, alloc_region[28:2]};
  assign writeback_addr = meta_base + {8'd0, writeback_region[28:2]};
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [1:0]  pushes;
  logic [1:0]  second;

  assign pushes = flush_push ? 2'd1 : (alloc ? (alloc_writeback ? 2'd2 : 2'd1) : 2'd0);
  assign second = tail + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      head  <= head + {1'b0, request_ready};
      tail  <= tail + pushes;
      count <= count + {1'b0, pushes} - {2'b00, request_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (flush_push) begin
      queue_write[tail]  <= 1'b1;
      queue_addr[tail]   <= writeback_addr;
      queue_offset[tail] <= writeback_region[1:0];
      queue_word[tail]   <= flush_word;
    end else if (alloc && alloc_writeback) begin
      queue_write[tail]    <= 1'b1;
      queue_addr[tail]     <= writeback_addr;
      queue_offset[tail]   <= writeback_region[1:0];
      queue_word[tail]     <= writeback_word;
      queue_write[second]  <= 1'b0;
      queue_addr[second]   <= alloc_addr;
      queue_offset[second] <= alloc_region[1:0];
      queue_slot[second]   <= alloc_slot;
    end else if (alloc) begin
      queue_write[tail]  <= 1'b0;
      queue_addr[tail]   <= alloc_addr;
      queue_offset[tail] <= alloc_region[1:0];
      queue_slot[tail]   <= alloc_slot;
    end
  end

  assign room_one = (count <= 3'd3);
  assign room_two = (count <= 3'd2);

  assign request_valid = (count != 3'd0);
  assign request_write = queue_write[head];
  assign request_addr = queue_addr[head];
  assign request_word = queue_word[head];
  assign request_offset = queue_offset[head];
  assign request_slot = queue_slot[head];

  assign idle = (busy == '0) && (count == 3'd0);
  assign event_done = write_take || request_ready || young_end;

endmodule
