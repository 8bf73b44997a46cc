// Ingress unpacker with the pixel position and the mask read address.
module mpa_unpacker
  import mpa_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        px_valid,
  input  logic        px_next,
  input  logic [5:0]  px_region,
  input  logic [31:0] px_data,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic        cov_valid,
  output logic [5:0]  cov_value,

  output logic        read_enable,
  output logic        read_bank,
  output logic [7:0]  read_row,

  output logic        p1_valid,
  output logic [5:0]  p1_region,
  output logic [31:0] p1_levels,
  output logic        p1_line_start,
  output logic        p1_cfg_valid,
  output logic [5:0]  p1_cfg_addr,
  output logic [8:0]  p1_cfg_data
);

  logic        px_valid_q;
  logic        px_next_q;
  logic [5:0]  px_region_q;
  logic [31:0] px_data_q;
  logic        cfg_valid_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;

  logic        write_line_beats;
  logic        write_position;
  logic        write_tile;
  logic [3:0]  tile_written;

  logic [15:0] line_beats_q;
  logic [3:0]  tile_q;
  logic [15:0] beat_q;
  logic [15:0] line_q;
  logic        restart_q;
  logic        line_start_q;

  logic [15:0] line_beats;
  logic [3:0]  tile;
  logic [15:0] beat;
  logic [15:0] line;
  logic        restart;

  logic [15:0] tile_mask;
  logic [8:0]  word_address;
  logic [15:0] beat_next;
  logic [15:0] line_next;

  logic        settings_clock;
  logic        position_clock;

  // PORT REGISTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      px_valid_q <= 1'b0;
      px_next_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      px_valid_q <= px_valid;
      px_next_q <= px_next;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clock) begin
    px_region_q <= px_region;
    px_data_q <= px_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // COVERAGE PORT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      cov_valid <= 1'b0;
    end else begin
      cov_valid <= px_valid_q;
    end
  end

  always_ff @(posedge clock) begin
    cov_value <= level_sum(px_data_q);
  end

  // WRITES IN THE PORT REGISTER
  assign write_line_beats = cfg_valid_q && cfg_addr_q == ADDR_LINE_BEATS;
  assign write_position = cfg_valid_q && cfg_addr_q == ADDR_POSITION;
  assign write_tile = cfg_valid_q && cfg_addr_q == ADDR_TILE;

  always_comb begin
    if (cfg_data_q[3:0] < 4'd1) begin
      tile_written = 4'd1;
    end else if (cfg_data_q[3:0] > 4'd9) begin
      tile_written = 4'd9;
    end else begin
      tile_written = cfg_data_q[3:0];
    end
  end

  // SETTINGS IN FORCE
  // A write held in the port register already applies to the slot behind it,
  // whose address is issued in this cycle, so it bypasses the stored value.
  assign line_beats = write_line_beats ? cfg_data_q[15:0] : line_beats_q;
  assign tile = write_tile ? tile_written : tile_q;
  assign beat = write_position ? cfg_data_q[15:0] : beat_q;
  assign line = write_position ? cfg_data_q[31:16] : line_q;
  assign restart = write_position || restart_q;

  // MASK READ ADDRESS
  assign tile_mask = ~(16'hffff << tile);
  assign word_address = 9'((line << tile) | (beat & tile_mask));
  assign read_enable = px_next_q;
  assign read_bank = word_address[0];
  assign read_row = word_address[8:1];

  // NEXT POSITION
  always_comb begin
    if (beat == line_beats) begin
      beat_next = 16'd0;
      line_next = line + 16'd1;
    end else begin
      beat_next = beat + 16'd1;
      line_next = line;
    end
  end

  // SETTINGS
  mpa_clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (write_line_beats || write_tile || reset),
    .test_enable (test_enable),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (reset) begin
      line_beats_q <= LINE_BEATS_RESET;
      tile_q <= TILE_RESET;
    end else begin
      line_beats_q <= line_beats;
      tile_q <= tile;
    end
  end

  // POSITION
  mpa_clock_gate u_position_gate (
    .clock       (clock),
    .enable      (read_enable || write_position || reset),
    .test_enable (test_enable),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (reset) begin
      beat_q <= 16'd0;
      line_q <= 16'd0;
    end else if (read_enable) begin
      beat_q <= beat_next;
      line_q <= line_next;
    end else begin
      beat_q <= beat;
      line_q <= line;
    end
  end

  // LINE START
  // The first pixel beat after reset or after a position write starts a line.
  always_ff @(posedge clock) begin
    if (reset) begin
      restart_q <= 1'b1;
    end else if (read_enable) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= restart;
    end
  end

  always_ff @(posedge clock) begin
    line_start_q <= restart || beat == 16'd0;
  end

  // P1 STAGE
  assign p1_valid = px_valid_q;
  assign p1_region = px_region_q;
  assign p1_levels = px_data_q;
  assign p1_line_start = line_start_q;
  assign p1_cfg_valid = cfg_valid_q;
  assign p1_cfg_addr = cfg_addr_q;
  assign p1_cfg_data = cfg_data_q[8:0];

endmodule
