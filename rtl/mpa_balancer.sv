// Density balancer with coverage counts per region and pass and the boundary steps.
module mpa_balancer
  import mpa_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             p2_cfg_valid,
  input  logic [5:0]       p2_cfg_addr,
  input  logic [8:0]       p2_cfg_data,

  input  logic             p3_valid,
  input  logic [5:0]       p3_region,
  input  logic [31:0]      p3_levels,
  input  logic [15:0][2:0] p3_passes,
  input  logic             p3_cfg_valid,
  input  logic [5:0]       p3_cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       p3_cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             p1_valid,       // slot four behind the count register
  input  logic             p1_line_start,

  output logic [6:0][8:0]  boundaries
);

  logic             write_balance;
  logic             balance_enable;
  logic             balance_line;
  logic [3:0]       balance_interval;
  logic [14:0]      beat_count;
  logic [14:0]      interval_mask;
  logic             step_due;

  logic [7:0][31:0] pass_levels;
  logic [7:0][5:0]  increments;

  logic             p4_valid;
  logic [5:0]       p4_region;
  logic             p4_step;
  logic [7:0][5:0]  p4_increments;
  logic             p4_bypass;
  logic             p4_held;
  logic             p4_clock;

  logic [63:0]      stored_low;
  logic [63:0]      stored_high;
  logic [7:0][15:0] stored;
  logic [63:0]      region_valid;
  logic [7:0][15:0] current;
  logic             halve;
  logic [7:0][16:0] sums;
  logic [7:0][15:0] updated;

  logic             count_valid;
  logic             count_step;
  logic             step_allowed;
  logic             count_step_allowed;
  logic [7:0][15:0] counts;
  logic             count_clock;

  logic [6:0]       write_boundary;
  logic [8:0]       boundary_written;
  logic             ordered;
  logic [6:0]       fall;
  logic [6:0]       rise;
  logic             step;
  logic             boundary_clock;

  // BALANCE SETTING
  assign write_balance = p3_cfg_valid && p3_cfg_addr == ADDR_BALANCE;

  always_ff @(posedge clock) begin
    if (reset) begin
      balance_enable <= 1'b0;
      balance_line <= 1'b0;
      balance_interval <= 4'd0;
    end else if (write_balance) begin
      balance_enable <= p3_cfg_data[0];
      balance_line <= p3_cfg_data[1];
      balance_interval <= p3_cfg_data[7:4];
    end
  end

  // STEP SCHEDULE
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_count <= 15'd0;
    end else if (p3_valid) begin
      beat_count <= beat_count + 15'd1;
    end
  end

  assign interval_mask = ~(15'h7fff << balance_interval);
  assign step_due = balance_enable && (balance_line || (beat_count & interval_mask) == 15'd0);

  // PASS INCREMENTS
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 16; j++) begin
        pass_levels[p][2*j +: 2] = p3_passes[j] == 3'(p) ? p3_levels[2*j +: 2] : 2'd0;
      end
      increments[p] = level_sum(pass_levels[p]);
    end
  end

  // P4 STAGE
  always_ff @(posedge clock) begin
    if (reset) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  mpa_clock_gate u_p4_gate (
    .clock       (clock),
    .enable      (p3_valid || reset),
    .test_enable (test_enable),
    .gated_clock (p4_clock)
  );

  // The read-modify-write's selects are formed here, a cycle ahead of the
  // read, so that only the add and the halving mux follow the macro. A beat
  // takes the count register when the beat now in P4 has its region, since
  // that beat's write lands at the edge of the read. Otherwise the region's
  // valid bit stands, because no write between the two edges can set it.
  always_ff @(posedge p4_clock) begin
    p4_region <= p3_region;
    p4_step <= step_due;
    p4_increments <= increments;
    p4_bypass <= p4_valid && p4_region == p3_region;
    p4_held <= region_valid[p3_region];
  end

  // COUNT MACROS
  mpa_cov_ram u_passes_low (
    .clock         (clock),
    .read_enable   (p3_valid),
    .read_address  (p3_region),
    .read_data     (stored_low),
    .write_enable  (p4_valid),
    .write_address (p4_region),
    .write_data    (updated[3:0])
  );

  mpa_cov_ram u_passes_high (
    .clock         (clock),
    .read_enable   (p3_valid),
    .read_address  (p3_region),
    .read_data     (stored_high),
    .write_enable  (p4_valid),
    .write_address (p4_region),
    .write_data    (updated[7:4])
  );

  assign stored = {stored_high, stored_low};

  // READ-MODIFY-WRITE
  // The macro returns unknown data when it writes the word that it reads, so
  // the previous beat's counts are taken from the count register instead.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (p4_bypass) begin
        current[p] = counts[p];
      end else if (p4_held) begin
        current[p] = stored[p];
      end else begin
        current[p] = 16'd0;
      end
    end
  end

  always_comb begin
    halve = 1'b0;
    for (int p = 0; p < 8; p++) begin
      halve = halve || current[p][15];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      sums[p] = {1'b0, current[p]} + 17'(p4_increments[p]);
      updated[p] = halve ? sums[p][16:1] : sums[p][15:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      region_valid <= 64'd0;
    end else if (p4_valid) begin
      region_valid[p4_region] <= 1'b1;
    end
  end

  // COUNT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= p4_valid;
    end
  end

  mpa_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (p4_valid || reset),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_step <= p4_step;
    counts <= updated;
  end

  // BOUNDARY STEP
  always_comb begin
    ordered = 1'b1;
    for (int k = 0; k < 6; k++) begin
      ordered = ordered && boundaries[k] <= boundaries[k+1];
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      logic [9:0] lower;
      logic [9:0] upper;
      lower = k == 0 ? 10'd0 : {1'b0, boundaries[k-1]};
      upper = k == 6 ? 10'd256 : {1'b0, boundaries[k+1]};
      fall[k] = counts[k] > counts[k+1] && {1'b0, boundaries[k]} >= lower + 10'd2;
      rise[k] = counts[k] < counts[k+1] && {1'b0, boundaries[k]} + 10'd2 <= upper;
    end
  end

  // LINE STARTS
  // With LINE set, a step waits in the count register for the slot four
  // behind its beat, which is in P1 now, and is dropped unless that slot is a
  // line start. LINE is read here once more, one slot after the beat.
  assign step_allowed = !balance_line || (p1_valid && p1_line_start);
  assign count_step_allowed = count_step && step_allowed;

  assign step = count_valid && count_step_allowed && ordered;

  // BOUNDARIES
  // A boundary write lands on the same edge as a step from three slots
  // earlier and wins for its own boundary.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      write_boundary[k] = p2_cfg_valid && p2_cfg_addr == ADDR_BOUNDARY + 6'(k);
    end
  end

  assign boundary_written = p2_cfg_data > 9'd256 ? 9'd256 : p2_cfg_data;

  mpa_clock_gate u_boundary_gate (
    .clock       (clock),
    .enable      (write_boundary != 7'd0 || (count_valid && count_step_allowed) || reset),
    .test_enable (test_enable),
    .gated_clock (boundary_clock)
  );

  always_ff @(posedge boundary_clock) begin
    for (int k = 0; k < 7; k++) begin
      if (reset) begin
        boundaries[k] <= 9'(32 * (k + 1));
      end else if (write_boundary[k]) begin
        boundaries[k] <= boundary_written;
      end else if (step && fall[k]) begin
        boundaries[k] <= boundaries[k] - 9'd1;
      end else if (step && rise[k]) begin
        boundaries[k] <= boundaries[k] + 9'd1;
      end
    end
  end

endmodule
