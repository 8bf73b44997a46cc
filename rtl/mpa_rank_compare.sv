// Rank compare of sixteen pixels against the seven pass boundaries.
module mpa_rank_compare (
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,

  input  logic [6:0][8:0]  boundaries,

  input  logic             p2_valid,
  input  logic [5:0]       p2_region,
  input  logic [31:0]      p2_levels,
  input  logic             p2_line_start,
  input  logic [127:0]     p2_rank,
  input  logic             p2_cfg_valid,
  input  logic [5:0]       p2_cfg_addr,
  input  logic [7:0]       p2_cfg_data,

  output logic             p3_valid,
  output logic [5:0]       p3_region,
  output logic [31:0]      p3_levels,
  output logic             p3_line_start,
  output logic [15:0][2:0] p3_passes,
  output logic [15:0][3:0] p3_nibbles,
  output logic             p3_cfg_valid,
  output logic [5:0]       p3_cfg_addr,
  output logic [7:0]       p3_cfg_data
);

  logic [15:0][2:0] passes;
  logic [15:0][3:0] nibbles;
  logic             pixel_clock;
  logic             setting_clock;

  // PASS OF EACH PIXEL
  // The pass counts the boundaries at or below the rank, so it is defined for
  // boundaries in any order.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      passes[j] = 3'd0;
      for (int k = 0; k < 7; k++) begin
        passes[j] = passes[j] + 3'(boundaries[k] <= {1'b0, p2_rank[8*j +: 8]});
      end
      nibbles[j] = p2_rank[8*j +: 4];
    end
  end

  // P3 STAGE
  always_ff @(posedge clock) begin
    if (reset) begin
      p3_valid <= 1'b0;
      p3_cfg_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_cfg_valid <= p2_cfg_valid;
    end
  end

  mpa_clock_gate u_pixel_gate (
    .clock       (clock),
    .enable      (p2_valid || reset),
    .test_enable (test_enable),
    .gated_clock (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    p3_region <= p2_region;
    p3_levels <= p2_levels;
    p3_line_start <= p2_line_start;
    p3_passes <= passes;
    p3_nibbles <= nibbles;
  end

  mpa_clock_gate u_setting_gate (
    .clock       (clock),
    .enable      (p2_cfg_valid || reset),
    .test_enable (test_enable),
    .gated_clock (setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    p3_cfg_addr <= p2_cfg_addr;
    p3_cfg_data <= p2_cfg_data;
  end

endmodule
