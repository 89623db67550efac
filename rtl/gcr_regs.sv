// ============================================================================
// gcr_regs.sv : AHB-Lite register file on hclk
// ============================================================================

module gcr_regs
  import gcr_pkg::*;
(
  input  logic        hclk,
  input  logic        hclk_regs,
  input  logic        reset_n,

  // AHB-Lite slave
  input  logic        hsel,
  // Byte lanes are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,
  // verilator lint_on UNUSEDSIGNAL
  // NONSEQ and SEQ are handled alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // No register field reaches above bit 15
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Status copy and live snapshot state
  input  status_t     status,
  input  logic        config_pending,

  output config_t     registers,
  output logic        config_write,
  output logic        select
);

  // ---------------------------------------------------------------- register indices
  localparam logic [3:0] INDEX_ID          = 4'(ADDR_ID          >> 2);
  localparam logic [3:0] INDEX_CTRL        = 4'(ADDR_CTRL        >> 2);
  localparam logic [3:0] INDEX_SHOT_PERIOD = 4'(ADDR_SHOT_PERIOD >> 2);
  localparam logic [3:0] INDEX_WIN_DELAY   = 4'(ADDR_WIN_DELAY   >> 2);
  localparam logic [3:0] INDEX_THRESHOLD   = 4'(ADDR_THRESHOLD   >> 2);
  localparam logic [3:0] INDEX_PHASE       = 4'(ADDR_PHASE       >> 2);
  localparam logic [3:0] INDEX_AZ_LAST     = 4'(ADDR_AZ_LAST     >> 2);
  localparam logic [3:0] INDEX_RR_SCALE    = 4'(ADDR_RR_SCALE    >> 2);
  localparam logic [3:0] INDEX_GHOST_WIN   = 4'(ADDR_GHOST_WIN   >> 2);
  localparam logic [3:0] INDEX_STATUS      = 4'(ADDR_STATUS      >> 2);
  localparam logic [3:0] INDEX_PAIR        = 4'(ADDR_PAIR        >> 2);
  localparam logic [3:0] INDEX_DROPS       = 4'(ADDR_DROPS       >> 2);
  localparam logic [3:0] INDEX_GAPS        = 4'(ADDR_GAPS        >> 2);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic        address_read;
  logic [3:0]  address_index;
  logic        address_mapped;

  logic        data_valid;
  logic        data_write;
  logic        data_word;
  logic        data_mapped;
  logic [3:0]  data_index;

  logic        write_enable;
  config_t     registers_next;
  logic [31:0] read_value;

  // ---------------------------------------------------------------- address phase
  assign select         = hsel && hready && htrans[1];
  assign address_read   = select && !hwrite;
  assign address_index  = haddr[5:2];
  assign address_mapped = haddr[11:6] == '0;

  always_ff @(posedge hclk or negedge reset_n) begin
    if (!reset_n) begin
      data_valid  <= 1'b0;
      data_write  <= 1'b0;
      data_word   <= 1'b0;
      data_mapped <= 1'b0;
      data_index  <= '0;
    end else begin
      data_valid  <= select;
      data_write  <= hwrite;
      data_word   <= hsize == SIZE_WORD;
      data_mapped <= address_mapped;
      data_index  <= address_index;
    end
  end

  // ---------------------------------------------------------------- write
  // A write takes effect at the end of its data phase. The read of the
  // next transfer is taken from the written value.
  assign write_enable = data_valid && data_write && data_word && data_mapped;

  always_comb begin
    registers_next = registers;
    config_write   = 1'b0;
    if (write_enable) begin
      case (data_index)
        INDEX_CTRL: begin
          registers_next.run = hwdata[0];
          config_write       = 1'b1;
        end
        INDEX_SHOT_PERIOD: begin
          registers_next.shot_period = hwdata[15:0];
          config_write               = 1'b1;
        end
        INDEX_WIN_DELAY: begin
          registers_next.win_delay = hwdata[15:0];
          config_write             = 1'b1;
        end
        INDEX_THRESHOLD: begin
          registers_next.threshold = hwdata[15:0];
          config_write             = 1'b1;
        end
        INDEX_PHASE: begin
          registers_next.phase = hwdata[1:0];
          config_write         = 1'b1;
        end
        INDEX_AZ_LAST: begin
          registers_next.az_last = hwdata[8:0];
          config_write           = 1'b1;
        end
        INDEX_RR_SCALE: begin
          registers_next.rr_scale = hwdata[15:0];
          config_write            = 1'b1;
        end
        INDEX_GHOST_WIN: begin
          registers_next.ghost_win = hwdata[3:0];
          config_write             = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk_regs or negedge reset_n) begin
    if (!reset_n) begin
      registers <= CONFIG_RESET;
    end else begin
      registers <= registers_next;
    end
  end

  // ---------------------------------------------------------------- read
  always_comb begin
    read_value = '0;
    if (address_mapped) begin
      case (address_index)
        INDEX_ID:          read_value = ID_VALUE;
        INDEX_CTRL:        read_value[0]     = registers_next.run;
        INDEX_SHOT_PERIOD: read_value[15:0]  = registers_next.shot_period;
        INDEX_WIN_DELAY:   read_value[15:0]  = registers_next.win_delay;
        INDEX_THRESHOLD:   read_value[15:0]  = registers_next.threshold;
        INDEX_PHASE:       read_value[1:0]   = registers_next.phase;
        INDEX_AZ_LAST:     read_value[8:0]   = registers_next.az_last;
        INDEX_RR_SCALE:    read_value[15:0]  = registers_next.rr_scale;
        INDEX_GHOST_WIN:   read_value[3:0]   = registers_next.ghost_win;
        INDEX_STATUS: begin
          read_value[0]   = status.running;
          read_value[1]   = config_pending || config_write;
          read_value[2]   = status.commit_waiting;
          read_value[7:4] = status.busy;
          read_value[8]   = status.frame_valid;
        end
        INDEX_PAIR: begin
          read_value[15:0]  = status.pair;
          read_value[24:16] = status.step;
        end
        INDEX_DROPS:       read_value[15:0]  = status.drops;
        INDEX_GAPS:        read_value[15:0]  = status.gaps;
        default:           read_value = '0;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge reset_n) begin
    if (!reset_n) begin
      hrdata <= '0;
    end else if (address_read) begin
      hrdata <= read_value;
    end
  end

  // ---------------------------------------------------------------- response
  // Every transfer completes without wait states and with an OKAY response.
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

endmodule
