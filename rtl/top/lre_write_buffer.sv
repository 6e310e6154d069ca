// Write-back beat buffer between the lanes and the W channel.
module lre_write_buffer #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         pop,
  output logic         not_empty,
  output logic [255:0] head
);

  localparam int PBITS = $clog2(DEPTH);

  logic [PBITS-1:0] write_pointer;
  logic [PBITS-1:0] read_pointer;
  logic [PBITS:0]   count;
  logic [DEPTH-1:0] entry_clk;
  logic [255:0]     entry [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == PBITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == PBITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + (PBITS + 1)'(push) - (PBITS + 1)'(pop);
    end
  end

  assign not_empty = (count != '0);
  assign head = entry[read_pointer];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    lre_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == PBITS'(i)),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [255:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // The page port reserves an entry for every credit it sends, so the buffer can never overflow.
  a_no_overflow: assert property (@(posedge clk) disable iff (reset) !push || pop || count != (PBITS + 1)'(DEPTH))
    else $error("write buffer overflow");
  a_no_underflow: assert property (@(posedge clk) disable iff (reset) !pop || count != '0)
    else $error("write buffer underflow");

endmodule
