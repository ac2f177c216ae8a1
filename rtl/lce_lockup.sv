// ------------------------------------------------------------------
// lce_lockup.sv   scan lockup latch, transparent while clk is low
// ------------------------------------------------------------------
module lce_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
