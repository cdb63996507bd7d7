// Header pin registers (E0) and the pointer macro read enables
module mgt_lookup_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        hdr_valid,
  input  wire [9:0]  hdr_group,
  input  wire [15:0] hdr_tag,
  output reg         valid,
  output reg  [9:0]  group,
  output reg  [15:0] tag,
  output reg  [1:0]  pointer_read
);

  wire data_clk;

  mgt_clock_gate u_gate (
    .clk     (clk),
    .en      (hdr_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  // Only the pointer macro that holds the word is enabled.
  always @(posedge clk) begin
    valid <= rst_n & hdr_valid;
    pointer_read[0] <= rst_n & hdr_valid & ~hdr_group[9];
    pointer_read[1] <= rst_n & hdr_valid & hdr_group[9];
  end

  always @(posedge data_clk) begin
    group <= hdr_group;
    tag <= hdr_tag;
  end

endmodule
