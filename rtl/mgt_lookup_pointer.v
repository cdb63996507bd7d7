// Pointer stage, E1 and E2. At E1 the pointer macros take the word address
// from the ingress registers while we carry the group and tag. Between E1 and
// E2 we pick the entry, check its parity and length, and work out the record
// bank rows and the dense row, so that every record and dense macro input
// at E3 comes straight from an E2 register.
module mgt_lookup_pointer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [9:0]  in_group,
  input  wire [15:0] in_tag,
  input  wire [63:0] ptr0_data,
  input  wire [63:0] ptr1_data,
  output reg         valid,
  output reg  [15:0] tag,
  output reg  [9:2]  group,
  output reg  [1:0]  format,
  output reg  [2:0]  length_m1,
  output reg  [9:0]  first_half,
  output reg         pointer_error,
  output reg  [3:0]  record_read,
  output wire [27:0] record_row,
  output reg         dense_read,
  output wire [5:0]  dense_row
);

  localparam [1:0] FORMAT_RUN = 2'd1;
  localparam [1:0] FORMAT_BITMAP = 2'd2;
  localparam [1:0] FORMAT_DENSE = 2'd3;

  // E1
  wire e1_clk;
  reg e1_valid;
  reg [9:0] e1_group;
  reg [15:0] e1_tag;

  mgt_clock_gate u_e1_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (e1_clk)
  );

  always @(posedge clk) begin
    e1_valid <= rst_n & in_valid;
  end

  always @(posedge e1_clk) begin
    e1_group <= in_group;
    e1_tag <= in_tag;
  end

  // entry select and checks
  wire [63:0] word = e1_group[9] ? ptr1_data : ptr0_data;
  wire [15:0] entry = word[16*e1_group[1:0] +: 16];
  wire [1:0] entry_format = entry[14:13];
  wire entry_error = (^entry) | (&entry[12:10]);
  wire entry_record = (entry_format == FORMAT_RUN) || (entry_format == FORMAT_BITMAP);
  wire entry_dense = entry_format == FORMAT_DENSE;

  // record addresses
  wire [20:0] bank_row;
  wire [3:0] bank_used;

  mgt_lookup_record_read u_record_read (
    .first_half (entry[9:0]),
    .length_m1  (entry[12:10]),
    .bank_row   (bank_row),
    .bank_used  (bank_used)
  );

  // E2
  // The dense row and the row of bank 3 are bits of first_half, so they
  // share its register.
  wire e2_clk;
  reg [20:0] wrapped_row;

  assign record_row = {first_half[9:3], wrapped_row};
  assign dense_row = first_half[5:0];

  mgt_clock_gate u_e2_gate (
    .clk     (clk),
    .en      (e1_valid),
    .test_en (scan_en),
    .gclk    (e2_clk)
  );

  always @(posedge clk) begin
    valid <= rst_n & e1_valid;
    record_read <= bank_used & {4{rst_n & e1_valid & entry_record}};
    dense_read <= rst_n & e1_valid & entry_dense;
  end

  always @(posedge e2_clk) begin
    tag <= e1_tag;
    group <= e1_group[9:2];
    format <= entry_format;
    length_m1 <= entry[12:10];
    first_half <= entry[9:0];
    pointer_error <= entry_error;
    wrapped_row <= bank_row;
  end

endmodule
