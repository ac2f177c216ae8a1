// ------------------------------------------------------------------
// lce_tb_stalls.sv   stall account of the throughput runs
// ------------------------------------------------------------------
`timescale 1ns/1ps
module lce_tb_stalls
  import lce_tb_ref_pkg::*;
  import lce_tb_score_pkg::*;
(
  input  logic  clk,
  input  logic  w_st_valid,
  input  logic  w_st_ready,
  input  logic  w_rr_valid,
  input  logic  w_rr_ready,
  input  logic  e_req_valid,
  input  logic  e_req_ready,
  input  logic  e_wd_valid,
  input  logic  e_wd_ready,
  input  logic  e_rr_valid,
  input  logic  e_rr_ready
);

  // The bench sees the engine at its ports only, so each lost cycle is
  // put down to what the ports and the scoreboard show at that cycle,
  // first match in the order below.
  typedef enum int {
    STORE_EAST,        // e_req or e_wd held by the fabric
    STORE_MERGE,       // 16 lines with a partial store not yet written east
    STORE_LINE,        // the last store waits behind an older store or read of its line
    STORE_META,        // a metadata fill is in flight
    STORE_ENGINE,      // none of these: compressor, merge port, dispatch or east grant
    STORE_CAUSES
  } store_cause_t;

  typedef enum int {
    RETURN_SLICE,      // w_rr held by the slice
    RETURN_STAGING,    // a line is back from the fabric or answered as zero
    RETURN_HELD,       // the reads left are in the fabric, whose e_rr beat the engine holds
    RETURN_FABRIC,     // every read left is in the fabric's round trip
    RETURN_META,       // no read issued east, a metadata fill in flight
    RETURN_EAST,       // no read issued east, e_req held by the fabric
    RETURN_DISPATCH,   // no read issued east: dispatch, read window or ORT
    RETURN_CAUSES
  } return_cause_t;

  bit     on = 1'b0;
  longint store_cycle [$];
  int     store_cause [$];
  longint return_cycle [$];
  int     return_cause [$];

  function automatic void clear();
    store_cycle.delete();
    store_cause.delete();
    return_cycle.delete();
    return_cause.delete();
  endfunction

  function automatic store_cause_t store_reason();
    if ((e_req_valid && !e_req_ready) || (e_wd_valid && !e_wd_ready))
      return STORE_EAST;
    if (partial_lines() >= 16)
      return STORE_MERGE;
    if (last_store_held())
      return STORE_LINE;
    if (fills_out > 0)
      return STORE_META;
    return STORE_ENGINE;
  endfunction

  function automatic return_cause_t return_reason();
    bit in_engine;
    bit in_fabric;
    if (w_rr_valid && !w_rr_ready)
      return RETURN_SLICE;
    in_engine = 1'b0;
    in_fabric = 1'b0;
    foreach (reads[id])
      if (reads[id].busy) begin
        if (read_stage[id] == READ_IN_ENGINE)
          in_engine = 1'b1;
        if (read_stage[id] == READ_IN_FABRIC)
          in_fabric = 1'b1;
      end
    if (in_engine)
      return RETURN_STAGING;
    if (in_fabric && e_rr_valid && !e_rr_ready)
      return RETURN_HELD;
    if (in_fabric)
      return RETURN_FABRIC;
    if (fills_out > 0)
      return RETURN_META;
    if (e_req_valid && !e_req_ready)
      return RETURN_EAST;
    return RETURN_DISPATCH;
  endfunction

  // sampled ahead of the slice and fabric updates of the same edge
  always @(posedge clk)
    if (on) begin
      if (w_st_valid && !w_st_ready) begin
        store_cycle.push_back(cycle);
        store_cause.push_back(int'(store_reason()));
      end
      if (reads_outstanding > 0 && !(w_rr_valid && w_rr_ready)) begin
        return_cycle.push_back(cycle);
        return_cause.push_back(int'(return_reason()));
      end
    end

  // Counts inside a window of cycles, printed one cause a line. An
  // empty account of a run that had a window means nothing was
  // recorded, which fails.
  function automatic void report(string run, longint store_first, longint store_last, longint return_first, longint return_last);
    int counts [STORE_CAUSES];
    int returns [RETURN_CAUSES];
    int total;
    store_cause_t sc;
    return_cause_t rc;
    if (store_last < store_first || return_last < return_first) begin
      fail($sformatf("stall account of %s: no measured window", run));
      return;
    end
    foreach (counts[i])
      counts[i] = 0;
    foreach (returns[i])
      returns[i] = 0;
    foreach (store_cycle[i])
      if (store_cycle[i] >= store_first && store_cycle[i] <= store_last)
        counts[store_cause[i]]++;
    foreach (return_cycle[i])
      if (return_cycle[i] >= return_first && return_cycle[i] <= return_last)
        returns[return_cause[i]]++;
    total = 0;
    foreach (counts[i])
      total += counts[i];
    $display("STALLS %s w_st ready low, %0d of %0d cycles", run, total, store_last - store_first + 1);
    for (int i = 0; i < int'(STORE_CAUSES); i++) begin
      sc = store_cause_t'(i);
      $display("STALLS %s   w_st %-16s %6d", run, sc.name(), counts[i]);
    end
    total = 0;
    foreach (returns[i])
      total += returns[i];
    $display("STALLS %s w_rr no beat with a read outstanding, %0d of %0d cycles", run, total, return_last - return_first + 1);
    for (int i = 0; i < int'(RETURN_CAUSES); i++) begin
      rc = return_cause_t'(i);
      $display("STALLS %s   w_rr %-16s %6d", run, rc.name(), returns[i]);
    end
  endfunction

endmodule
