// ------------------------------------------------------------------
// lce_tb_slice.sv   L2 slice model on the west ports
// ------------------------------------------------------------------
`timescale 1ns/1ps
module lce_tb_slice
  import lce_tb_ref_pkg::*;
  import lce_tb_score_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  output logic          w_st_valid,
  input  logic          w_st_ready,
  output logic [32:0]   w_st_addr,
  output logic [255:0]  w_st_data,
  output logic [31:0]   w_st_mask,
  output logic          w_st_last,

  output logic          w_rd_valid,
  input  logic          w_rd_ready,
  output logic [32:0]   w_rd_addr,
  output logic [5:0]    w_rd_id,

  input  logic          w_rr_valid,
  output logic          w_rr_ready,
  input  logic [255:0]  w_rr_data,
  input  logic [5:0]    w_rr_id,
  input  logic          w_rr_last
);

  // store in progress
  bit          st_active;
  int          st_beat;
  store_req_t  st_current;
  longint      st_first_cycle;

  // read request in progress
  bit          rd_active;
  logic [32:0] rd_line;
  logic [5:0]  rd_id;
  int          id_next;
  int          rd_tokens;

  // reads accepted in the cycle of a store's last beat to their line
  int          same_cycle;
  bit          store_done_now;
  logic [32:0] store_done_line;

  // return in progress
  bit          rr_active;
  logic [5:0]  rr_id;
  int          rr_beat;
  bit          rr_held;
  logic [262:0] rr_last_payload;
  longint      rr_first_cycle;

  // The test sequence's settings as they stood at the last falling clock
  // edge: a setting changed at a rising edge then takes effect at the next
  // one, whichever process the simulator runs first.
  int slice_rr_ready_pct_q;
  int slice_st_gap_pct_q;
  int slice_rd_gap_pct_q;
  bit slice_junk_q;
  bit slice_addr_junk_q;
  int slice_rd_spacing_q;
  int slice_rd_burst_q;
  bit rd_hold_q;
  bit st_hold_q;
  bit slice_rr_strict_q;
  always @(negedge clk) begin
    slice_rr_ready_pct_q = slice_rr_ready_pct;
    slice_st_gap_pct_q = slice_st_gap_pct;
    slice_rd_gap_pct_q = slice_rd_gap_pct;
    slice_junk_q = slice_junk;
    slice_addr_junk_q = slice_addr_junk;
    slice_rd_spacing_q = slice_rd_spacing;
    slice_rd_burst_q = slice_rd_burst;
    rd_hold_q = rd_hold;
    st_hold_q = st_hold;
    slice_rr_strict_q = slice_rr_strict;
  end
  initial begin
    slice_rr_ready_pct_q = slice_rr_ready_pct;
    slice_st_gap_pct_q = slice_st_gap_pct;
    slice_rd_gap_pct_q = slice_rd_gap_pct;
    slice_junk_q = slice_junk;
    slice_addr_junk_q = slice_addr_junk;
    slice_rd_spacing_q = slice_rd_spacing;
    slice_rd_burst_q = slice_rd_burst;
    rd_hold_q = rd_hold;
    st_hold_q = st_hold;
    slice_rr_strict_q = slice_rr_strict;
  end

  // This model's own random stream, so that its draws do not depend on
  // the order in which the simulator runs the bench's processes
  // (ref_model::rng_seed).
  localparam int RNG_STREAM = 1;
  function automatic longint unsigned rand64();
    return rand64_on(RNG_STREAM);
  endfunction
  function automatic logic [31:0] rand32();
    longint unsigned x;
    x = rand64_on(RNG_STREAM);
    return x[63:32];
  endfunction
  function automatic int rand_range(int lo, int hi);
    return rand_range_on(RNG_STREAM, lo, hi);
  endfunction
  function automatic bit rand_pct(int percent);
    return rand_range_on(RNG_STREAM, 0, 99) < percent;
  endfunction

  function automatic int free_id();
    for (int k = 0; k < 64; k++)
      if (!reads[(id_next + k) % 64].busy)
        return (id_next + k) % 64;
    return -1;
  endfunction

  task automatic drive_store_beat();
    w_st_valid <= 1'b1;
    // (draws never in a conditional's branch: Verilator may evaluate both)
    if (slice_addr_junk_q && st_beat != 0)
      w_st_addr <= 33'(rand64());
    else
      w_st_addr <= st_current.line;
    w_st_data <= st_current.data[256*st_beat +: 256];
    w_st_mask <= st_current.mask[32*st_beat +: 32];
    w_st_last <= (st_beat == 3);
  endtask

  task automatic idle_store();
    longint unsigned junk;
    w_st_valid <= 1'b0;
    if (slice_junk_q) begin
      w_st_addr <= 33'(rand64());
      junk = rand64();
      w_st_data <= {4{junk}};
      w_st_mask <= rand32();
      w_st_last <= rand_pct(50);
    end
  endtask

  task automatic idle_read();
    w_rd_valid <= 1'b0;
    if (slice_junk_q) begin
      w_rd_addr <= 33'(rand64());
      w_rd_id <= 6'(rand32());
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_active = 1'b0;
      st_beat = 0;
      rd_active = 1'b0;
      rd_tokens = 0;
      rr_active = 1'b0;
      rr_held = 1'b0;
      rr_beat = 0;
      w_st_valid <= 1'b0;
      w_st_last <= 1'b0;
      w_rd_valid <= 1'b0;
      w_rr_ready <= 1'b0;
    end else begin
      // -----------------------------------------------------------
      // store channel; a store's last beat is ordered before a read
      // accepted in the same cycle
      // -----------------------------------------------------------
      store_done_now = 1'b0;
      if (w_st_valid && w_st_ready) begin
        last_activity = cycle;
        if (st_beat == 0)
          st_first_cycle = cycle;
        if (st_beat == 3) begin
          store_done(st_current.line, st_current.data, st_current.mask);
          store_done_now = 1'b1;
          store_done_line = st_current.line;
          if (trace_on) begin
            trace_st_first.push_back(st_first_cycle);
            trace_st_last.push_back(cycle);
          end
          st_active = 1'b0;
        end else
          st_beat++;
        if (st_active) begin
          if (rand_pct(slice_st_gap_pct_q))
            idle_store();
          else
            drive_store_beat();
        end
      end else if (st_active && !w_st_valid) begin
        if (!rand_pct(slice_st_gap_pct_q))
          drive_store_beat();
      end
      if (!st_active) begin
        bit take;
        take = st_queue.size() > 0 && st_queue_at[0] < $realtime && !st_hold_q;
        if (take)
          take = !rand_pct(slice_st_gap_pct_q);
        if (take) begin
          st_current = st_queue.pop_front();
          void'(st_queue_at.pop_front());
          st_active = 1'b1;
          st_beat = 0;
          drive_store_beat();
        end else
          idle_store();
      end

      // -----------------------------------------------------------
      // read request channel
      // -----------------------------------------------------------
      // a token bucket keeps the request rate within one every
      // slice_rd_spacing cycles, with slice_rd_burst requests ahead
      if (rd_tokens < slice_rd_spacing_q * slice_rd_burst_q)
        rd_tokens++;
      if (w_rd_valid && w_rd_ready) begin
        if (store_done_now && store_done_line == rd_line)
          same_cycle++;
        read_accepted(int'(rd_id), rd_line);
        // input register, 4-entry read queue and a window of 16 reads
        if (reads_outstanding > 21)
          fail($sformatf("%0d reads accepted and not returned, more than the read queue and window hold", reads_outstanding));
        rd_active = 1'b0;
        rd_tokens -= slice_rd_spacing_q;
        id_next = (int'(rd_id) + 1) % 64;
      end
      if (!rd_active) begin
        int id;
        bit take;
        id = free_id();
        take = rd_queue.size() > 0 && rd_queue_at[0] < $realtime && id >= 0 && !rd_hold_q
               && rd_tokens + 1 >= slice_rd_spacing_q;
        if (take)
          take = !rand_pct(slice_rd_gap_pct_q);
        if (take) begin
          rd_line = rd_queue.pop_front();
          void'(rd_queue_at.pop_front());
          rd_id = 6'(id);
          rd_active = 1'b1;
          w_rd_valid <= 1'b1;
          w_rd_addr <= rd_line;
          w_rd_id <= 6'(id);
        end else
          idle_read();
      end

      // -----------------------------------------------------------
      // read returns
      // -----------------------------------------------------------
      if (rr_held && !(w_rr_valid && {w_rr_data, w_rr_id, w_rr_last} == rr_last_payload))
        fail("w_rr changed or dropped while waiting for ready");
      if (rr_active && slice_rr_strict_q && !w_rr_valid)
        fail($sformatf("read return id %0d has a gap after beat %0d", rr_id, rr_beat - 1));
      if (w_rr_valid && w_rr_ready) begin
        last_activity = cycle;
        if (rr_active && w_rr_id != rr_id)
          fail($sformatf("read return id %0d interleaved into return id %0d", w_rr_id, rr_id));
        if (!reads[w_rr_id].busy)
          fail($sformatf("read return with id %0d, which is not outstanding", w_rr_id));
        else begin
          if (!rr_active) begin
            rr_beat = 0;
            rr_first_cycle = cycle;
          end
          if (w_rr_data != reads[w_rr_id].value[256*rr_beat +: 256])
            fail($sformatf("read id %0d line %h beat %0d: data %h, expected %h", w_rr_id, reads[w_rr_id].line,
                           rr_beat, w_rr_data, reads[w_rr_id].value[256*rr_beat +: 256]));
          if (w_rr_last != (rr_beat == 3))
            fail($sformatf("read id %0d: w_rr_last %0d on beat %0d", w_rr_id, w_rr_last, rr_beat));
          if (rr_beat == 3) begin
            read_returned(int'(w_rr_id));
            if (trace_on) begin
              trace_rr_first.push_back(rr_first_cycle);
              trace_rr_last.push_back(cycle);
            end
            rr_active = 1'b0;
          end else begin
            rr_active = 1'b1;
            rr_id = w_rr_id;
            rr_beat++;
          end
        end
      end
      rr_held = w_rr_valid && !w_rr_ready;
      rr_last_payload = {w_rr_data, w_rr_id, w_rr_last};
      w_rr_ready <= rand_pct(slice_rr_ready_pct_q);
    end
  end

  function automatic bit quiet_link();
    return !st_active && !rd_active && st_queue.size() == 0 && rd_queue.size() == 0;
  endfunction

  function automatic bit store_busy();
    return st_active || st_queue.size() > 0;
  endfunction

  initial begin
    st_active = 1'b0;
    st_beat = 0;
    rd_active = 1'b0;
    rr_active = 1'b0;
    rr_held = 1'b0;
    rr_beat = 0;
    id_next = 0;
    rd_tokens = 0;
    same_cycle = 0;
    store_done_now = 1'b0;
    store_done_line = '0;
    rd_id = '0;
    rd_line = '0;
    rr_id = '0;
    rr_last_payload = '0;
    st_first_cycle = 0;
    rr_first_cycle = 0;
    w_st_valid = 1'b0;
    w_st_addr = '0;
    w_st_data = '0;
    w_st_mask = '0;
    w_st_last = 1'b0;
    w_rd_valid = 1'b0;
    w_rd_addr = '0;
    w_rd_id = '0;
    w_rr_ready = 1'b0;
  end

endmodule
