// Partition output registers (E7), loaded every cycle
module mgt_lookup_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [15:0]  in_tag,
  input  wire [191:0] in_mask,
  input  wire         in_error,
  input  wire [3:0]   in_error_sel,
  input  wire [6:0]   in_error_row,
  output reg          mask_valid,
  output reg  [15:0]  mask_tag,
  output reg  [191:0] mask_links,
  output reg          mask_err,
  output wire         perr_valid,
  output reg  [3:0]   perr_sel,
  output reg  [6:0]   perr_row
);

  // Data are ANDed with valid so that they read zero while valid is low.
  wire live = rst_n & in_valid;
  wire report = live & in_error;
  wire clean = live & ~in_error;

  // One flop drives both the mask's error flag and the report's valid.
  assign perr_valid = mask_err;

  always @(posedge clk) begin
    mask_valid <= live;
    mask_tag <= in_tag & {16{live}};
    mask_links <= in_mask & {192{clean}};
    mask_err <= report;
    perr_sel <= in_error_sel & {4{report}};
    perr_row <= in_error_row & {7{report}};
  end

endmodule
