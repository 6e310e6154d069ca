// Fabric crossing bus, two register stages from the south edge to the north edge.
module lre_xbus (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         south_valid;
  logic [511:0] south_data;
  logic         north_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= in_valid;
      north_valid <= south_valid;
    end
  end

  // The synchronized power-on reset masks the output at once, so valid is low two cycles after dram_aresetn.
  assign out_valid = north_valid & ~reset;

  // Data is not gated on valid, because the bus must repeat its input exactly two cycles later.
  always_ff @(posedge clk) begin
    south_data <= in_data;
    out_data <= south_data;
  end

endmodule
