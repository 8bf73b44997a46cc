// Thinning factor of every region, written by the limiter's returns.
module mpa_factor_table
  import mpa_pkg::*;
(
  input  logic       clock,
  input  logic       reset,
  input  logic       test_enable,

  input  logic       thin_valid,
  input  logic [5:0] thin_region,
  input  logic [4:0] thin_factor,

  input  logic [5:0] read_region,
  output logic [4:0] factor
);

  logic       thin_valid_q;
  logic [5:0] thin_region_q;
  logic [4:0] thin_factor_q;
  logic [63:0][4:0] rows;

  // PORT REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      thin_valid_q <= 1'b0;
    end else begin
      thin_valid_q <= thin_valid;
    end
  end

  always_ff @(posedge clock) begin
    thin_region_q <= thin_region;
    thin_factor_q <= thin_factor;
  end

  // ROWS
  for (genvar r = 0; r < 64; r++) begin : g_row
    logic       row_clock;
    logic [4:0] row;

    mpa_clock_gate u_gate (
      .clock       (clock),
      .enable      ((thin_valid_q && thin_region_q == 6'(r)) || reset),
      .test_enable (test_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (reset) begin
        row <= FACTOR_RESET;
      end else begin
        row <= thin_factor_q;
      end
    end

    assign rows[r] = row;
  end

  // READ WITH WRITE-THROUGH
  assign factor = thin_valid_q && thin_region_q == read_region ? thin_factor_q : rows[read_region];

endmodule
