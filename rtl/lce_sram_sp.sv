// ------------------------------------------------------------------
// lce_sram_sp.sv   single-port 128 x 64 macro with BIST mux
// ------------------------------------------------------------------
module lce_sram_sp (
  input  logic        clk,
  input  logic        bist_sel,

  // functional side
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,

  // BIST side
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;

  // port select
  assign ram_ce    = bist_sel ? bist_ce    : ce;
  assign ram_we    = bist_sel ? bist_we    : we;
  assign ram_addr  = bist_sel ? bist_addr  : addr;
  assign ram_wdata = bist_sel ? bist_wdata : wdata;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
