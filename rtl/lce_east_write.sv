// ------------------------------------------------------------------
// lce_east_write.sv   east line buffer and write data sequencer
// ------------------------------------------------------------------
module lce_east_write #(
  parameter int TAG_W = 40
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // compressed line
  input  logic              line_valid,
  output logic              line_ready,
  input  logic [3:0]        line_code,
  input  logic [2:0]        line_sectors,
  input  logic [1023:0]     line_data,
  input  logic [TAG_W-1:0]  line_tag,

  // write request of the line
  output logic              request_valid,
  output logic [34:0]       request_addr,
  output logic [2:0]        request_sectors,
  input  logic              request_grant,

  // metadata write-back granted on the request channel
  input  logic              meta_grant,
  input  logic [63:0]       meta_word,
  input  logic [1:0]        meta_offset,

  // new state of the line, the cycle after its request is granted or
  // after a zero line leaves the compressor
  output logic              commit_valid,
  output logic [3:0]        commit_code,
  output logic [TAG_W-1:0]  commit_tag,

  // east write data port
  output logic              e_wd_valid,
  input  logic              e_wd_ready,
  output logic [255:0]      e_wd_data,
  output logic [31:0]       e_wd_strb,
  output logic              e_wd_last,

  output logic              idle
);

  // ---------------------------------------------------------------
  // line buffer
  // ---------------------------------------------------------------
  // The buffer frees the compressor with registered state alone, so the
  // east ready inputs never reach the compressor's stall logic. A line
  // granted in the cycle it arrives sends its first beat straight from
  // the compressor's sector register.
  logic              buffer_valid;
  logic              buffer_granted;
  logic [1:0]        buffer_beat;
  logic [2:0]        buffer_sectors;
  logic [3:0]        buffer_code;
  logic [TAG_W-1:0]  buffer_tag;
  logic [1023:0]     buffer_data;
  logic              buffer_clock;

  logic              handoff;
  logic              handoff_zero;
  logic              handoff_data;
  logic [TAG_W-1:0]  current_tag;

  assign line_ready = !buffer_valid;
  assign handoff = line_valid && !buffer_valid;
  assign handoff_zero = handoff && (line_sectors == 3'd0);
  assign handoff_data = handoff && (line_sectors != 3'd0);

  assign current_tag = buffer_valid ? buffer_tag : line_tag;
  assign request_valid = (buffer_valid && !buffer_granted) || handoff_data;
  assign request_addr = {current_tag[32:0], 2'b00};
  assign request_sectors = buffer_valid ? buffer_sectors : line_sectors;

  // The commit is registered so that the east ready inputs stop at this
  // register and never reach the update buffer or the order table.
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= request_grant || handoff_zero;
  end

  always_ff @(posedge clk) begin
    if (request_grant || handoff_zero) begin
      commit_code <= buffer_valid ? buffer_code : line_code;
      commit_tag  <= current_tag;
    end
  end

  // ---------------------------------------------------------------
  // data jobs in request order
  // ---------------------------------------------------------------
  localparam int JOBS = 3;

  logic              job_is_line [JOBS];
  logic [63:0]       job_word    [JOBS];
  logic [1:0]        job_offset  [JOBS];
  logic [1:0]        job_head;
  logic [1:0]        job_tail;
  logic [1:0]        job_count;

  logic              push;
  logic              push_is_line;
  logic              queue_empty;
  logic              current_valid;
  logic              current_is_line;
  logic [63:0]       current_word;
  logic [1:0]        current_offset;

  logic              send;
  logic              send_load;
  logic [1:0]        line_beat;
  logic [2:0]        line_count;
  logic              line_final;
  logic              job_done;
  logic              queue_push;
  logic              queue_pop;

  assign push = request_grant || meta_grant;
  assign push_is_line = request_grant;
  assign queue_empty = (job_count == 2'd0);

  assign current_valid = !queue_empty || push;
  assign current_is_line = queue_empty ? push_is_line : job_is_line[job_head];
  assign current_word = queue_empty ? meta_word : job_word[job_head];
  assign current_offset = queue_empty ? meta_offset : job_offset[job_head];

  assign line_beat = buffer_valid ? buffer_beat : 2'd0;
  assign line_count = buffer_valid ? buffer_sectors : line_sectors;
  assign line_final = ({1'b0, line_beat} == (line_count - 3'd1));

  assign send_load = !e_wd_valid || e_wd_ready;
  assign send = current_valid && send_load;
  assign job_done = !current_is_line || line_final;
  assign queue_pop = !queue_empty && send && job_done;
  assign queue_push = push && !(queue_empty && send && job_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head  <= 2'd0;
      job_tail  <= 2'd0;
      job_count <= 2'd0;
    end else begin
      job_head  <= queue_pop ? ((job_head == 2'(JOBS - 1)) ? 2'd0 : job_head + 2'd1) : job_head;
      job_tail  <= queue_push ? ((job_tail == 2'(JOBS - 1)) ? 2'd0 : job_tail + 2'd1) : job_tail;
      job_count <= job_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      job_is_line[job_tail] <= push_is_line;
      job_word[job_tail]    <= meta_word;
      job_offset[job_tail]  <= meta_offset;
    end
  end

  // ---------------------------------------------------------------
  // buffer state
  // ---------------------------------------------------------------
  logic line_send;

  assign line_send = send && current_is_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid   <= 1'b0;
      buffer_granted <= 1'b0;
      buffer_beat    <= 2'd0;
    end else if (handoff_data) begin
      buffer_valid   <= !(line_send && line_final);
      buffer_granted <= request_grant;
      buffer_beat    <= line_send ? 2'd1 : 2'd0;
    end else if (buffer_valid) begin
      if (line_send && line_final) begin
        buffer_valid   <= 1'b0;
        buffer_granted <= 1'b0;
      end else if (request_grant) begin
        buffer_granted <= 1'b1;
      end
      if (line_send)
        buffer_beat <= buffer_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_data) begin
      buffer_sectors <= line_sectors;
      buffer_code    <= line_code;
      buffer_tag     <= line_tag;
    end
  end

  lce_clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (handoff_data),
    .test_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data <= line_data;
  end

  // ---------------------------------------------------------------
  // write data register
  // ---------------------------------------------------------------
  logic [255:0] beat_data;
  logic         data_clock;

  assign beat_data = buffer_valid ? buffer_data[256*buffer_beat +: 256] : line_data[255:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_wd_valid <= 1'b0;
      e_wd_last  <= 1'b0;
      e_wd_strb  <= 32'd0;
    end else if (send) begin
      e_wd_valid <= 1'b1;
      e_wd_last  <= job_done;
      e_wd_strb  <= current_is_line ? 32'hFFFF_FFFF : (32'h0000_00FF << (8 * current_offset));
    end else if (send_load) begin
      e_wd_valid <= 1'b0;
    end
  end

  lce_clock_gate u_data_gate (
    .clk     (clk),
    .en      (send),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    e_wd_data <= current_is_line ? beat_data : ({192'd0, current_word} << (64 * current_offset));
  end

  assign idle = !buffer_valid && queue_empty && !e_wd_valid;

endmodule
