// Mask tile in four macros, with the bank arbitration and the rank register.
module mpa_mask_reader (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         read_enable,
  input  logic         read_bank,
  input  logic [7:0]   read_row,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic         write_done,

  input  logic         p1_valid,
  input  logic [5:0]   p1_region,
  input  logic [31:0]  p1_levels,
  input  logic         p1_line_start,
  input  logic         p1_cfg_valid,
  input  logic [5:0]   p1_cfg_addr,
  input  logic [8:0]   p1_cfg_data,

  output logic         p2_valid,
  output logic [5:0]   p2_region,
  output logic [31:0]  p2_levels,
  output logic         p2_line_start,
  output logic [127:0] p2_rank,
  output logic         p2_cfg_valid,
  output logic [5:0]   p2_cfg_addr,
  output logic [8:0]   p2_cfg_data
);

  logic [63:0]  low_data [2];
  logic [63:0]  high_data [2];
  logic         read_bank_q;
  logic [127:0] rank;
  logic         low_clock;
  logic         high_clock;
  logic         setting_clock;

  // BANK ARBITRATION
  // A pixel read always wins, and a waiting word is written into the other bank.
  assign write_done = write_valid && !(read_enable && read_bank == write_bank);

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       reading;
    logic       writing;
    logic [7:0] address;

    assign reading = read_enable && read_bank == 1'(b);
    assign writing = write_done && write_bank == 1'(b);
    assign address = writing ? write_row : read_row;

    mpa_mask_ram u_low (
      .clock        (clock),
      .enable       (reading || writing),
      .write_enable (writing),
      .address      (address),
      .write_data   (write_data[63:0]),
      .read_data    (low_data[b])
    );

    mpa_mask_ram u_high (
      .clock        (clock),
      .enable       (reading || writing),
      .write_enable (writing),
      .address      (address),
      .write_data   (write_data[127:64]),
      .read_data    (high_data[b])
    );
  end

  // BANK SELECT
  always_ff @(posedge clock) begin
    read_bank_q <= read_bank;
  end

  assign rank = {high_data[read_bank_q], low_data[read_bank_q]};

  // P2 STAGE
  always_ff @(posedge clock) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_cfg_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_cfg_valid <= p1_cfg_valid;
    end
  end

  // The rank register is split with the two macro columns.
  mpa_clock_gate u_low_gate (
    .clock       (clock),
    .enable      (p1_valid || reset),
    .test_enable (test_enable),
    .gated_clock (low_clock)
  );

  mpa_clock_gate u_high_gate (
    .clock       (clock),
    .enable      (p1_valid || reset),
    .test_enable (test_enable),
    .gated_clock (high_clock)
  );

  always_ff @(posedge low_clock) begin
    p2_rank[63:0] <= rank[63:0];
    p2_region <= p1_region;
    p2_levels <= p1_levels;
    p2_line_start <= p1_line_start;
  end

  always_ff @(posedge high_clock) begin
    p2_rank[127:64] <= rank[127:64];
  end

  mpa_clock_gate u_setting_gate (
    .clock       (clock),
    .enable      (p1_cfg_valid || reset),
    .test_enable (test_enable),
    .gated_clock (setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    p2_cfg_addr <= p1_cfg_addr;
    p2_cfg_data <= p1_cfg_data;
  end

endmodule
