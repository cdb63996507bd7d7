// Order of sync words in the table controller's read pipe
// Sync words stream back to back, since they only copy, but anything else
// in the read pipe must drain before one is granted. Sampled at the rising
// edge, as the controller's own registers are. The lookups' results may
// not show a sync word granted too early, so the check is bound into the
// controller.
module mgt_tb_sync_order_check (
  input wire       clk,
  input wire       grant,
  input wire [1:0] kind,
  input wire       read1_valid,
  input wire [1:0] read1_kind,
  input wire       read2_valid,
  input wire [1:0] read2_kind,
  input wire       read3_valid,
  input wire [1:0] read3_kind
);

  localparam [1:0] KIND_SYNC = 2'd0;

  int granted = 0;

  always @(posedge clk) begin
    if (grant && kind == KIND_SYNC) begin
      granted++;
      if ((read1_valid && read1_kind != KIND_SYNC) || (read2_valid && read2_kind != KIND_SYNC)
          || (read3_valid && read3_kind != KIND_SYNC)) begin
        $error("%m: sync word granted with another read in the pipe (stages %b%b%b)",
               read1_valid && read1_kind != KIND_SYNC, read2_valid && read2_kind != KIND_SYNC,
               read3_valid && read3_kind != KIND_SYNC);
      end
    end
  end

endmodule

bind mgt_table_ctrl mgt_tb_sync_order_check u_sync_order_check (
  .clk         (core_clk),
  .grant       (scrub_grant),
  .kind        (scrub_kind),
  .read1_valid (read1_valid),
  .read1_kind  (read1_kind),
  .read2_valid (read2_valid),
  .read2_kind  (read2_kind),
  .read3_valid (read3_valid),
  .read3_kind  (read3_kind)
);
