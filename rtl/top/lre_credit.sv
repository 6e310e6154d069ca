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

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    logic [INITIAL-1:0] up_one;
    logic [INITIAL-1:0] up_two;
    logic [INITIAL-1:0] down_one;
    logic [INITIAL-1:0] kept;
    logic [INITIAL-1:0] spent;

    // The moves are wiring only, so that synthesis does not merge them into one shifter whose
    // amount would wait for the take.
    assign up_one = INITIAL'({level[i], 1'b1});
    assign up_two = INITIAL'({level[i], 2'b11});
    assign down_one = {1'b0, level[i][INITIAL-1:1]};

    always_comb begin
      case (give[i])
        2'd0: begin
          kept = level[i];
          spent = down_one;
        end
        2'd1: begin
          kept = up_one;
          spent = level[i];
        end
        default: begin
          kept = up_two;
          spent = up_one;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        level[i] <= '1;
      end else begin
        level[i] <= take[i] ? spent : kept;
      end
    end

    assign available[i] = level[i][0];

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!take[i] || available[i])
          else $error("credit taken while none left");
        assert ($countones(level[i]) + int'(give[i]) <= INITIAL)
          else $error("credit returned twice");
      end
    end
  end

endmodule
