// 128 x 64 register file, one read and one write port, each clock gated
module mgt_sram_1r1w_128x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data,
  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data
);

  // The kit's model charges each clock pin on every edge, whatever the
  // enables, so each port's clock runs only in a cycle that reads or
  // writes. Both enables come straight from flops.
  wire rd_clk;
  wire wr_clk;

  mgt_clock_gate u_rd_gate (
    .clk     (clk),
    .en      (rd_en),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  mgt_clock_gate u_wr_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (scan_en),
    .gclk    (wr_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
