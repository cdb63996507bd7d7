// Operand isolation of revision C's mask expansion
// The run decoders must see zero run fields, and the bitmap's prefix
// counts a zero summary, for every entry of another format; the function
// is the same either way, so only this check sees isolation go missing.
// Sampled at the falling edge, where the E4 fields are settled.
module mgt_tb_isolation_check (
  input wire         clk,
  input wire [1:0]   format,
  input wire [195:0] run_fields,
  input wire [23:0]  bitmap_summary
);

  localparam [1:0] FORMAT_RUN = 2'd1;
  localparam [1:0] FORMAT_BITMAP = 2'd2;

  always @(negedge clk) begin
    if (format !== FORMAT_RUN && run_fields !== '0 && !$isunknown(format)) begin
      $error("%m: run fields %h reach the run decoders for format %0d", run_fields, format);
    end
    if (format !== FORMAT_BITMAP && bitmap_summary !== '0 && !$isunknown(format)) begin
      $error("%m: summary %h reaches the prefix counts for format %0d", bitmap_summary, format);
    end
  end

endmodule

bind mgt_lookup_expand mgt_tb_isolation_check u_isolation_check (
  .clk            (clk),
  .format         (in_format),
  .run_fields     (run_fields),
  .bitmap_summary (bitmap_summary)
);
