// ============================================================================
// area_probes.v: probe registers for scripts/area_report.tcl
// ============================================================================
// Each probe is 64 bits wide with independent data inputs, so that the area
// above 64 plain flip-flops is the area of the enable or reset gates. Not
// part of the design.

module area_probe_plain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] d,
  output logic [63:0] q
);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q <= '0;
    else        q <= d;
  end
endmodule

module area_probe_enable (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [63:0] d,
  output logic [63:0] q
);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)      q <= '0;
    else if (enable) q <= d;
  end
endmodule

module area_probe_sync_reset (
  input  logic        clk,
  input  logic        sync_rst_n,
  input  logic [63:0] d,
  output logic [63:0] q
);
  always_ff @(posedge clk) begin
    if (!sync_rst_n) q <= '0;
    else             q <= d;
  end
endmodule

module area_probe_sync_reset_enable (
  input  logic        clk,
  input  logic        sync_rst_n,
  input  logic        enable,
  input  logic [63:0] d,
  output logic [63:0] q
);
  always_ff @(posedge clk) begin
    if (!sync_rst_n)  q <= '0;
    else if (enable)  q <= d;
  end
endmodule
