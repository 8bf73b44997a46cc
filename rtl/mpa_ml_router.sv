// Mask-write router from the mask-load FIFO to the partitions.
module mpa_ml_router
  import mpa_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        read_valid,
  input  logic        read_first,
  input  logic [2:0]  read_dest,
  input  logic [63:0] read_data,
  output logic        read_pop,

  output logic [7:0]       mw_valid,
  output logic [7:0][9:0]  mw_addr,      // one write register a partition
  output logic [7:0][63:0] mw_data,
  input  logic [7:0]  mw_credit
);

  localparam int CREDIT_WIDTH = 3;    // 0 to MASK_CREDITS

  logic                         reset_n;

  logic                         head_clock;
  logic                         head_valid;
  logic                         head_first;
  logic [2:0]                   head_dest;
  logic [63:0]                  head_data;

  logic                         seeking;
  logic [MW_ADDR_WIDTH:0]       half_address;   // in the packet, stops at 1024
  logic [MW_ADDR_WIDTH:0]       address;
  logic                         beyond;
  logic                         drop;
  logic                         credit_held;
  logic                         send;
  logic                         leave;

  logic [7:0]                   write_clock;
  logic [7:0]                   credit_return;
  logic [7:0][CREDIT_WIDTH-1:0] credit_count;
  logic [7:0][CREDIT_WIDTH-1:0] credit_next;

  // LOCAL RESET
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // HEAD ENTRY
  assign read_pop = read_valid & (~head_valid | leave);

  mpa_clock_gate u_head_gate (
    .clock       (core_clk),
    .enable      (read_pop | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_first <= read_first;
    head_dest <= read_dest;
    head_data <= read_data;
  end

  // SEND OR DROP
  // After a reset the entries are dropped up to the next packet start, and within a
  // packet every half from 1024 on is past the tile.
  assign address = head_first ? '0 : half_address;
  assign beyond = address[MW_ADDR_WIDTH];
  assign drop = head_valid & ((seeking & ~head_first) | beyond);
  assign credit_held = credit_count[head_dest] != '0;
  assign send = head_valid & ~drop & credit_held;
  assign leave = drop | send;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      seeking <= 1'b1;
      half_address <= '0;
    end else begin
      if (read_pop) begin
        head_valid <= 1'b1;
      end else if (leave) begin
        head_valid <= 1'b0;
      end
      if (send && head_first) begin
        seeking <= 1'b0;
      end
      if (send) begin
        half_address <= address + 1'b1;
      end
    end
  end

  // MASK-WRITE CREDITS
  always_comb begin
    for (int ink = 0; ink < INKS; ink++) begin
      credit_next[ink] = credit_count[ink] + CREDIT_WIDTH'(credit_return[ink]);
      if (send && head_dest == 3'(ink)) begin
        credit_next[ink] = credit_count[ink] + CREDIT_WIDTH'(credit_return[ink]) - 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      credit_count <= {INKS{CREDIT_WIDTH'(MASK_CREDITS)}};
    end else begin
      credit_return <= mw_credit;
      credit_count <= credit_next;
    end
  end

  // MASK-WRITE REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      mw_valid <= '0;
    end else begin
      for (int ink = 0; ink < INKS; ink++) begin
        mw_valid[ink] <= send & head_dest == 3'(ink);
      end
    end
  end

  // Each partition has write registers of its own, loaded only with its own halves, so
  // that the long runs to the other partitions stay quiet.
  for (genvar ink = 0; ink < INKS; ink++) begin : g_write
    mpa_clock_gate u_write_gate (
      .clock       (core_clk),
      .enable      ((send & head_dest == 3'(ink)) | ~reset_n),
      .test_enable (test_enable),
      .gated_clock (write_clock[ink])
    );

    always_ff @(posedge write_clock[ink]) begin
      mw_addr[ink] <= address[MW_ADDR_WIDTH-1:0];
      mw_data[ink] <= head_data;
    end
  end

endmodule
