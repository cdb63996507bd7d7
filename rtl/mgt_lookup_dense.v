// Dense-row parity bits, 64 rows of three flops beside the dense macros.
// The array is read at E3 with the same row and enable as the macros, so a
// parity write at that edge is not seen by the lookup, just as the macros
// return the old word.
module mgt_lookup_dense (
  input  wire       clk,
  input  wire       scan_en,
  input  wire [2:0] write_en,
  input  wire [5:0] write_row,
  input  wire       write_parity,
  input  wire       read_en,
  input  wire [5:0] read_row,
  output reg  [2:0] parity
);

  reg [191:0] parity_bits;

  // array write
  wire array_clk;

  mgt_clock_gate u_array_gate (
    .clk     (clk),
    .en      (|write_en),
    .test_en (scan_en),
    .gclk    (array_clk)
  );

  integer row;
  integer word;

  always @(posedge array_clk) begin
    for (row = 0; row < 64; row = row + 1) begin
      for (word = 0; word < 3; word = word + 1) begin
        if (write_en[word] && (write_row == row[5:0])) begin
          parity_bits[3*row + word] <= write_parity;
        end
      end
    end
  end

  // E3 read
  wire read_clk;

  mgt_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    parity <= parity_bits[3*read_row +: 3];
  end

endmodule
