// ------------------------------------------------------------------
// lce_east_if.sv   east request arbiter and write data sequencer
// ------------------------------------------------------------------
module lce_east_if #(
  parameter int TAG_W = 40
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // east request port
  output logic              e_req_valid,
  input  logic              e_req_ready,
  output logic              e_req_write,
  output logic [34:0]       e_req_addr,
  output logic [2:0]        e_req_sectors,
  output logic [4:0]        e_req_id,

  // east write data port
  output logic              e_wd_valid,
  input  logic              e_wd_ready,
  output logic [511:0]      e_wd_data,
  output logic [63:0]       e_wd_strb,
  output logic              e_wd_last,

  // compressed lines
  input  logic              line_valid,
  output logic              line_ready,
  input  logic [3:0]        line_code,
  input  logic [2:0]        line_sectors,
  input  logic [1023:0]     line_data,
  input  logic [TAG_W-1:0]  line_tag,

  // new state of a stored line
  output logic              commit_valid,
  output logic [3:0]        commit_code,
  output logic [TAG_W-1:0]  commit_tag,

  // reads from the metadata pipeline
  input  logic              read_push,
  input  logic [32:0]       read_addr,
  input  logic [3:0]        read_code,
  input  logic [5:0]        read_id,
  input  logic [3:0]        read_order,
  output logic [2:0]        read_free,
  output logic              read_grant,
  output logic [3:0]        read_grant_order,

  // old line fetches of the merge buffer
  input  logic              fetch_valid,
  input  logic [32:0]       fetch_addr,
  input  logic [3:0]        fetch_code,
  input  logic [3:0]        fetch_entry,
  output logic              fetch_ready,

  // read returns in the engine and read beats taken from e_rr
  input  logic [2:0]        return_backlog,
  input  logic              return_taken,

  // metadata fills and write-backs
  input  logic              meta_valid,
  input  logic              meta_write,
  input  logic [34:0]       meta_addr,
  input  logic [63:0]       meta_word,
  input  logic [1:0]        meta_offset,
  input  logic              meta_slot,
  output logic              meta_ready,

  // outstanding read table
  input  logic              ort_free_valid,
  input  logic [4:0]        ort_free_id,
  output logic              ort_alloc,
  output logic              ort_alloc_meta,
  output logic              ort_alloc_merge,
  output logic [5:0]        ort_alloc_dest,
  output logic [3:0]        ort_alloc_code,

  output logic              event_writeback,
  output logic [2:0]        event_sectors_written,
  output logic [2:0]        event_sectors_read,
  output logic              idle
);

  // sectors read for a state code; reserved codes read as uncompressed
  function automatic logic [2:0] sectors_of(input logic [3:0] code);
    case (code)
      4'd1:    return 3'd0;
      4'd2:    return 3'd1;
      4'd3:    return 3'd2;
      4'd4:    return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // read queue
  // ---------------------------------------------------------------
  localparam int READS = 4;

  logic [32:0]  queue_addr  [READS];
  logic [3:0]   queue_code  [READS];
  logic [5:0]   queue_id    [READS];
  logic [3:0]   queue_order [READS];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head  <= queue_head + {1'b0, read_grant};
      queue_tail  <= queue_tail + {1'b0, read_push};
      queue_count <= queue_count + {2'b00, read_push} - {2'b00, read_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      queue_addr[queue_tail]  <= read_addr;
      queue_code[queue_tail]  <= read_code;
      queue_id[queue_tail]    <= read_id;
      queue_order[queue_tail] <= read_order;
    end
  end

  assign queue_valid = (queue_count != 3'd0);
  assign read_free = READS[2:0] - queue_count;
  assign read_grant_order = queue_order[queue_head];

  // ---------------------------------------------------------------
  // write sequencer
  // ---------------------------------------------------------------
  logic         write_valid;
  logic [34:0]  write_addr;
  logic [2:0]   write_sectors;
  logic         write_grant;
  logic         write_room;
  logic         meta_write_grant;
  logic         write_idle;
  logic         hold_valid;
  logic         hold_write;

  lce_east_write #(
    .TAG_W (TAG_W)
  ) u_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_code       (line_code),
    .line_sectors    (line_sectors),
    .line_data       (line_data),
    .line_tag        (line_tag),
    .request_valid   (write_valid),
    .request_addr    (write_addr),
    .request_sectors (write_sectors),
    .request_grant   (write_grant),
    .request_direct  (!e_req_valid),
    .request_held    (hold_valid && hold_write),
    .data_room       (write_room),
    .meta_grant      (meta_write_grant),
    .meta_word       (meta_word),
    .meta_offset     (meta_offset),
    .commit_valid    (commit_valid),
    .commit_code     (commit_code),
    .commit_tag      (commit_tag),
    .e_wd_valid      (e_wd_valid),
    .e_wd_ready      (e_wd_ready),
    .e_wd_data       (e_wd_data),
    .e_wd_strb       (e_wd_strb),
    .e_wd_last       (e_wd_last),
    .idle            (write_idle)
  );

  // ---------------------------------------------------------------
  // request arbiter
  // ---------------------------------------------------------------
  // Metadata goes first, so fills are never held behind data, then line
  // writes; fetches and reads take turns. Reads of every kind need a
  // free id, and writes room for their data.
  logic  load;
  logic  meta_ok;
  logic  fetch_ok;
  logic  read_ok;
  logic  pick_meta;
  logic  pick_write;
  logic  pick_fetch;
  logic  pick_read;
  logic  pick_any;
  logic  fetch_turn;

  // A grant needs only the holding register free, so e_req_ready stops at
  // the port registers and never reaches the arbiter or the units it
  // answers.
  assign load = !hold_valid;
  assign meta_ok = meta_valid && (meta_write ? write_room : ort_free_valid);

  // read pacing
  // Read grants pause while 4 or more read lines wait for the west port
  // and at least 9 reads are still in the fabric. The fabric returns
  // lines in the order they fall due, so a backlog of returned reads left
  // in the fabric would delay every old-line fetch behind it, and the
  // reads still in flight keep the west port busy during the pause.
  localparam int PACE_BACKLOG = 4;
  localparam int PACE_IN_FLIGHT = 9;

  logic        read_paced;
  logic [4:0]  reads_east;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reads_east <= 5'd0;
    else
      reads_east <= reads_east + {4'd0, read_grant} - {4'd0, return_taken};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_paced <= 1'b0;
    else
      read_paced <= (return_backlog >= 3'(PACE_BACKLOG)) && (reads_east >= 5'(PACE_IN_FLIGHT));
  end

  assign fetch_ok = fetch_valid && ort_free_valid;
  assign read_ok = queue_valid && ort_free_valid && !read_paced;

  assign pick_meta = meta_ok;
  assign pick_write = !meta_ok && write_valid && write_room;
  assign pick_fetch = !meta_ok && !pick_write && fetch_ok && (fetch_turn || !read_ok);
  assign pick_read = !meta_ok && !pick_write && read_ok && !(fetch_turn && fetch_ok);
  assign pick_any = pick_meta || pick_write || pick_fetch || pick_read;

  assign meta_ready = load && pick_meta;
  assign meta_write_grant = meta_ready && meta_write;
  assign write_grant = load && pick_write;
  assign fetch_ready = load && pick_fetch;
  assign read_grant = load && pick_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_turn <= 1'b0;
    else if (fetch_ready)
      fetch_turn <= 1'b0;
    else if (read_grant)
      fetch_turn <= 1'b1;
  end

  // granted request
  logic         grant_write;
  logic [34:0]  grant_addr;
  logic [2:0]   grant_sectors;
  logic [4:0]   grant_id;
  logic         grant_meta;

  assign grant_write = (pick_meta && meta_write) || pick_write;
  assign grant_id = grant_write ? 5'd0 : ort_free_id;
  assign grant_meta = pick_meta;

  always_comb begin
    if (pick_meta) begin
      grant_sectors = 3'd1;
      grant_addr = meta_addr;
    end else if (pick_write) begin
      grant_sectors = write_sectors;
      grant_addr = write_addr;
    end else if (pick_fetch) begin
      grant_sectors = sectors_of(fetch_code);
      grant_addr = {fetch_addr, 2'b00};
    end else begin
      grant_sectors = sectors_of(queue_code[queue_head]);
      grant_addr = {queue_addr[queue_head], 2'b00};
    end
  end

  // ---------------------------------------------------------------
  // request register and holding register
  // ---------------------------------------------------------------
  // A request granted while the port register is full and not accepted
  // waits in the holding register and enters the port register next.
  // With the port free a grant goes straight to the port register.
  logic         out_load;
  logic [34:0]  hold_addr;
  logic [2:0]   hold_sectors;
  logic [4:0]   hold_id;
  logic         hold_meta;

  assign out_load = !e_req_valid || e_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= !out_load && (hold_valid || (load && pick_any));
  end

  always_ff @(posedge clk) begin
    if (load && pick_any) begin
      hold_write   <= grant_write;
      hold_addr    <= grant_addr;
      hold_sectors <= grant_sectors;
      hold_id      <= grant_id;
      hold_meta    <= grant_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_req_valid   <= 1'b0;
      e_req_write   <= 1'b0;
      e_req_addr    <= 35'd0;
      e_req_sectors <= 3'd0;
      e_req_id      <= 5'd0;
    end else if (out_load) begin
      if (hold_valid) begin
        e_req_valid   <= 1'b1;
        e_req_write   <= hold_write;
        e_req_addr    <= hold_addr;
        e_req_sectors <= hold_sectors;
        e_req_id      <= hold_id;
      end else begin
        e_req_valid   <= pick_any;
        e_req_write   <= grant_write;
        e_req_addr    <= grant_addr;
        e_req_sectors <= grant_sectors;
        e_req_id      <= grant_id;
      end
    end
  end

  // ---------------------------------------------------------------
  // read ids
  // ---------------------------------------------------------------
  assign ort_alloc = (meta_ready && !meta_write) || fetch_ready || read_grant;
  assign ort_alloc_meta = pick_meta;
  assign ort_alloc_merge = pick_fetch;
  assign ort_alloc_dest = pick_meta ? {5'd0, meta_slot} : (pick_fetch ? {2'b00, fetch_entry} : queue_id[queue_head]);
  assign ort_alloc_code = pick_fetch ? fetch_code : queue_code[queue_head];

  // Requests are counted as they enter the port register.
  logic         enter_valid;
  logic         enter_write;
  logic         enter_meta;
  logic [2:0]   enter_sectors;

  assign enter_valid = out_load && (hold_valid || pick_any);
  assign enter_write = hold_valid ? hold_write : grant_write;
  assign enter_meta = hold_valid ? hold_meta : grant_meta;
  assign enter_sectors = hold_valid ? hold_sectors : grant_sectors;

  assign event_writeback = enter_valid && enter_meta && enter_write;
  assign event_sectors_written = (enter_valid && !enter_meta && enter_write) ? enter_sectors : 3'd0;
  assign event_sectors_read = (enter_valid && !enter_meta && !enter_write) ? enter_sectors : 3'd0;

  assign idle = write_idle && !queue_valid && !e_req_valid && !hold_valid;

endmodule
