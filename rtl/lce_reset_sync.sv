// ------------------------------------------------------------------
// lce_reset_sync.sv   two-flop reset synchronizer with test bypass
// ------------------------------------------------------------------
module lce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges of the port reset pass the two flops, because the scan
  // flops of the kit have no asynchronous clear. Assertion therefore
  // reaches the domain on the second clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // test bypass
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
