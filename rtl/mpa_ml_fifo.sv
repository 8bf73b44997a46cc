// Mask-load FIFO from the fabric clock to the core clock.
module mpa_ml_fifo
  import mpa_pkg::*;
(
  input  logic        fab_clk,
  input  logic        port_reset_n,       // either reset
  input  logic        pointer_reset_n,    // core reset
  input  logic        test_enable,

  input  logic        ml_tvalid,
  output logic        ml_tready,
  input  logic        ml_tlast,
  input  logic [2:0]  ml_tdest,
  input  logic [63:0] ml_tdata,

  input  logic        core_clk,
  input  logic        rst_n,

  output logic        read_valid,
  output logic        read_first,
  output logic [2:0]  read_dest,
  output logic [63:0] read_data,
  input  logic        read_pop
);

  localparam int ADDRESS_WIDTH = 3;                    // ML_FIFO_DEPTH entries
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;    // with the wrap bit
  localparam int ENTRY_WIDTH = 1 + 3 + MW_DATA_WIDTH;  // first, destination, data

  logic [ENTRY_WIDTH-1:0]   storage [ML_FIFO_DEPTH];

  logic                     push;
  logic                     packet_start;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;

  logic                     reset_n;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer_synced;

  // WRITE SIDE
  assign push = ml_tvalid & ml_tready;
  assign write_next = write_pointer + POINTER_WIDTH'(push);

  always_comb begin
    read_pointer_synced[POINTER_WIDTH-1] = read_gray_synced[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      read_pointer_synced[bit_index] = read_pointer_synced[bit_index+1] ^ read_gray_synced[bit_index];
    end
  end

  // The write pointer follows the core reset alone, like the read side, so that the
  // beats already taken reach their tiles across a fabric reset. Either reset closes
  // the port and makes the next beat a packet start.
  always_ff @(posedge fab_clk) begin
    if (!pointer_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // The ready flag counts on the read pointer as last synchronized, which can only be
  // behind the true one, so a full FIFO is never written.
  always_ff @(posedge fab_clk) begin
    if (!port_reset_n) begin
      ml_tready <= 1'b0;
      packet_start <= 1'b1;
    end else begin
      ml_tready <= (write_next - read_pointer_synced) != POINTER_WIDTH'(ML_FIFO_DEPTH);
      if (push) begin
        packet_start <= ml_tlast;
      end
    end
  end

  // STORAGE
  // The row gates are not forced open by the reset, because the rows have none. The read
  // side runs on through a fabric reset, and for a core edge or two into a core reset,
  // and an open gate would overwrite the entries it can still pop with the beat on offer.
  for (genvar entry = 0; entry < ML_FIFO_DEPTH; entry++) begin : g_entry
    logic                   row_clock;
    logic [ENTRY_WIDTH-1:0] row;

    mpa_clock_gate u_gate (
      .clock       (fab_clk),
      .enable      (push & write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry)),
      .test_enable (test_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= {packet_start, ml_tdest, ml_tdata};
    end

    assign storage[entry] = row;
  end

  // POINTER SYNCHRONIZERS
  // The synchronizers have no clear. Both pointers are held at zero through every core
  // reset, so the chains settle by themselves, and an early clear on one side would show
  // that side a false count while the other side is not yet in reset.
  mpa_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_sync (
    .clock   (core_clk),
    .clear_n (1'b1),
    .data    (write_gray),
    .synced  (write_gray_synced)
  );

  mpa_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_sync (
    .clock   (fab_clk),
    .clear_n (1'b1),
    .data    (read_gray),
    .synced  (read_gray_synced)
  );

  // READ SIDE
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  assign read_valid = read_gray != write_gray_synced;
  assign read_next = read_pointer + POINTER_WIDTH'(read_pop);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // An entry is read straight from the fabric-side rows, since its pointer has passed
  // the synchronizer only after the row was written.
  assign {read_first, read_dest, read_data} = storage[read_pointer[ADDRESS_WIDTH-1:0]];

endmodule
