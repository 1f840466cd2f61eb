// ============================================================================
// tbf_reset_sync.sv: reset synchronizer with test bypass
// ============================================================================

module tbf_reset_sync #(
  parameter bit SYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stage;

  generate
    if (SYNC_ASSERT) begin : gen_sync_assert
      // The pin is sampled like data, so both edges of reset follow clk
      always_ff @(posedge clk) begin
        stage[0] <= reset_n_pin;
        stage[1] <= stage[0];
      end
    end else begin : gen_async_assert
      always_ff @(posedge clk or negedge reset_n_pin) begin
        if (!reset_n_pin) begin
          stage <= 2'b00;
        end else begin
          stage[0] <= 1'b1;
          stage[1] <= stage[0];
        end
      end
    end
  endgenerate

  assign reset_n = stage[1] | test_mode;

endmodule
