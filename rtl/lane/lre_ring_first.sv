// Grant of the first request at or after the head of a ring, wrapping once.
module lre_ring_first #(
  parameter int N = 16,
  localparam int IBITS = $clog2(N)
) (
  input  logic [N-1:0]     request,
  input  logic [IBITS-1:0] head,
  output logic [N-1:0]     grant
);

  logic [N-1:0] upper;
  logic [N-1:0] upper_grant;
  logic [N-1:0] lower_grant;

  // Lowest set bit of the requests at or above the head, else of all requests
  assign upper = request & ({N{1'b1}} << head);
  assign upper_grant = upper & (~upper + N'(1));
  assign lower_grant = request & (~request + N'(1));
  assign grant = (|upper) ? upper_grant : lower_grant;

endmodule
