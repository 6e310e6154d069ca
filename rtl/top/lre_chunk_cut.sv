// Cuts one 32-byte delta chunk out of the window in two stages: words, then bytes and mask.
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
  logic [19:0][63:0] words;       // words past the window read as zero
  logic [311:0]      coarse;      // 32 bytes at any of the 8 byte offsets
  logic [311:0]      coarse_q;
  logic [2:0]        byte_q;
  logic [5:0]        length_q;
  logic              loaded;
  logic              word_clk;

  assign words = {256'd0, window};

  for (genvar i = 0; i < 4; i++) begin : g_word
    assign coarse[64*i +: 64] = words[5'(position[6:3]) + 5'(i)];
  end
  assign coarse[311:256] = words[5'(position[6:3]) + 5'd4][55:0];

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

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  // BYTE SHIFT AND MASK
  logic [255:0] shifted;
  logic [255:0] masked;
  logic         chunk_clk;

  assign shifted = 256'(coarse_q >> {byte_q, 3'b000});

  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign masked[8*b +: 8] = 6'(b) < length_q ? shifted[8*b +: 8] : 8'd0;
  end

  lre_clock_gate u_chunk_gate (
    .clk      (clk),
    .enable   (loaded),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk <= masked;
  end

endmodule
