// ============================================================================
// tbf_sram_2p.sv: two-port SRAM macro wrapper
// ============================================================================

// WORDS names the size for readers, as only the 256-word macro is used
module tbf_sram_2p #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WORDS = 256,
  /* verilator lint_on UNUSEDPARAM */
  parameter int BITS  = 32
) (
  input  logic            clk,
  input  logic            write_enable,
  input  logic [7:0]      write_address,
  input  logic [BITS-1:0] wdata,
  input  logic            read_enable,
  input  logic [7:0]      read_address,
  output logic [BITS-1:0] rdata
);

  logic [BITS-1:0] macro_rdata;
  logic [BITS-1:0] unused_a_dout;
  logic            read_pending;

  // Port A writes, port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({BITS{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  ({BITS{1'b0}}),
    .A_BIST_BM   ({BITS{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ({BITS{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_rdata),
    .B_BM        ({BITS{1'b0}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  ({BITS{1'b0}}),
    .B_BIST_BM   ({BITS{1'b0}})
  );

  // Capture register, deliberately without reset
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
