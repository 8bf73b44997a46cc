// TOP-LEVEL STATE
// The checkers are bound to mpa_top, the kit's clock-gating cell and the mask
// macro model, not to our wrappers, because the mutant check simulates a
// flattened copy of the design in which only these keep their module names.
module mpa_top_check (
  input logic core_clk,
  input logic fab_clk,
  input logic core_rst_n,
  input logic in_valid,
  input logic in_ready,
  input logic in_cfg,
  input logic ml_tvalid,
  input logic ml_tready
);

  logic [1:0]  synced;
  logic [2:0]  stage;
  logic        core_reset;            // asserted in a cycle whose closing edge clears the core
  logic [1:0]  edges = 2'd0;
  logic        armed = 1'b0;

  logic [2:0]  taken;                 // pixel beat accepted, bit k at k edges before the last
  logic [2:0]  cleared;               // core cleared, likewise
  logic        read_due;

  localparam int BEAT_READS = 16;     // one bank, both halves, in each of the eight partitions

  int unsigned reads;                 // macros read at the last edge
  int unsigned writes;                // macros written at the last edge
  longint      macro_writes = 0;
  longint      mask_beats = 0;

  // CORE RESET STAGE
  // Built from the pin as the specification gives it: two synchronizer stages,
  // two flops and the stage of each unit and partition.
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      synced <= 2'b00;
    else
      synced <= {synced[0], 1'b1};

  always @(posedge core_clk) begin
    stage <= {stage[1:0], synced[1]};
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    if (core_reset && edges == 2'd3)
      armed <= 1'b1;
  end

  assign core_reset = !stage[2];

  // PIXEL BEATS DUE AT THE MACROS
  // A beat accepted at edge s is read at edge s + 2 unless either of the two
  // edges before that clears the core.
  always @(posedge core_clk) begin
    taken <= {taken[1:0], in_valid && in_ready && !in_cfg};
    cleared <= {cleared[1:0], core_reset};
  end

  assign read_due = taken[2] && cleared[2:1] == 2'b00;

  always @(posedge fab_clk)
    if (ml_tvalid && ml_tready)
      mask_beats <= mask_beats + 1;

  // MASK MACRO ENABLES
  // The macro checkers count their reads and writes at the rising edge; they
  // are judged at the falling edge. Every partition reads both macros of one
  // bank for a pixel beat, and a word is written into both macros of a bank.
  always @(negedge core_clk) begin
    if (armed) begin
      mask_enable: assert ((read_due || reads == 0) && writes % 2 == 0 && macro_writes <= mask_beats)
        else $error("%0d macros read, %0d written, pixel beat %s, %0d macro writes for %0d mask beats",
                    reads, writes, read_due ? "due" : "not due", macro_writes, mask_beats);
      mask_read: assert (!read_due || reads == BEAT_READS)
        else $error("%0d macros read for a pixel beat, expected %0d", reads, BEAT_READS);
    end
    reads = 0;
    writes = 0;
  end

endmodule

// CLOCK GATES
// Bound to every ICG cell. What the cell makes of its pins is the kit's model,
// so the checks are on the pins: the clock must be one of the top's clocks as
// it is, and the enables must follow the test inputs and the core reset.
module mpa_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  logic       off_core = 1'b0;        // clock pin rose while core_clk was low
  logic       off_fab = 1'b0;         // and while fab_clk, which the FIFO rows use, was low
  logic [1:0] edges = 2'd0;

  always @(posedge CLK) begin
    if (!mpa_top.core_clk)
      off_core = 1'b1;
    if (!mpa_top.fab_clk)
      off_fab = 1'b1;

    if (edges == 2'd3) begin
      gate_clock: assert (!off_core || !off_fab)
        else $error("clock pin follows neither core_clk nor fab_clk");
      gate_test_enable: assert (SE == (mpa_top.scan_en || mpa_top.test_mode))
        else $error("test enable %b with scan_en %b and test_mode %b", SE, mpa_top.scan_en,
                    mpa_top.test_mode);
      if (off_fab && !off_core && u_top_check.armed && u_top_check.core_reset)
        gate_reset: assert (ENA || SE)
          else $error("core clock gate closed while the core is in reset");
    end
    else
      edges <= edges + 2'd1;
  end

endmodule

// MASK MACROS
module mpa_macro_check (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk)
    if (ce_in && we_in) begin
      u_top_check.writes++;
      u_top_check.macro_writes++;
    end
    else if (ce_in)
      u_top_check.reads++;

endmodule

// BINDINGS
bind mpa_top mpa_top_check u_top_check (.*);
bind ICGx1_ASAP7_75t_R mpa_gate_check u_gate_check (.*);
bind fakeram_256x64 mpa_macro_check u_macro_check (.*);
