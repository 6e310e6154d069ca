// Per-word decode of one log beat, taken before the beat enters the parser window.
module lre_parser_meta
  import lre_frontend_pkg::*;
(
  input  logic [511:0] beat,
  output beat_meta_t   meta
);

  for (genvar word = 0; word < 8; word++) begin : g_word
    logic [63:0] bits;
    logic [3:0]  carry;       // 32-byte beats crossed by rotation plus length minus one
    logic [5:0]  record_end;

    assign bits = beat[64*word +: 64];
    assign carry = 4'(({4'd0, bits[36:32]} + {1'b0, bits[52:45]}) >> 5);

    // The header starts one word before this one: 16 header bytes, then the delta rounded up to words.
    assign record_end = 6'(word) + 6'd2 + {1'b0, bits[52:48]};

    assign meta[word].zero = bits == 64'd0;
    assign meta[word].length_m1 = bits[52:45];
    assign meta[word].rotation = bits[36:32];
    assign meta[word].lane = bits[1:0];
    assign meta[word].chunks = 4'd1 + carry;
    assign meta[word].record_end = record_end;
    assign meta[word].span = 5'd1 << ((record_end - 6'd1) >> 3);
  end

endmodule
