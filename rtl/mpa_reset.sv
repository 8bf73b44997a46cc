// Reset synchronizers and reset pipelines of both clock domains.
module mpa_reset (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,

  output logic core_reset_n,          // core reset, core domain
  output logic fabric_core_reset_n,   // core reset, fabric domain
  output logic fabric_port_reset_n    // either reset, fabric domain
);

  logic core_synced_n;
  logic fabric_synced_n;
  logic fabric_core_synced_n;

  logic core_stage_n;
  logic fabric_stage_n;
  logic fabric_core_stage_n;
  logic fabric_reset_n;

  // SYNCHRONIZERS
  mpa_sync u_core_sync (
    .clock   (core_clk),
    .clear_n (core_rst_n),
    .data    (1'b1),
    .synced  (core_synced_n)
  );

  mpa_sync u_fabric_sync (
    .clock   (fab_clk),
    .clear_n (fab_rst_n),
    .data    (1'b1),
    .synced  (fabric_synced_n)
  );

  mpa_sync u_fabric_core_sync (
    .clock   (fab_clk),
    .clear_n (core_rst_n),
    .data    (1'b1),
    .synced  (fabric_core_synced_n)
  );

  // CORE PIPELINE
  // Two plain flops after each synchronizer make the assertion synchronous as well. The
  // partitions and the top's units add one flop of their own, so that every core register
  // enters and leaves reset on the same edge. The fabric reset does not reach the core
  // domain, which keeps the mask-load beats that the port has already taken.
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_synced_n;
    core_reset_n <= core_stage_n;
  end

  // FABRIC PIPELINE
  always_ff @(posedge fab_clk) begin
    fabric_stage_n <= fabric_synced_n;
    fabric_reset_n <= fabric_stage_n;
    fabric_core_stage_n <= fabric_core_synced_n;
    fabric_core_reset_n <= fabric_core_stage_n;
  end

  assign fabric_port_reset_n = fabric_reset_n & fabric_core_reset_n;

endmodule
