// Record and dense read, E3 and E4. The macros take their addresses at E3
// while we carry the lookup's fields. At E4 one body register takes either
// the rotated record half-words or the three dense words with their parity
// bits at 194:192, because a lookup uses only one of them.
module mgt_lookup_fetch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [15:0]  in_tag,
  input  wire [9:2]   in_group,
  input  wire [1:0]   in_format,
  input  wire [2:0]   in_length_m1,
  input  wire [9:0]   in_first_half,
  input  wire         in_pointer_error,
  input  wire [255:0] bank_data,
  input  wire [191:0] dense_data,
  input  wire [2:0]   dense_parity,
  output reg          valid,
  output reg  [15:0]  tag,
  output reg  [9:2]   group,
  output reg  [1:0]   format,
  output reg  [9:0]   first_half,
  output reg          pointer_error,
  output reg  [223:0] body
);

  localparam [1:0] FORMAT_DENSE = 2'd3;

  // E3
  wire e3_clk;
  reg e3_valid;
  reg [15:0] e3_tag;
  reg [9:2] e3_group;
  reg [1:0] e3_format;
  reg [2:0] e3_length_m1;
  reg [9:0] e3_first_half;
  reg e3_pointer_error;

  mgt_clock_gate u_e3_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (e3_clk)
  );

  always @(posedge clk) begin
    e3_valid <= rst_n & in_valid;
  end

  always @(posedge e3_clk) begin
    e3_tag <= in_tag;
    e3_group <= in_group;
    e3_format <= in_format;
    e3_length_m1 <= in_length_m1;
    e3_first_half <= in_first_half;
    e3_pointer_error <= in_pointer_error;
  end

  // rotate
  wire [223:0] halves;

  mgt_lookup_rotate u_rotate (
    .bank_data  (bank_data),
    .first_half (e3_first_half[2:0]),
    .length_m1  (e3_length_m1),
    .halves     (halves)
  );

  wire [223:0] dense_body = {29'd0, dense_parity, dense_data};

  // E4
  wire e4_clk;

  mgt_clock_gate u_e4_gate (
    .clk     (clk),
    .en      (e3_valid),
    .test_en (scan_en),
    .gclk    (e4_clk)
  );

  always @(posedge clk) begin
    valid <= rst_n & e3_valid;
  end

  always @(posedge e4_clk) begin
    tag <= e3_tag;
    group <= e3_group;
    format <= e3_format;
    first_half <= e3_first_half;
    pointer_error <= e3_pointer_error;
    body <= (e3_format == FORMAT_DENSE) ? dense_body : halves;
  end

endmodule
