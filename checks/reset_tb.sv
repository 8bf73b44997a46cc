`timescale 1ns/1ps

// Four-state reset check of the top: no control output may be unknown once the
// reset has acted.
module reset_tb;

  localparam real FAB_PERIOD_NS = 1.25;
  localparam real RESET_NS = 10.0;              // minimum length of either reset
  localparam int  CORE_DEFINED_EDGE = 4;        // core registers cleared at this edge after the fall
  localparam int  IDLE_CYCLES = 400;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  // The core period comes from the design description, through the script.
  real core_period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("reset: FAIL no +period_ns");
      $finish;
    end
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end
  always #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;

  // IDLE INPUTS
  logic         in_ready;
  logic         ml_tready;
  logic [7:0]   eg_valid;
  logic [255:0] eg_data [8];
  logic [18:0]  scan_out;

  mpa_top dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_cfg     (1'b0),
    .in_region  (6'd0),
    .in_data    (256'd0),
    .ml_tvalid  (1'b0),
    .ml_tready  (ml_tready),
    .ml_tlast   (1'b0),
    .ml_tdest   (3'd0),
    .ml_tdata   (64'd0),
    .eg0_valid  (eg_valid[0]),
    .eg0_data   (eg_data[0]),
    .eg0_credit (1'b0),
    .eg1_valid  (eg_valid[1]),
    .eg1_data   (eg_data[1]),
    .eg1_credit (1'b0),
    .eg2_valid  (eg_valid[2]),
    .eg2_data   (eg_data[2]),
    .eg2_credit (1'b0),
    .eg3_valid  (eg_valid[3]),
    .eg3_data   (eg_data[3]),
    .eg3_credit (1'b0),
    .eg4_valid  (eg_valid[4]),
    .eg4_data   (eg_data[4]),
    .eg4_credit (1'b0),
    .eg5_valid  (eg_valid[5]),
    .eg5_data   (eg_data[5]),
    .eg5_credit (1'b0),
    .eg6_valid  (eg_valid[6]),
    .eg6_data   (eg_data[6]),
    .eg6_credit (1'b0),
    .eg7_valid  (eg_valid[7]),
    .eg7_data   (eg_data[7]),
    .eg7_credit (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (19'd0),
    .scan_out   (scan_out)
  );

  // DEFINED TIMES
  // The core outputs are port registers cleared at the fourth core_clk edge after
  // the fall. The rest are only promised once the minimum reset length has passed.
  realtime core_defined_ns;
  realtime all_defined_ns;
  int      core_edges = 0;
  int      checks = 0;
  int      unknown = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_edges <= core_edges + 1;
    end
  end

  task automatic check_output(string name, logic value, realtime defined_ns);
    if (defined_ns > 0 && $realtime > defined_ns) begin
      checks++;
      if ($isunknown(value)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("reset: %s is %b at %0.3f ns", name, value, $realtime);
        end
      end
    end
  endtask

  task automatic check_all();
    check_output("in_ready", in_ready, core_defined_ns);
    for (int ink = 0; ink < 8; ink++) begin
      check_output($sformatf("eg%0d_valid", ink), eg_valid[ink], core_defined_ns);
    end
    check_output("ml_tready", ml_tready, all_defined_ns);
    for (int chain = 0; chain < 19; chain++) begin
      check_output($sformatf("scan_out[%0d]", chain), scan_out[chain], all_defined_ns);
    end
  endtask

  always @(negedge core_clk) check_all();
  always @(negedge fab_clk) check_all();

  // SEQUENCE
  // Both resets start unknown, like every register, and fall a little after time
  // zero so that the synchronizers see a real edge.
  realtime fall_ns;
  bit      start_unknown;

  initial begin
    core_defined_ns = 0;
    all_defined_ns = 0;
    #0.05;
    start_unknown = $isunknown(in_ready);
    #0.05;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fall_ns = $realtime;
    wait (core_edges == CORE_DEFINED_EDGE);
    core_defined_ns = $realtime;
    #(fall_ns + RESET_NS - $realtime);
    all_defined_ns = $realtime;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    $display("reset: both resets held %0.1f ns from an unknown start, then %0d idle core cycles", RESET_NS, IDLE_CYCLES);
    $display("reset: in_ready and egN_valid checked from %0.3f ns, the rest from %0.3f ns", core_defined_ns, all_defined_ns);
    $display("reset: in_ready=%b ml_tready=%b eg_valid=%b after the run", in_ready, ml_tready, eg_valid);
    $display("reset: %0d samples, %0d unknown", checks, unknown);
    // A simulator that starts its registers at 0 would pass anything.
    if (!start_unknown) begin
      $display("reset: FAIL in_ready was known before any reset, so the run did not start from X");
      $error("no unknown start");
    end else if (checks == 0 || unknown > 0) begin
      $display("reset: FAIL %0d of %0d samples unknown", unknown, checks);
      $error("control output unknown after reset");
    end else begin
      $display("reset: PASS");
    end
    $finish;
  end

endmodule
