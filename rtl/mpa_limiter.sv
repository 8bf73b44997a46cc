// Area-coverage limiter with the region limit table.
module mpa_limiter
  import mpa_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic [5:0]      px_region,
  input  logic            limit_valid,
  input  logic [5:0]      cfg_addr,
  input  logic [8:0]      cfg_data,

  input  logic [7:0]      cov_valid,
  input  logic [7:0][5:0] cov_value,

  output logic            thin_valid,
  output logic [5:0]      thin_region,
  output logic [4:0]      thin_factor
);

  localparam int PRODUCT_WIDTH = TOTAL_WIDTH + 4;    // sixteen times the sum

  logic                     reset_n;

  logic [LIMIT_WIDTH-1:0]   limit_write_value;
  logic [LIMIT_WIDTH-1:0]   limit_table [REGIONS];

  logic [5:0]               read_region;
  logic [LIMIT_WIDTH-1:0]   read_limit;
  logic [5:0]               cover_region;
  logic [LIMIT_WIDTH-1:0]   cover_limit;

  logic                     capture_valid;
  logic [5:0]               capture_region;
  logic [LIMIT_WIDTH-1:0]   capture_limit;
  logic [7:0][5:0]          capture_coverage;
  logic [TOTAL_WIDTH-1:0]   total;

  logic                     sum_valid;
  logic [5:0]               sum_region;
  logic [LIMIT_WIDTH-1:0]   sum_limit;
  logic [TOTAL_WIDTH-1:0]   sum_total;
  logic [PRODUCT_WIDTH-1:0] scaled_limit;
  logic [17:0]              fits;          // steps 1 to 16
  logic [4:0]               factor;

  logic                     factor_valid;
  logic [5:0]               factor_region;
  logic [4:0]               factor_value;

  // LOCAL RESET
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // LIMIT TABLE
  // A write lands one edge after its T2 register. The pixel beat in the slot before it
  // has read its limit by then, and the beat in the slot after it reads the new value.
  assign limit_write_value = reset_n ? cfg_data : LIMIT_RESET;

  for (genvar region = 0; region < REGIONS; region++) begin : g_limit
    logic                   row_clock;
    logic [LIMIT_WIDTH-1:0] row;

    mpa_clock_gate u_gate (
      .clock       (core_clk),
      .enable      ((limit_valid & cfg_addr == 6'(region)) | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= limit_write_value;
    end

    assign limit_table[region] = row;
  end

  // LIMIT READ AND REGION DELAY
  always_ff @(posedge core_clk) begin
    read_region <= px_region;
    read_limit <= limit_table[px_region];
    cover_region <= read_region;
    cover_limit <= read_limit;
  end

  // CAPTURE
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= &cov_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_region <= cover_region;
    capture_limit <= cover_limit;
    capture_coverage <= cov_value;
  end

  // EIGHT-INK SUM
  always_comb begin
    total = '0;
    for (int ink = 0; ink < INKS; ink++) begin
      total = total + TOTAL_WIDTH'(capture_coverage[ink]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= capture_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sum_region <= capture_region;
    sum_limit <= capture_limit;
    sum_total <= total;
  end

  // FACTOR
  // The factor is the largest step j of 1 to 16 with j T <= 16 L, which is 16 whenever
  // T <= L and floor(16 L / T) otherwise, without a divider. The tests hold for every step
  // up to the factor and for none above it, so the factor is read at the last one that holds.
  // No step holds when T > 16 L. A limit other than 0 then still keeps a factor of 1.
  assign scaled_limit = {sum_limit, 4'b0000};

  always_comb begin
    fits = '0;
    for (int step = 1; step <= 16; step++) begin
      fits[step] = PRODUCT_WIDTH'(step) * PRODUCT_WIDTH'(sum_total) <= scaled_limit;
    end
  end

  always_comb begin
    factor = '0;
    for (int step = 1; step <= 16; step++) begin
      if (fits[step] && !fits[step+1]) begin
        factor = factor | 5'(step);
      end
    end
    if (!fits[1] && sum_limit != '0) begin
      factor = 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= sum_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    factor_region <= sum_region;
    factor_value <= factor;
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      thin_valid <= 1'b0;
    end else begin
      thin_valid <= factor_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    thin_region <= factor_region;
    thin_factor <= factor_value;
  end

endmodule
