// Reset synchronizer; in test mode the pin drives the reset directly.
module lre_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_pin;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~reset_n_pin : ~stage2;

endmodule
