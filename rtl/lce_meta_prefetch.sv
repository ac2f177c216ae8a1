// ------------------------------------------------------------------
// lce_meta_prefetch.sv   next-region prefetch triggers and requests
// ------------------------------------------------------------------
module lce_meta_prefetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // lookups of reads and update buffer entries in the decision stage
  input  logic         access,
  input  logic         demand_miss,
  input  logic [28:0]  access_region,

  // outcome of a prefetch lookup
  input  logic         outcome_valid,
  input  logic [1:0]   outcome_index,
  input  logic         outcome_done,
  input  logic         outcome_retry,
  input  logic [28:0]  outcome_region,

  // lookup request
  output logic         request_valid,
  output logic [1:0]   request_index,
  output logic [28:0]  request_region,
  input  logic         request_take,

  input  logic         wake,
  output logic         idle
);

  localparam int TRIGGERS = 4;
  localparam int REQUESTS = 2;

  // lowest set bit of four: {found, index}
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
  // trigger table
  // ---------------------------------------------------------------
  // Regions reached by a prefetch wait here for their first access,
  // which prefetches the region after them.
  logic [TRIGGERS-1:0] trigger_valid;
  logic [28:0]         trigger_region [TRIGGERS];
  logic [TRIGGERS-1:0] trigger_hit;
  logic [1:0]          trigger_slot;
  logic                trigger;
  logic [28:0]         next_region;

  for (genvar entry = 0; entry < TRIGGERS; entry++) begin : g_trigger
    assign trigger_hit[entry] = trigger_valid[entry] && (trigger_region[entry] == access_region);
  end

  assign trigger = demand_miss || (access && (trigger_hit != '0));
  assign next_region = access_region + 29'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      trigger_valid <= '0;
      trigger_slot  <= 2'd0;
    end else if (outcome_valid && outcome_done) begin
      trigger_valid[trigger_slot] <= 1'b1;
      trigger_slot <= trigger_slot + 2'd1;
    end else if (access) begin
      trigger_valid <= trigger_valid & ~trigger_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (outcome_valid && outcome_done)
      trigger_region[trigger_slot] <= outcome_region;
  end

  // ---------------------------------------------------------------
  // requests
  // ---------------------------------------------------------------
  // A prefetch that finds no free fill slot waits for a wake instead of
  // being dropped, so a stream keeps its lead while fills are busy.
  logic [REQUESTS-1:0] valid;
  logic [REQUESTS-1:0] ready;
  logic [REQUESTS-1:0] flight;
  logic [28:0]         region [REQUESTS];
  logic [REQUESTS-1:0] same;
  logic [2:0]          free_first;
  logic [2:0]          ready_first;
  logic                push;

  for (genvar entry = 0; entry < REQUESTS; entry++) begin : g_same
    assign same[entry] = valid[entry] && (region[entry] == next_region);
  end

  assign free_first = first_of_four({2'b00, ~valid});
  assign ready_first = first_of_four({2'b00, valid & ready & ~flight});
  assign push = trigger && (same == '0) && free_first[2];

  assign request_valid = ready_first[2];
  assign request_index = ready_first[1:0];
  assign request_region = region[ready_first[0]];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid  <= '0;
      ready  <= '0;
      flight <= '0;
    end else begin
      for (int entry = 0; entry < REQUESTS; entry++) begin
        if (push && (free_first[1:0] == 2'(entry))) begin
          valid[entry]  <= 1'b1;
          ready[entry]  <= 1'b1;
          flight[entry] <= 1'b0;
        end else if (outcome_valid && (outcome_index == 2'(entry))) begin
          valid[entry]  <= !outcome_done;
          ready[entry]  <= outcome_retry;
          flight[entry] <= 1'b0;
        end else if (request_take && (request_index == 2'(entry))) begin
          ready[entry]  <= 1'b0;
          flight[entry] <= 1'b1;
        end else if (wake && valid[entry] && !flight[entry]) begin
          ready[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REQUESTS; entry++) begin
      if (push && (free_first[1:0] == 2'(entry)))
        region[entry] <= next_region;
    end
  end

  assign idle = (valid == '0);

endmodule
