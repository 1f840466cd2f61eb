// ============================================================================
// tbf_reset_sync.sv: reset synchronizer with test bypass
// ============================================================================

module tbf_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stage;

  // The pin is sampled like data, so both edges of reset follow clk
  always_ff @(posedge clk) begin
    stage[0] <= reset_n_pin;
    stage[1] <= stage[0];
  end

  assign reset_n = stage[1] | test_mode;

endmodule
