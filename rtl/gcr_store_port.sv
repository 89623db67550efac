// ============================================================================
// gcr_store_port.sv : profile store address and enable registers
// ============================================================================

module gcr_store_port
  import gcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         shot_b,
  input  logic         access,
  input  logic [8:0]   access_index,
  input  logic [3:0]   shift_word,

  output logic         enable,
  output logic         write,
  output logic [7:0]   address
);

  logic [9:0]  word;
  logic        word_inside;

  // ---------------------------------------------------------------- word of this access
  // A shot: word j. B shot: word (q >>> 2) + n, which may lie outside the
  // store at either end; such a word is not accessed and reads as zero.
  always_comb begin
    if (shot_b) begin
      word = {1'b0, access_index} + {{6{shift_word[3]}}, shift_word};
    end else begin
      word = {1'b0, access_index};
    end
    word_inside = (word[9:8] == 2'b00);
  end

  // ---------------------------------------------------------------- pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable  <= 1'b0;
      write   <= 1'b0;
      address <= '0;
    end else begin
      enable <= access && word_inside;
      write  <= access && !shot_b;
      if (access) begin
        address <= word[7:0];
      end
    end
  end

endmodule
