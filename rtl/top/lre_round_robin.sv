// Round-robin arbiter over four requesters.
module lre_round_robin (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] request,
  input  logic       advance,       // the granted requester was served
  output logic       grant_valid,
  output logic [1:0] grant
);

  logic [1:0] last;

  // SEARCH AFTER THE LAST GRANT
  always_comb begin
    grant_valid = 1'b0;
    grant = last;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last + 2'(step))]) begin
        grant_valid = 1'b1;
        grant = 2'(last + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      last <= 2'd3;
    else if (advance)
      last <= grant;
  end

endmodule
