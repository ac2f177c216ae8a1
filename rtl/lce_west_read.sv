// ------------------------------------------------------------------
// lce_west_read.sv   read request queue with store order flags
// ------------------------------------------------------------------
module lce_west_read (
  input  logic         clk,
  input  logic         rst_n,

  // read request port
  input  logic         w_rd_valid,
  output logic         w_rd_ready,
  input  logic [32:0]  w_rd_addr,
  input  logic [5:0]   w_rd_id,

  input  logic         open,

  // order against the store being gathered
  input  logic         store_open,
  input  logic         store_closing,
  input  logic         store_go,
  input  logic [32:0]  store_addr,
  output logic         store_behind,
  output logic         head_same_line,

  // queue head for dispatch
  output logic         head_settled,
  output logic [32:0]  head_addr,
  output logic [5:0]   head_id,
  output logic         head_younger,
  input  logic         head_go,

  output logic         idle
);

  localparam int DEPTH = 4;

  // Entry 0 is the head, so the dispatch logic sees the head straight
  // from flops. A pop moves every entry down by one.
  logic [32:0]       entry_addr    [DEPTH];
  logic [5:0]        entry_id      [DEPTH];
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_younger;

  logic              ready_q;
  logic              push;
  logic              younger_in;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic [2:0]        slot;
  logic [2:0]        tail;
  logic              head_waited;
  logic              rotate;
  logic              shift;

  assign push = w_rd_valid && w_rd_ready;
  assign w_rd_ready = ready_q && rst_n;
  assign count_next = count + {2'b00, push} - {2'b00, head_go};
  assign slot = head_go ? count - 3'd1 : count;
  assign tail = count - 3'd1;

  // A head that has stood settled for two cycles without going moves to
  // the back, so a read held at dispatch does not stop the reads behind
  // it. Reads are not ordered among themselves, and each entry keeps its
  // own order flag against the store wherever it stands. A head that the
  // gathered store waits for changes places with the next entry only, so
  // that it is back at the head after one other read, unless the store
  // waits for that entry too: then the head moves to the back. Each such
  // move leaves one read fewer that the store waits for ahead of the first
  // read that it does not wait for, so that read reaches the head however
  // many reads of the store's line stand before it.
  logic              head_holds_store;
  logic              next_holds_store;
  logic              next_same_line;
  logic              next_changed;
  logic              turn;
  logic              swap;

  assign head_holds_store = head_same_line && !entry_younger[0] && store_open;
  // next_same_line is registered, so it is current for entry 1 one cycle
  // after entry 1 changed; until then a head that holds the store waits.
  assign next_holds_store = next_same_line && !entry_younger[1] && store_open;
  assign turn = head_settled && head_waited && !head_go && (count > 3'd1);
  assign rotate = turn && (!head_holds_store || (next_holds_store && !next_changed));
  assign swap = turn && head_holds_store && !next_holds_store && !next_changed;
  assign shift = head_go || rotate;

  // A read taken with or after the last beat of a store that is not yet
  // dispatched is younger than that store.
  assign younger_in = store_closing || (store_open && !store_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 3'd0;
      ready_q       <= 1'b0;
      entry_valid   <= '0;
      entry_younger <= '0;
    end else begin
      count   <= count_next;
      ready_q <= open && (count_next < 3'(DEPTH));
      for (int index = 0; index < DEPTH; index++) begin
        if (push && (slot == 3'(index))) begin
          entry_valid[index]   <= 1'b1;
          entry_younger[index] <= younger_in;
        end else if (rotate && (tail == 3'(index))) begin
          entry_valid[index]   <= 1'b1;
          entry_younger[index] <= entry_younger[0] && !store_go;
        end else if (swap && (index < 2)) begin
          entry_younger[index] <= entry_younger[1 - index] && !store_go;
        end else if (shift) begin
          entry_valid[index]   <= (index < DEPTH - 1) ? entry_valid[index + 1] : 1'b0;
          entry_younger[index] <= (index < DEPTH - 1) ? entry_younger[index + 1] && !store_go : 1'b0;
        end else if (store_go) begin
          entry_younger[index] <= 1'b0;
        end
      end
    end
  end

  // entries are written straight from the port
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && (slot == 3'(index))) begin
        entry_addr[index] <= w_rd_addr;
        entry_id[index]   <= w_rd_id;
      end else if (rotate && (tail == 3'(index))) begin
        entry_addr[index] <= entry_addr[0];
        entry_id[index]   <= entry_id[0];
      end else if (swap && (index < 2)) begin
        entry_addr[index] <= entry_addr[1 - index];
        entry_id[index]   <= entry_id[1 - index];
      end else if (shift && (index < DEPTH - 1)) begin
        entry_addr[index] <= entry_addr[index + 1];
        entry_id[index]   <= entry_id[index + 1];
      end
    end
  end

  // ---------------------------------------------------------------
  // order flags, registered for the dispatch cycle
  // ---------------------------------------------------------------
  // A read pushed in the last cycle is never older than a store that is
  // complete now, so the registered flags are current for the store. The
  // head's own flags are settled one cycle after it became the head.
  logic [DEPTH-1:0]  older_hit;
  logic              head_changed;

  for (genvar index = 0; index < DEPTH; index++) begin : g_older
    assign older_hit[index] = entry_valid[index] && !entry_younger[index] && (entry_addr[index] == store_addr);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_behind   <= 1'b0;
      head_same_line <= 1'b0;
      next_same_line <= 1'b0;
      head_changed   <= 1'b0;
      next_changed   <= 1'b0;
      head_waited    <= 1'b0;
    end else begin
      store_behind   <= |older_hit;
      head_same_line <= (entry_addr[0] == store_addr);
      next_same_line <= (entry_addr[1] == store_addr);
      head_changed   <= shift || swap || (push && (count == 3'd0));
      next_changed   <= shift || swap || (push && (slot == 3'd1));
      head_waited    <= head_settled && !shift && !swap;
    end
  end

  assign head_settled = entry_valid[0] && !head_changed;
  assign head_addr = entry_addr[0];
  assign head_id = entry_id[0];
  assign head_younger = entry_younger[0];
  // Idle only with the port closed, because a read can be accepted in the
  // cycle in which a drain takes effect.
  assign idle = (count == 3'd0) && !ready_q;

endmodule
