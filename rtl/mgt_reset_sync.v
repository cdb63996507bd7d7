// Reset synchronizer, three plain flops
module mgt_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  // Both edges of the reset are taken synchronously, because the kit's scan
  // flops have no asynchronous clear. The first stage can go metastable.
  reg stage1;
  reg stage2;
  reg stage3;

  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_n_out = stage3;

endmodule
