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

  // queue head for dispatch
  output logic         head_valid,
  output logic [32:0]  head_addr,
  output logic [5:0]   head_id,
  output logic         head_younger,
  input  logic         head_go,

  output logic         idle
);

  localparam int DEPTH = 4;

  logic [32:0]       entry_addr    [DEPTH];
  logic [5:0]        entry_id      [DEPTH];
  logic [DEPTH-1:0]  entry_younger;

  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic              ready_q;
  logic              push;
  logic              younger_in;

  assign push = w_rd_valid && w_rd_ready;
  assign w_rd_ready = ready_q && rst_n;
  assign count_next = count + {2'b00, push} - {2'b00, head_go};

  // A read taken with or after the last beat of a store that is not yet
  // dispatched is younger than that store.
  assign younger_in = store_closing || (store_open && !store_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= 2'd0;
      tail    <= 2'd0;
      count   <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      head    <= head + {1'b0, head_go};
      tail    <= tail + {1'b0, push};
      count   <= count_next;
      ready_q <= open && (count_next < 3'(DEPTH));
    end
  end

  // entries are written straight from the port
  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[tail] <= w_rd_addr;
      entry_id[tail]   <= w_rd_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_younger <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && (tail == 2'(index)))
          entry_younger[index] <= younger_in;
        else if (store_go)
          entry_younger[index] <= 1'b0;
      end
    end
  end

  // A store must not pass an older read of its own line.
  logic [DEPTH-1:0] older_hit;

  for (genvar index = 0; index < DEPTH; index++) begin : g_older
    logic [1:0] slot_age;
    assign slot_age = index[1:0] - head;
    assign older_hit[index] = ({1'b0, slot_age} < count) && !entry_younger[index] && (entry_addr[index] == store_addr);
  end

  assign store_behind = |older_hit;
  assign head_valid = (count != 3'd0);
  assign head_addr = entry_addr[head];
  assign head_id = entry_id[head];
  assign head_younger = entry_younger[head];
  assign idle = (count == 3'd0);

endmodule
