// One ink of the mask allocator, from its share of the pixel beat to its eight passes.
module mpa_ink (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         px_valid,
  input  logic         px_next,
  input  logic [5:0]   px_region,
  input  logic [31:0]  px_data,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  input  logic         mw_valid,
  input  logic [9:0]   mw_addr,
  input  logic [63:0]  mw_data,
  output logic         mw_credit,

  output logic         cov_valid,
  output logic [5:0]   cov_value,
  input  logic         thin_valid,
  input  logic [5:0]   thin_region,
  input  logic [4:0]   thin_factor,

  output logic         eg_valid,
  output logic [255:0] eg_data
);

  logic             rst_n_q;
  logic             reset;
  logic             test_enable;

  logic             read_enable;
  logic             read_bank;
  logic [7:0]       read_row;
  logic             write_valid;
  logic             write_bank;
  logic [7:0]       write_row;
  logic [127:0]     write_data;
  logic             write_done;

  logic             p1_valid;
  logic [5:0]       p1_region;
  logic [31:0]      p1_levels;
  logic             p1_line_start;
  logic             p1_cfg_valid;
  logic [5:0]       p1_cfg_addr;
  logic [8:0]       p1_cfg_data;

  logic             p2_valid;
  logic [5:0]       p2_region;
  logic [31:0]      p2_levels;
  logic             p2_line_start;
  logic [127:0]     p2_rank;
  logic             p2_cfg_valid;
  logic [5:0]       p2_cfg_addr;
  logic [8:0]       p2_cfg_data;

  logic             p3_valid;
  logic [5:0]       p3_region;
  logic [31:0]      p3_levels;
  logic             p3_line_start;
  logic [15:0][2:0] p3_passes;
  logic [15:0][3:0] p3_nibbles;
  logic             p3_cfg_valid;
  logic [5:0]       p3_cfg_addr;
  logic [7:0]       p3_cfg_data;

  logic [6:0][8:0]  boundaries;
  logic [4:0]       factor;

  // RESET AND TEST
  // The reset arrives synchronized and is used as a synchronous reset, because
  // the kit has no scan flop with an asynchronous one.
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;
  assign test_enable = scan_en || test_mode;

  // The scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 2'b00;

  // UNITS
  mpa_unpacker u_unpacker (
    .clock           (core_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .px_valid        (px_valid),
    .px_next         (px_next),
    .px_region       (px_region),
    .px_data         (px_data),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cov_valid       (cov_valid),
    .cov_value       (cov_value),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .p1_valid        (p1_valid),
    .p1_region       (p1_region),
    .p1_levels       (p1_levels),
    .p1_line_start   (p1_line_start),
    .p1_cfg_valid    (p1_cfg_valid),
    .p1_cfg_addr     (p1_cfg_addr),
    .p1_cfg_data     (p1_cfg_data)
  );

  mpa_mask_queue u_mask_queue (
    .clock           (core_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .mw_valid        (mw_valid),
    .mw_addr         (mw_addr),
    .mw_data         (mw_data),
    .mw_credit       (mw_credit),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_done      (write_done)
  );

  mpa_mask_reader u_mask_reader (
    .clock           (core_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_done      (write_done),
    .p1_valid        (p1_valid),
    .p1_region       (p1_region),
    .p1_levels       (p1_levels),
    .p1_line_start   (p1_line_start),
    .p1_cfg_valid    (p1_cfg_valid),
    .p1_cfg_addr     (p1_cfg_addr),
    .p1_cfg_data     (p1_cfg_data),
    .p2_valid        (p2_valid),
    .p2_region       (p2_region),
    .p2_levels       (p2_levels),
    .p2_line_start   (p2_line_start),
    .p2_rank         (p2_rank),
    .p2_cfg_valid    (p2_cfg_valid),
    .p2_cfg_addr     (p2_cfg_addr),
    .p2_cfg_data     (p2_cfg_data)
  );

  mpa_rank_compare u_rank_compare (
    .clock           (core_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .boundaries      (boundaries),
    .p2_valid        (p2_valid),
    .p2_region       (p2_region),
    .p2_levels       (p2_levels),
    .p2_line_start   (p2_line_start),
    .p2_rank         (p2_rank),
    .p2_cfg_valid    (p2_cfg_valid),
    .p2_cfg_addr     (p2_cfg_addr),
    .p2_cfg_data     (p2_cfg_data[7:0]),
    .p3_valid        (p3_valid),
    .p3_region       (p3_region),
    .p3_levels       (p3_levels),
    .p3_line_start   (p3_line_start),
    .p3_passes       (p3_passes),
    .p3_nibbles      (p3_nibbles),
    .p3_cfg_valid    (p3_cfg_valid),
    .p3_cfg_addr     (p3_cfg_addr),
    .p3_cfg_data     (p3_cfg_data)
  );

  mpa_balancer u_balancer (
    .clock           (core_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .p2_cfg_valid    (p2_cfg_valid),
    .p2_cfg_addr     (p2_cfg_addr),
    .p2_cfg_data     (p2_cfg_data),
    .p3_valid        (p3_valid),
    .p3_region       (p3_region),
    .p3_levels       (p3_levels),
    .p3_passes       (p3_passes),
    .p3_cfg_valid    (p3_cfg_valid),
    .p3_cfg_addr     (p3_cfg_addr),
    .p3_cfg_data     (p3_cfg_data),
    .boundaries      (boundaries)
  );

  mpa_factor_table u_factor_table (
    .clock           (core_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .thin_valid      (thin_valid),
    .thin_region     (thin_region),
    .thin_factor     (thin_factor),
    .read_region     (p3_region),
    .factor          (factor)
  );

  mpa_packer u_packer (
    .clock           (core_clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .p3_valid        (p3_valid),
    .p3_levels       (p3_levels),
    .p3_line_start   (p3_line_start),
    .p3_passes       (p3_passes),
    .p3_nibbles      (p3_nibbles),
    .p3_cfg_valid    (p3_cfg_valid),
    .p3_cfg_addr     (p3_cfg_addr),
    .p3_cfg_data     (p3_cfg_data),
    .factor          (factor),
    .eg_valid        (eg_valid),
    .eg_data         (eg_data)
  );

endmodule
