// Pass packer with thinning, nozzle alignment and the egress port register.
module mpa_packer
  import mpa_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             p3_valid,
  input  logic [31:0]      p3_levels,
  input  logic             p3_line_start,
  input  logic [15:0][2:0] p3_passes,
  input  logic [15:0][3:0] p3_nibbles,
  input  logic             p3_cfg_valid,
  input  logic [5:0]       p3_cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       p3_cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]       factor,

  output logic             eg_valid,
  output logic [255:0]     eg_data
);

  localparam int HISTORY = 2 * NOZZLE_OFFSET_MAX;   // bits of line history per pass
  localparam int WINDOW = HISTORY + 32;

  logic [15:0]                  keep;
  logic [7:0][31:0]             thinned;
  logic                         offset_write;
  logic [OFFSET_WIDTH-1:0]      offset_clamped;

  logic                         p4_valid;
  logic                         p4_line_start;
  logic [7:0][31:0]             p4_passes;
  logic                         p4_offset_write;
  logic [2:0]                   p4_offset_pass;
  logic [OFFSET_WIDTH-1:0]      p4_offset_value;
  logic                         p4_clock;

  logic [7:0][OFFSET_WIDTH-1:0] pending;
  logic [7:0][OFFSET_WIDTH-1:0] active;
  logic                         pending_clock;
  logic                         active_clock;

  logic [7:0][HISTORY-1:0]      history;
  logic [7:0][WINDOW-1:0]       window;
  logic [7:0][31:0]             aligned;

  logic                         p5_valid;
  logic [7:0][31:0]             p5_passes;
  logic                         p5_clock;
  logic                         egress_clock;

  // THINNING
  // A drop is kept when the bit-reversed low nibble of its rank is below the factor.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      keep[j] = {1'b0, p3_nibbles[j][0], p3_nibbles[j][1], p3_nibbles[j][2], p3_nibbles[j][3]} < factor;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 16; j++) begin
        thinned[p][2*j +: 2] = keep[j] && p3_passes[j] == 3'(p) ? p3_levels[2*j +: 2] : 2'd0;
      end
    end
  end

  // OFFSET WRITE
  assign offset_write = p3_cfg_valid && p3_cfg_addr[5:3] == ADDR_OFFSET[5:3];
  assign offset_clamped = p3_cfg_data[5:0] > 6'(NOZZLE_OFFSET_MAX) ? OFFSET_WIDTH'(NOZZLE_OFFSET_MAX) : OFFSET_WIDTH'(p3_cfg_data[5:0]);

  // P4 STAGE
  always_ff @(posedge clock) begin
    if (reset) begin
      p4_valid <= 1'b0;
      p4_offset_write <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_offset_write <= offset_write;
    end
  end

  always_ff @(posedge clock) begin
    p4_offset_pass <= p3_cfg_addr[2:0];
    p4_offset_value <= offset_clamped;
  end

  mpa_clock_gate u_p4_gate (
    .clock       (clock),
    .enable      (p3_valid || reset),
    .test_enable (test_enable),
    .gated_clock (p4_clock)
  );

  always_ff @(posedge p4_clock) begin
    p4_line_start <= p3_line_start;
    p4_passes <= thinned;
  end

  // OFFSETS
  // A write waits in the pending offsets until the next line start takes it.
  mpa_clock_gate u_pending_gate (
    .clock       (clock),
    .enable      (p4_offset_write || reset),
    .test_enable (test_enable),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    for (int p = 0; p < 8; p++) begin
      if (reset) begin
        pending[p] <= '0;
      end else if (p4_offset_pass == 3'(p)) begin
        pending[p] <= p4_offset_value;
      end
    end
  end

  mpa_clock_gate u_active_gate (
    .clock       (clock),
    .enable      ((p4_valid && p4_line_start) || reset),
    .test_enable (test_enable),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active <= pending;
  end

  // NOZZLE ALIGNMENT
  // The window holds the beat above the last NOZZLE_OFFSET_MAX pixels of its
  // line, and a line start sees an empty history.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [OFFSET_WIDTH-1:0] offset;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WINDOW-1:0]       shifted;
      /* verilator lint_on UNUSEDSIGNAL */
      offset = p4_line_start ? pending[p] : active[p];
      window[p] = {p4_passes[p], p4_line_start ? HISTORY'(0) : history[p]};
      shifted = window[p] << {offset, 1'b0};
      aligned[p] = shifted[HISTORY +: 32];
    end
  end

  // P5 STAGE
  always_ff @(posedge clock) begin
    if (reset) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  mpa_clock_gate u_p5_gate (
    .clock       (clock),
    .enable      (p4_valid || reset),
    .test_enable (test_enable),
    .gated_clock (p5_clock)
  );

  always_ff @(posedge p5_clock) begin
    for (int p = 0; p < 8; p++) begin
      history[p] <= window[p][WINDOW-1 -: HISTORY];
    end
    p5_passes <= aligned;
  end

  // EGRESS PORT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      eg_valid <= 1'b0;
    end else begin
      eg_valid <= p5_valid;
    end
  end

  mpa_clock_gate u_egress_gate (
    .clock       (clock),
    .enable      (p5_valid || reset),
    .test_enable (test_enable),
    .gated_clock (egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    eg_data <= p5_passes;
  end

endmodule
