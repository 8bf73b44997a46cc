module mpa_ink (core_clk, addr, rd);
  input core_clk;
  input [7:0] addr;
  output [127:0] rd;
  fakeram_256x128 u_mask_ram (.clk(core_clk), .addr_in(addr), .ce_in(1'b1), .we_in(1'b0), .wd_in(128'b0), .rd_out(rd));
endmodule
