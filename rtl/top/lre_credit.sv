// Credit counters, each with a registered flag that at least one credit is left.
module lre_credit #(
  parameter int INITIAL = 4,
  parameter int COUNT = 1,
  localparam int BITS = $clog2(INITIAL + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [COUNT-1:0]      take,
  input  logic [COUNT-1:0][1:0] give,
  output logic [COUNT-1:0]      available
);

  logic [COUNT-1:0][BITS-1:0] count;
  logic [COUNT-1:0][BITS-1:0] plus;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      plus[i] = count[i] + BITS'(give[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (reset) begin
        count[i] <= BITS'(INITIAL);
        available[i] <= INITIAL != 0;
      end else begin
        count[i] <= plus[i] - BITS'(take[i]);
        available[i] <= take[i] ? plus[i] != BITS'(1) : plus[i] != BITS'(0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < COUNT; i++) begin
        assert (!take[i] || available[i])
          else $error("credit taken while none left");
        assert ({1'b0, count[i]} + {{BITS-1{1'b0}}, give[i]} <= (BITS+1)'(INITIAL))
          else $error("credit returned twice");
      end
    end
  end

endmodule
