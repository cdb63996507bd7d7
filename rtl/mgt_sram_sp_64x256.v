// 64 x 256 single-port SRAM
module mgt_sram_sp_64x256 (
  input  wire         clk,
  input  wire         en,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
