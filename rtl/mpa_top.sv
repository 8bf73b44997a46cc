// Top level of the multi-pass mask allocator.
module mpa_top (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_cfg,
  input  logic [5:0]   in_region,
  input  logic [255:0] in_data,

  input  logic         ml_tvalid,
  output logic         ml_tready,
  input  logic         ml_tlast,
  input  logic [2:0]   ml_tdest,
  input  logic [63:0]  ml_tdata,

  output logic         eg0_valid,
  output logic [255:0] eg0_data,
  input  logic         eg0_credit,

  output logic         eg1_valid,
  output logic [255:0] eg1_data,
  input  logic         eg1_credit,

  output logic         eg2_valid,
  output logic [255:0] eg2_data,
  input  logic         eg2_credit,

  output logic         eg3_valid,
  output logic [255:0] eg3_data,
  input  logic         eg3_credit,

  output logic         eg4_valid,
  output logic [255:0] eg4_data,
  input  logic         eg4_credit,

  output logic         eg5_valid,
  output logic [255:0] eg5_data,
  input  logic         eg5_credit,

  output logic         eg6_valid,
  output logic [255:0] eg6_data,
  input  logic         eg6_credit,

  output logic         eg7_valid,
  output logic [255:0] eg7_data,
  input  logic         eg7_credit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  logic            test_enable;
  logic            core_reset_n;
  logic            fabric_core_reset_n;
  logic            fabric_port_reset_n;

  logic            px_valid;
  logic            px_next;
  logic [5:0]      px_region;
  logic [255:0]    px_data;
  logic [7:0]      cfg_valid;
  logic [5:0]      cfg_addr;
  logic [31:0]     cfg_data;
  logic            limit_valid;

  logic [7:0]      cov_valid;
  logic [7:0][5:0] cov_value;
  logic            thin_valid;
  logic [5:0]      thin_region;
  logic [4:0]      thin_factor;

  logic            read_valid;
  logic            read_first;
  logic [2:0]      read_dest;
  logic [63:0]     read_data;
  logic            read_pop;
  logic [7:0]      mw_valid;
  logic [7:0][9:0]  mw_addr;
  logic [7:0][63:0] mw_data;
  logic [7:0]      mw_credit;

  // TEST
  assign test_enable = scan_en | test_mode;

  // The top's own chains are stitched after synthesis.
  assign scan_out[18:16] = '0;

  // RESETS
  mpa_reset u_reset (
    .core_clk            (core_clk),
    .fab_clk             (fab_clk),
    .core_rst_n          (core_rst_n),
    .fab_rst_n           (fab_rst_n),
    .core_reset_n        (core_reset_n),
    .fabric_core_reset_n (fabric_core_reset_n),
    .fabric_port_reset_n (fabric_port_reset_n)
  );

  // INGRESS
  mpa_ingress u_ingress (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_cfg      (in_cfg),
    .in_region   (in_region),
    .in_data     (in_data),
    .eg_credit   ({eg7_credit, eg6_credit, eg5_credit, eg4_credit, eg3_credit, eg2_credit, eg1_credit, eg0_credit}),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .limit_valid (limit_valid)
  );

  // LIMITER
  mpa_limiter u_limiter (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .px_region   (px_region),
    .limit_valid (limit_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data[8:0]),
    .cov_valid   (cov_valid),
    .cov_value   (cov_value),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor)
  );

  // MASK LOAD
  mpa_ml_fifo u_ml_fifo (
    .fab_clk         (fab_clk),
    .port_reset_n    (fabric_port_reset_n),
    .pointer_reset_n (fabric_core_reset_n),
    .test_enable     (test_enable),
    .ml_tvalid       (ml_tvalid),
    .ml_tready       (ml_tready),
    .ml_tlast        (ml_tlast),
    .ml_tdest        (ml_tdest),
    .ml_tdata        (ml_tdata),
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_dest       (read_dest),
    .read_data       (read_data),
    .read_pop        (read_pop)
  );

  mpa_ml_router u_ml_router (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_dest   (read_dest),
    .read_data   (read_data),
    .read_pop    (read_pop),
    .mw_valid    (mw_valid),
    .mw_addr     (mw_addr),
    .mw_data     (mw_data),
    .mw_credit   (mw_credit)
  );

  // PARTITIONS
  mpa_ink u_ink0 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[31:0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[0]),
    .mw_addr     (mw_addr[0]),
    .mw_data     (mw_data[0]),
    .mw_credit   (mw_credit[0]),
    .cov_valid   (cov_valid[0]),
    .cov_value   (cov_value[0]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg0_valid),
    .eg_data     (eg0_data)
  );

  mpa_ink u_ink1 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[63:32]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[1]),
    .mw_addr     (mw_addr[1]),
    .mw_data     (mw_data[1]),
    .mw_credit   (mw_credit[1]),
    .cov_valid   (cov_valid[1]),
    .cov_value   (cov_value[1]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg1_valid),
    .eg_data     (eg1_data)
  );

  mpa_ink u_ink2 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[95:64]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[2]),
    .mw_addr     (mw_addr[2]),
    .mw_data     (mw_data[2]),
    .mw_credit   (mw_credit[2]),
    .cov_valid   (cov_valid[2]),
    .cov_value   (cov_value[2]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg2_valid),
    .eg_data     (eg2_data)
  );

  mpa_ink u_ink3 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[127:96]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[3]),
    .mw_addr     (mw_addr[3]),
    .mw_data     (mw_data[3]),
    .mw_credit   (mw_credit[3]),
    .cov_valid   (cov_valid[3]),
    .cov_value   (cov_value[3]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg3_valid),
    .eg_data     (eg3_data)
  );

  mpa_ink u_ink4 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[159:128]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[4]),
    .mw_addr     (mw_addr[4]),
    .mw_data     (mw_data[4]),
    .mw_credit   (mw_credit[4]),
    .cov_valid   (cov_valid[4]),
    .cov_value   (cov_value[4]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg4_valid),
    .eg_data     (eg4_data)
  );

  mpa_ink u_ink5 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[191:160]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[5]),
    .mw_addr     (mw_addr[5]),
    .mw_data     (mw_data[5]),
    .mw_credit   (mw_credit[5]),
    .cov_valid   (cov_valid[5]),
    .cov_value   (cov_value[5]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg5_valid),
    .eg_data     (eg5_data)
  );

  mpa_ink u_ink6 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[223:192]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[6]),
    .mw_addr     (mw_addr[6]),
    .mw_data     (mw_data[6]),
    .mw_credit   (mw_credit[6]),
    .cov_valid   (cov_valid[6]),
    .cov_value   (cov_value[6]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg6_valid),
    .eg_data     (eg6_data)
  );

  mpa_ink u_ink7 (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14]),
    .px_valid    (px_valid),
    .px_next     (px_next),
    .px_region   (px_region),
    .px_data     (px_data[255:224]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mw_valid    (mw_valid[7]),
    .mw_addr     (mw_addr[7]),
    .mw_data     (mw_data[7]),
    .mw_credit   (mw_credit[7]),
    .cov_valid   (cov_valid[7]),
    .cov_value   (cov_value[7]),
    .thin_valid  (thin_valid),
    .thin_region (thin_region),
    .thin_factor (thin_factor),
    .eg_valid    (eg7_valid),
    .eg_data     (eg7_data)
  );

endmodule
