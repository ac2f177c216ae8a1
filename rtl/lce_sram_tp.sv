// ------------------------------------------------------------------
// lce_sram_tp.sv   two-port 64 x 64 masked macro with BIST mux
// ------------------------------------------------------------------
module lce_sram_tp (
  input  logic        clk,
  input  logic        bist_sel,

  // functional write port
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // functional read port
  input  logic        ren,
  input  logic [5:0]  raddr,

  // BIST side
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,

  output logic [63:0] rdata
);

  logic        ram_wen;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic        ram_ren;
  logic [5:0]  ram_raddr;

  // port select, BIST writes whole words
  assign ram_wen   = bist_sel ? bist_wen    : wen;
  assign ram_waddr = bist_sel ? bist_waddr  : waddr;
  assign ram_wdata = bist_sel ? bist_wdata  : wdata;
  assign ram_wmask = bist_sel ? {64{1'b1}}  : wmask;
  assign ram_ren   = bist_sel ? bist_ren    : ren;
  assign ram_raddr = bist_sel ? bist_raddr  : raddr;

  // both ports run on the core clock
  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (ram_wen),
    .ren_in    (ram_ren),
    .waddr_in  (ram_waddr),
    .raddr_in  (ram_raddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask),
    .rdata_out (rdata)
  );

endmodule
