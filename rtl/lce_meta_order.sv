// ------------------------------------------------------------------
// lce_meta_order.sv   request dispatch and same-line order table
// ------------------------------------------------------------------
module lce_meta_order (
  input  logic         clk,
  input  logic         rst_n,

  // store waiting in the assembly buffer
  input  logic         store_pending,
  input  logic [32:0]  store_addr,
  input  logic         store_full,
  input  logic         drain_busy,

  // read at the head of the read queue
  input  logic         read_valid,
  input  logic [32:0]  read_addr,
  input  logic         read_younger,
  input  logic         store_behind,

  // candidate address and the merge buffer's view of it
  output logic [32:0]  match_addr,
  input  logic         merge_join,
  input  logic         merge_busy,
  input  logic [3:0]   merge_join_entry,
  input  logic         merge_free_valid,
  input  logic [3:0]   merge_free_entry,

  // state update buffer lock on the candidate's region
  input  logic         lock_ok,
  output logic         lock_take,

  input  logic         comp_ready,

  // dispatch
  output logic         store_go,
  output logic         full_go,
  output logic         merge_alloc,
  output logic [3:0]   store_entry,
  output logic         store_join,
  output logic         read_request,
  input  logic         read_issue,
  output logic [3:0]   order_index,

  // releases
  input  logic         release_read,
  input  logic [3:0]   release_read_index,
  input  logic         release_zero,
  input  logic [3:0]   release_zero_index,
  input  logic         release_store,
  input  logic [3:0]   release_store_index,

  output logic         empty,
  output logic         event_partial_store
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  is_store;
  logic [32:0]         addr [ENTRIES];

  // four-way priority cell: {found, index}
  function automatic logic [2:0] first_of_four(input logic [3:0] bits);
    logic [1:0] index;
    if (bits[0])
      index = 2'd0;
    else if (bits[1])
      index = 2'd1;
    else if (bits[2])
      index = 2'd2;
    else
      index = 2'd3;
    return {|bits, index};
  endfunction

  // ---------------------------------------------------------------
  // candidate
  // ---------------------------------------------------------------
  // Order matters only between requests to one line. The gathered store
  // waits for older reads of its line, and a read taken with or after
  // the store's last beat waits for it if the lines match or the store
  // is still arriving. Otherwise the store goes first, and the read gets
  // the next cycle when the store could not go.
  logic store_ready;
  logic read_ready;
  logic store_stuck;
  logic cand_read;
  logic cand_store;

  assign store_ready = store_pending && !store_behind;
  assign read_ready = read_valid && (!read_younger || (store_pending && (read_addr != store_addr)));
  assign cand_read = read_ready && (!store_ready || store_stuck);
  assign cand_store = store_ready && !cand_read;
  assign match_addr = cand_read ? read_addr : store_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_stuck <= 1'b0;
    else
      store_stuck <= cand_store && !store_go;
  end

  // ---------------------------------------------------------------
  // order table match and free entry
  // ---------------------------------------------------------------
  logic [ENTRIES-1:0]  hit;
  logic [ENTRIES-1:0]  free;
  logic                hit_any;
  logic                hit_store;
  logic [2:0]          group_first [4];
  logic [3:0]          group_any;
  logic [2:0]          top_first;
  logic                free_valid;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign hit[entry] = valid[entry] && (addr[entry] == match_addr);
    assign free[entry] = !valid[entry];
  end

  assign hit_any = |hit;
  assign hit_store = |(hit & is_store);

  for (genvar group = 0; group < 4; group++) begin : g_free
    assign group_first[group] = first_of_four(free[4*group +: 4]);
    assign group_any[group] = group_first[group][2];
  end

  assign top_first = first_of_four(group_any);
  assign free_valid = top_first[2];
  assign order_index = {top_first[1:0], group_first[top_first[1:0]][1:0]};

  // ---------------------------------------------------------------
  // holds and dispatch
  // ---------------------------------------------------------------
  // A request is held while an earlier request to its line is in flight
  // and either of them is a store. A partial store joins an open merge
  // entry of its line without a hold.
  logic hold_read;
  logic hold_store;
  logic join_go;

  assign hold_read = hit_store || merge_join || merge_busy;
  assign hold_store = hit_any || merge_busy || (store_full && merge_join);

  assign full_go = cand_store && store_full && !hold_store && free_valid && lock_ok && comp_ready;
  assign join_go = cand_store && !store_full && merge_join && !drain_busy;
  assign merge_alloc = cand_store && !store_full && !merge_join && !hold_store && merge_free_valid && lock_ok && !drain_busy;
  assign store_go = full_go || join_go || merge_alloc;
  assign store_entry = join_go ? merge_join_entry : merge_free_entry;
  assign store_join = join_go;
  assign lock_take = full_go || merge_alloc;

  assign read_request = cand_read && !hold_read && free_valid;

  // ---------------------------------------------------------------
  // entries
  // ---------------------------------------------------------------
  logic take;

  assign take = full_go || read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      is_store <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (take && (order_index == 4'(entry))) begin
          valid[entry]    <= 1'b1;
          is_store[entry] <= full_go;
        end else if ((release_read && (release_read_index == 4'(entry))) || (release_zero && (release_zero_index == 4'(entry))) || (release_store && (release_store_index == 4'(entry)))) begin
          valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (take && (order_index == 4'(entry)))
        addr[entry] <= match_addr;
    end
  end

  assign empty = (valid == '0);
  assign event_partial_store = join_go || merge_alloc;

endmodule
