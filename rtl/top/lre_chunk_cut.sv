// Cuts one 32-byte delta chunk out of the window: words in one cycle, bytes and mask in the next.
module lre_chunk_cut
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [1023:0] window,
  input  logic          load,
  input  logic [6:0]    position,
  input  logic [5:0]    length,
  output logic [255:0]  chunk
);

  // WORD SELECT
  // Shift by 8, 4, 2 and 1 words, keeping at each step only the words still reachable.
  logic [15:0][63:0] words;
  logic [11:0][63:0] by8;
  logic [7:0][63:0]  by4;
  logic [5:0][63:0]  by2;
  logic [4:0][63:0]  by1;
  logic [311:0]      coarse;      // 32 bytes at any of the 8 byte offsets
  logic [311:0]      coarse_q;
  logic [2:0]        byte_q;
  logic [5:0]        length_q;
  logic              word_clk;

  assign words = window;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      by8[i] = position[6] ? (i < 8 ? words[i + 8] : 64'd0) : words[i];
    end
    for (int i = 0; i < 8; i++) begin
      by4[i] = position[5] ? by8[i + 4] : by8[i];
    end
    for (int i = 0; i < 6; i++) begin
      by2[i] = position[4] ? by4[i + 2] : by4[i];
    end
    for (int i = 0; i < 5; i++) begin
      by1[i] = position[3] ? by2[i + 1] : by2[i];
    end
  end

  assign coarse = {by1[4][55:0], by1[3], by1[2], by1[1], by1[0]};

  lre_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    coarse_q <= coarse;
    byte_q <= position[2:0];
    length_q <= length;
  end

  // BYTE SHIFT AND MASK
  // The chunk is not registered here. The lane queue entry that takes it is the register.
  logic [255:0] shifted;

  assign shifted = 256'(coarse_q >> {byte_q, 3'b000});

  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign chunk[8*b +: 8] = 6'(b) < length_q ? shifted[8*b +: 8] : 8'd0;
  end

endmodule
