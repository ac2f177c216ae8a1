// ------------------------------------------------------------------
// lce_meta_park.sv   reads parked behind a metadata miss
// ------------------------------------------------------------------
module lce_meta_park (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // a new read that could not finish its lookup
  input  logic         park,
  input  logic         park_ready,
  input  logic         park_counted,
  input  logic [32:0]  park_addr,
  input  logic [5:0]   park_id,
  input  logic [3:0]   park_order,
  output logic [2:0]   free_count,

  // replay into the lookup stage
  output logic         replay_valid,
  output logic [1:0]   replay_index,
  output logic [32:0]  replay_addr,
  output logic [5:0]   replay_id,
  output logic [3:0]   replay_order,
  output logic         replay_counted,
  input  logic         replay_take,

  // outcome of a replay
  input  logic         outcome_valid,
  input  logic [1:0]   outcome_index,
  input  logic         outcome_done,
  input  logic         outcome_ready,
  input  logic         outcome_counted,

  input  logic         wake,
  output logic         empty
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  ready;
  logic [ENTRIES-1:0]  flight;
  logic [ENTRIES-1:0]  counted;
  logic [32:0]         addr  [ENTRIES];
  logic [5:0]          id    [ENTRIES];
  logic [3:0]          order [ENTRIES];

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

  logic [2:0] free_first;
  logic [2:0] replay_first;

  assign free_first = first_of_four(~valid);
  // Replays are served in turn from a rotating start, so a read that
  // keeps retrying cannot starve the others.
  logic [1:0] replay_turn;
  logic [3:0] replay_rotated;

  assign replay_rotated = 4'((({valid & ready & ~flight, valid & ready & ~flight}) >> replay_turn));
  assign replay_first = first_of_four(replay_rotated);

  assign replay_valid = replay_first[2];
  assign replay_index = replay_first[1:0] + replay_turn;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      replay_turn <= 2'd0;
    else if (replay_take)
      replay_turn <= replay_index + 2'd1;
  end
  assign replay_addr = addr[replay_index];
  assign replay_id = id[replay_index];
  assign replay_order = order[replay_index];
  assign replay_counted = counted[replay_index];

  always_comb begin
    free_count = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++)
      free_count = free_count + {2'd0, !valid[entry]};
  end

  // An entry that is in the pipeline ignores a wake, because its
  // outcome is decided on state at least as new as the wake's cause.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid   <= '0;
      ready   <= '0;
      flight  <= '0;
      counted <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (park && (free_first[1:0] == 2'(entry))) begin
          valid[entry]   <= 1'b1;
          ready[entry]   <= park_ready;
          flight[entry]  <= 1'b0;
          counted[entry] <= park_counted;
        end else if (outcome_valid && (outcome_index == 2'(entry))) begin
          valid[entry]   <= !outcome_done;
          ready[entry]   <= outcome_ready;
          flight[entry]  <= 1'b0;
          counted[entry] <= counted[entry] || outcome_counted;
        end else if (replay_take && (replay_index == 2'(entry))) begin
          ready[entry]  <= 1'b0;
          flight[entry] <= 1'b1;
        end else if (wake && valid[entry] && !flight[entry]) begin
          ready[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (park && (free_first[1:0] == 2'(entry))) begin
        addr[entry]  <= park_addr;
        id[entry]    <= park_id;
        order[entry] <= park_order;
      end
    end
  end

  assign empty = (valid == '0);

endmodule
