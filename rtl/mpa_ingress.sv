// Ingress port, configuration decode and egress flow control.
module mpa_ingress
  import mpa_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_cfg,
  input  logic [5:0]   in_region,
  input  logic [255:0] in_data,

  input  logic [7:0]   eg_credit,

  output logic         px_valid,
  output logic         px_next,
  output logic [5:0]   px_region,
  output logic [255:0] px_data,
  output logic [7:0]   cfg_valid,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic         limit_valid
);

  localparam int CREDIT_WIDTH = 5;    // 0 to EG_CREDITS

  logic                         reset_n;

  logic                         accept;
  logic                         take;

  logic                         t1_clock;
  logic                         t1_valid;
  logic                         t1_cfg;
  logic [5:0]                   t1_region;
  logic [255:0]                 t1_data;
  logic                         t1_pixel;
  logic                         t1_config;

  logic                         pixel_clock;
  logic                         config_clock;

  logic [7:0]                   credit_return;
  logic [7:0][CREDIT_WIDTH-1:0] credit_count;
  logic [7:0][CREDIT_WIDTH-1:0] credit_if_idle;
  logic [7:0][CREDIT_WIDTH-1:0] credit_if_take;
  logic [7:0]                   held_if_idle;
  logic [7:0]                   held_if_take;

  // LOCAL RESET
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // T1 INGRESS REGISTER
  assign accept = in_valid & in_ready;
  assign take = accept & ~in_cfg;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= accept;
    end
  end

  mpa_clock_gate u_t1_gate (
    .clock       (core_clk),
    .enable      (accept | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (t1_clock)
  );

  always_ff @(posedge t1_clock) begin
    t1_cfg <= in_cfg;
    t1_region <= in_region;
    t1_data <= in_data;
  end

  // T2 DECODE AND DISTRIBUTION
  assign t1_pixel = t1_valid & ~t1_cfg;
  assign t1_config = t1_valid & t1_cfg;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      px_valid <= 1'b0;
      px_next <= 1'b0;
      cfg_valid <= '0;
      limit_valid <= 1'b0;
    end else begin
      px_valid <= t1_pixel;
      px_next <= take;
      cfg_valid <= t1_data[47:40] & {8{t1_config}};
      limit_valid <= t1_config & t1_data[48];
    end
  end

  mpa_clock_gate u_pixel_gate (
    .clock       (core_clk),
    .enable      (t1_pixel | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    px_region <= t1_region;
    px_data <= t1_data;
  end

  mpa_clock_gate u_config_gate (
    .clock       (core_clk),
    .enable      (t1_config | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    cfg_addr <= t1_data[37:32];
    cfg_data <= t1_data[31:0];
  end

  // EGRESS CREDITS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= eg_credit;
    end
  end

  // Both outcomes of the ingress handshake are formed from registers alone, so that the
  // late input only selects between them. A credit is judged against the count before
  // the take, and one that finds the count at the serializer's depth is ignored.
  always_comb begin
    for (int ink = 0; ink < INKS; ink++) begin
      credit_if_idle[ink] = credit_count[ink];
      if (credit_return[ink] && credit_count[ink] != CREDIT_WIDTH'(EG_CREDITS)) begin
        credit_if_idle[ink] = credit_count[ink] + 1'b1;
      end
      credit_if_take[ink] = credit_count[ink] - 1'b1;
      if (credit_return[ink] && credit_count[ink] != CREDIT_WIDTH'(EG_CREDITS)) begin
        credit_if_take[ink] = credit_count[ink];
      end
      held_if_idle[ink] = credit_if_idle[ink] != '0;
      held_if_take[ink] = credit_if_take[ink] != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_count <= {INKS{CREDIT_WIDTH'(EG_CREDITS)}};
      in_ready <= 1'b0;
    end else if (take) begin
      credit_count <= credit_if_take;
      in_ready <= &held_if_take;
    end else begin
      credit_count <= credit_if_idle;
      in_ready <= &held_if_idle;
    end
  end

endmodule
