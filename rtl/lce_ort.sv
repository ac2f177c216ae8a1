// ------------------------------------------------------------------
// lce_ort.sv   outstanding read table of 32 east read ids
// ------------------------------------------------------------------
module lce_ort (
  input  logic        clk,
  input  logic        rst_n,

  // code lookup of the decompressor
  input  logic [4:0]  lookup_id,
  output logic [3:0]  lookup_code,
  output logic        lookup_meta,
  output logic        lookup_merge,
  output logic [5:0]  lookup_dest,
  output logic [31:0] kind_meta_all,
  output logic [31:0] kind_merge_all,

  // finished line, with the destination its lookup returned
  input  logic        line_valid,
  input  logic [4:0]  line_id,
  input  logic        line_meta,
  input  logic        line_merge,
  input  logic [5:0]  line_dest,
  output logic        line_ready,
  input  logic        read_ready,
  input  logic        merge_ready,
  output logic        read_valid,
  output logic [5:0]  read_id,
  output logic        merge_valid,
  output logic [3:0]  merge_entry,
  output logic        meta_valid,
  output logic        meta_slot,

  // allocation with the east request
  input  logic        alloc,
  input  logic        alloc_meta,
  input  logic        alloc_merge,
  input  logic [5:0]  alloc_dest,
  input  logic [3:0]  alloc_code,
  output logic        free_valid,
  output logic [4:0]  free_id,

  output logic        idle
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  kind_meta;
  logic [ENTRIES-1:0]  kind_merge;
  logic [5:0]          dest [ENTRIES];
  logic [3:0]          code [ENTRIES];
  logic                release_line;

  // ---------------------------------------------------------------
  // lowest free entry
  // ---------------------------------------------------------------
  // Four-way priority cells in a tree of three levels, so the free id
  // stays short enough to feed the east request register directly.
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

  logic [ENTRIES-1:0]  free;
  logic [2:0]          group_first [8];
  logic [7:0]          group_any;
  logic [2:0]          half_first [2];
  logic [4:0]          half_index [2];

  assign free = ~valid;

  for (genvar group = 0; group < 8; group++) begin : g_group
    assign group_first[group] = first_of_four(free[4*group +: 4]);
    assign group_any[group] = group_first[group][2];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_first[half] = first_of_four(group_any[4*half +: 4]);
    assign half_index[half] = {half[0], half_first[half][1:0], group_first[4*half + half_first[half][1:0]][1:0]};
  end

  assign free_valid = half_first[0][2] || half_first[1][2];
  assign free_id = half_first[0][2] ? half_index[0] : half_index[1];

  // ---------------------------------------------------------------
  // entries
  // ---------------------------------------------------------------
  assign release_line = line_valid && line_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      kind_meta  <= '0;
      kind_merge <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (alloc && (free_id == 5'(index))) begin
          valid[index]      <= 1'b1;
          kind_meta[index]  <= alloc_meta;
          kind_merge[index] <= alloc_merge;
        end else if (release_line && (line_id == 5'(index))) begin
          valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (alloc && (free_id == 5'(index))) begin
        dest[index] <= alloc_dest;
        code[index] <= alloc_code;
      end
    end
  end

  // ---------------------------------------------------------------
  // lookups
  // ---------------------------------------------------------------
  // The decompressor reads the code and destination while the line
  // decodes and holds them with the line. An entry is written only while
  // it is free and released only when the finished line is taken, so the
  // held copy stays current.
  assign lookup_code = code[lookup_id];
  assign lookup_meta = kind_meta[lookup_id];
  assign lookup_merge = kind_merge[lookup_id];
  assign lookup_dest = dest[lookup_id];
  assign kind_meta_all = kind_meta;
  assign kind_merge_all = kind_merge;

  assign line_ready = line_meta || (line_merge ? merge_ready : read_ready);
  assign read_valid = line_valid && !line_meta && !line_merge;
  assign merge_valid = line_valid && line_merge;
  assign meta_valid = line_valid && line_meta;
  assign read_id = line_dest;
  assign merge_entry = line_dest[3:0];
  assign meta_slot = line_dest[0];

  assign idle = (valid == '0);

endmodule
