// ============================================================================
// tbf_sram_1p.sv: single-port SRAM macro wrapper
// ============================================================================

module tbf_sram_1p #(
  parameter int WORDS = 256,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          wdata,
  input  logic [BITS-1:0]          mask,
  output logic [BITS-1:0]          rdata
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic            read;
  logic [BITS-1:0] macro_rdata;
  logic            read_pending;

  assign read = enable & ~write;

  // ==========================================================================
  // Macro
  // ==========================================================================

  generate
    if (WORDS == 512 && BITS == 64) begin : gen_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rdata),
        .A_BM        (mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({BITS{1'b0}}),
        .A_BIST_BM   ({BITS{1'b0}})
      );
    end else begin : gen_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rdata),
        .A_BM        (mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN  ({BITS{1'b0}}),
        .A_BIST_BM   ({BITS{1'b0}})
      );
    end
  endgenerate

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // No reset here: the register is placed at the macro's data pins and is
  // loaded only in the cycle after a read, so its value before the first read
  // is never used.
  always_ff @(posedge clk) begin
    read_pending <= read;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
