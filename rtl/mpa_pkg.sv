// Constants shared by the mask allocator partitions and top.
package mpa_pkg;

  // SIZING
  localparam int NOZZLE_OFFSET_MAX = 48;   // pixels, 16 to 48
  localparam int EG_CREDITS = 16;          // egress credits per ink
  localparam int MASK_CREDITS = 4;         // mask-write credits per ink, in halves
  localparam int ML_FIFO_DEPTH = 8;        // mask-load FIFO entries
  localparam int INKS = 8;
  localparam int PASSES = 8;
  localparam int PIXELS = 16;              // pixels per beat
  localparam int REGIONS = 64;

  // WIDTHS
  localparam int LEVEL_WIDTH = 2;
  localparam int RANK_WIDTH = 8;
  localparam int BOUNDARY_WIDTH = 9;
  localparam int PASS_WIDTH = 3;
  localparam int REGION_WIDTH = 6;
  localparam int FACTOR_WIDTH = 5;
  localparam int COVERAGE_WIDTH = 6;       // one beat of one ink, 0 to 48
  localparam int COUNT_WIDTH = 16;
  localparam int LIMIT_WIDTH = 9;
  localparam int TOTAL_WIDTH = 9;          // eight inks, 0 to 384
  localparam int CFG_ADDR_WIDTH = 6;
  localparam int CFG_DATA_WIDTH = 32;
  localparam int INK_DATA_WIDTH = 32;      // one ink of a pixel beat
  localparam int EG_DATA_WIDTH = 256;      // eight passes of 32 bits
  localparam int MASK_ADDR_WIDTH = 9;      // tile words
  localparam int MW_ADDR_WIDTH = 10;       // tile halves
  localparam int MW_DATA_WIDTH = 64;
  localparam int SCAN_CHAINS = 2;          // per partition
  localparam int OFFSET_WIDTH = NOZZLE_OFFSET_MAX >= 32 ? 6 : 5;

  // PARTITION REGISTER MAP
  localparam logic [5:0] ADDR_LINE_BEATS = 6'h00;
  localparam logic [5:0] ADDR_POSITION = 6'h01;
  localparam logic [5:0] ADDR_TILE = 6'h02;
  localparam logic [5:0] ADDR_BOUNDARY = 6'h08;  // 0x08 to 0x0e
  localparam logic [5:0] ADDR_BALANCE = 6'h10;
  localparam logic [5:0] ADDR_OFFSET = 6'h18;    // 0x18 to 0x1f

  // RESET VALUES
  localparam logic [15:0] LINE_BEATS_RESET = 16'd15;
  localparam logic [3:0] TILE_RESET = 4'd3;
  localparam logic [4:0] FACTOR_RESET = 5'd16;
  localparam logic [8:0] LIMIT_RESET = 9'd384;

  // SUM OF SIXTEEN DROP LEVELS
  function automatic logic [5:0] level_sum(input logic [31:0] levels);
    logic [2:0] pairs [8];
    logic [3:0] quads [4];
    logic [4:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, levels[4*i +: 2]} + {1'b0, levels[4*i+2 +: 2]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

endpackage
