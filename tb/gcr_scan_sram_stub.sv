// ============================================================================
// gcr_scan_sram_stub.sv : 256x64 SRAM macro as a stub for scan shift
// ============================================================================

// The macro is on no chain, so its inputs are left unread and its outputs
// are tied low.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  // verilator lint_off UNUSEDSIGNAL
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0] A_DOUT
);

  assign A_DOUT = '0;

endmodule
