// Grant of the first request at or after the head of a ring, wrapping once.
module lre_ring_first #(
  parameter int N = 16,
  localparam int LEVELS = $clog2(N)
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] head_mask,  // entries at or after the head
  output logic [N-1:0] grant
);

  logic [N-1:0] upper;
  logic [N-1:0] upper_below [LEVELS+1];
  logic [N-1:0] all_below [LEVELS+1];
  logic [N-1:0] upper_grant;
  logic [N-1:0] lower_grant;

  // Lowest request at or after the head, else the lowest of all. The "any request below" terms are
  // prefix ORs of log depth.
  assign upper = request & head_mask;
  assign upper_below[0] = upper << 1;
  assign all_below[0] = request << 1;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    assign upper_below[level+1] = upper_below[level] | (upper_below[level] << SPAN);
    assign all_below[level+1] = all_below[level] | (all_below[level] << SPAN);
  end

  assign upper_grant = upper & ~upper_below[LEVELS];
  assign lower_grant = request & ~all_below[LEVELS];
  assign grant = (|upper) ? upper_grant : lower_grant;

endmodule
