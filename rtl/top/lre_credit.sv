// Credit counters, each kept as a thermometer code whose lowest bit is the flag that a credit is left.
module lre_credit #(
  parameter int INITIAL = 4,
  parameter int COUNT = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [COUNT-1:0]      take,
  input  logic [COUNT-1:0][1:0] give,
  output logic [COUNT-1:0]      available
);

  // Bit k is set while more than k credits are left, so a take or a give only shifts the code and
  // the late take selects between two values made from the early give.
  logic [COUNT-1:0][INITIAL-1:0] level;
  logic [COUNT-1:0][INITIAL-1:0] up_one;
  logic [COUNT-1:0][INITIAL-1:0] up_two;
  logic [COUNT-1:0][INITIAL-1:0] down_one;
  logic [COUNT-1:0][INITIAL-1:0] kept;
  logic [COUNT-1:0][INITIAL-1:0] spent;

  // The moves are written bit by bit, so that synthesis keeps them as wiring instead of merging
  // them into one shifter whose amount would wait for the take.
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      for (int k = 0; k < INITIAL; k++) begin
        up_one[i][k] = k < 1 ? 1'b1 : level[i][k < 1 ? 0 : k - 1];
        up_two[i][k] = k < 2 ? 1'b1 : level[i][k < 2 ? 0 : k - 2];
        down_one[i][k] = k == INITIAL - 1 ? 1'b0 : level[i][k == INITIAL - 1 ? 0 : k + 1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      case (give[i])
        2'd0: begin
          kept[i] = level[i];
          spent[i] = down_one[i];
        end
        2'd1: begin
          kept[i] = up_one[i];
          spent[i] = level[i];
        end
        default: begin
          kept[i] = up_two[i];
          spent[i] = up_one[i];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (reset) begin
        level[i] <= '1;
      end else begin
        level[i] <= take[i] ? spent[i] : kept[i];
      end
    end
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_available
    assign available[i] = level[i][0];
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < COUNT; i++) begin
        assert (!take[i] || available[i])
          else $error("credit taken while none left");
        assert ($countones(level[i]) + int'(give[i]) <= INITIAL)
          else $error("credit returned twice");
      end
    end
  end

endmodule
