// Credit counter with a registered flag that at least one credit is left.
module lre_credit #(
  parameter int INITIAL = 4,
  localparam int BITS = $clog2(INITIAL + 1)
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       take,
  input  logic [1:0] give,
  output logic       available
);

  logic [BITS-1:0] count;
  logic [BITS-1:0] plus;

  assign plus = count + BITS'(give);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= BITS'(INITIAL);
      available <= INITIAL != 0;
    end else begin
      count <= plus - BITS'(take);
      available <= take ? plus != BITS'(1) : plus != BITS'(0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!take || available)
        else $error("credit taken while none left");
      assert ({1'b0, count} + {{BITS-1{1'b0}}, give} <= (BITS+1)'(INITIAL))
        else $error("credit returned twice");
    end
  end

endmodule
