// Link-state masking and the block's output register for one pipe
module mgt_mask_out (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire [191:0] link_state,

  // Partition output
  input  wire         part_valid,
  input  wire [15:0]  part_tag,
  input  wire [191:0] part_links,
  input  wire         part_err,

  // Block pins
  output reg          mask_valid,
  output reg  [15:0]  mask_tag,
  output reg  [191:0] mask_links,
  output reg          mask_err
);

  // Local copy of the link status above this pipe
  reg [191:0] link_copy;

  always @(posedge core_clk) begin
    link_copy <= link_state;
  end

  // The partition resets two cycles after the top, so its valid can still
  // be high while we are in reset. Data is ANDed with our own valid.
  wire keep;

  assign keep = part_valid && rst_n;

  always @(posedge core_clk) begin
    mask_valid <= keep;
    mask_tag   <= part_tag & {16{keep}};
    mask_links <= part_links & link_copy & {192{keep}};
    mask_err   <= part_err && keep;
  end

endmodule
