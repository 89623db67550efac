// ============================================================================
// gcr_top.sv : Wigtown-GCR top level
// ============================================================================

module gcr_top
  import gcr_pkg::*;
(
  input  logic          clk_smp,
  input  logic          rst_smp_n,

  input  logic          smp_valid,
  input  logic [LINES*LANES*SAMPLE_BITS-1:0] smp_data,

  output logic          det_valid,
  output logic [63:0]   det_data,
  input  logic          det_ready,

  output logic          las_code_sel,
  output logic          las_trigger,

  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [4*PARTS+3:0] scan_in,
  output logic [4*PARTS+3:0] scan_out
);

endmodule
