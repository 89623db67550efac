// ============================================================================
// gcr_top_harness.svh : gcr_top ports, clocks and bus transfers
// ============================================================================

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  localparam real SMP_PERIOD_NS  = 7.5;
  localparam real HCLK_PERIOD_NS = 10.0;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int  SAMPLE_WIDTH   = gcr_pkg::LINES * gcr_pkg::LANES * gcr_pkg::SAMPLE_BITS;
  localparam int  SCAN_CHAINS    = 4 * gcr_pkg::PARTS + 4;

  logic                      clk_smp;
  logic                      rst_smp_n;
  logic                      smp_valid;
  logic [SAMPLE_WIDTH-1:0]   smp_data;
  logic                      det_valid;
  logic [63:0]               det_data;
  logic                      det_ready;
  logic                      las_code_sel;
  logic                      las_trigger;
  logic                      hclk;
  logic                      hresetn;
  logic                      hsel;
  logic [11:0]               haddr;
  logic [1:0]                htrans;
  logic                      hwrite;
  logic [2:0]                hsize;
  logic [31:0]               hwdata;
  logic                      hready;
  logic                      hreadyout;
  logic [31:0]               hrdata;
  logic                      hresp;
  logic                      scan_en;
  logic                      test_mode;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

  gcr_top dut (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .det_valid    (det_valid),
    .det_data     (det_data),
    .det_ready    (det_ready),
    .las_code_sel (las_code_sel),
    .las_trigger  (las_trigger),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_smp = 1'b0;
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  // hclk starts out of phase with clk_smp, so the two never share an edge
  initial begin
    hclk = 1'b0;
    #1.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Inputs at rest
  // ==========================================================================

  task automatic inputs_idle();
    rst_smp_n = 1'b1;
    hresetn   = 1'b1;
    smp_valid = 1'b1;
    smp_data  = '0;
    det_ready = 1'b1;
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hwdata    = '0;
    hready    = 1'b1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  endtask

  // ==========================================================================
  // Bus transfers
  // ==========================================================================

  // A single transfer, address phase then data phase, inputs changed just
  // after each hclk edge
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #(INPUT_DELAY_NS);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge hclk);
    #(INPUT_DELAY_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic bus_read(input logic [11:0] address);
    @(posedge hclk);
    #(INPUT_DELAY_NS);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(posedge hclk);
    #(INPUT_DELAY_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask
