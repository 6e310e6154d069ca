// Record queue: a ring of 128 delta chunks in four register files side by side.
module lre_lane_queue (
  input  logic         clk,
  input  logic         reset,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic [6:0]   write_pointer,

  input  logic         read_valid,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data,

  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [6:0]   bist_address,
  input  logic [63:0]  bist_wdata
);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    lre_regfile_128x64 u_regfile (
      .clk        (clk),
      .wen        (write_valid),
      .waddr      (write_pointer),
      .wdata      (write_data[64*m +: 64]),
      .ren        (read_valid),
      .raddr      (read_address),
      .rdata      (read_data[64*m +: 64]),
      .bist_en    (bist_en),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_address),
      .bist_wdata (bist_wdata),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_address)
    );
  end

endmodule
