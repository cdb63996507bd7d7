// Record words into half-word order, cut to the record length
module mgt_lookup_rotate (
  input  wire [255:0] bank_data,
  input  wire [2:0]   first_half,
  input  wire [2:0]   length_m1,
  output wire [223:0] halves
);

  wire [1:0] first_bank = first_half[2:1];
  reg  [255:0] words;

  // word order
  always @(*) begin
    case (first_bank)
      2'd0: words = bank_data;
      2'd1: words = {bank_data[63:0], bank_data[255:64]};
      2'd2: words = {bank_data[127:0], bank_data[255:128]};
      default: words = {bank_data[191:0], bank_data[255:192]};
    endcase
  end

  // half-word order
  wire [223:0] aligned = first_half[0] ? words[255:32] : words[223:0];

  // Half-words past the end read as zero, which also gives them good parity.
  // Banks that were not read still hold an older word there.
  genvar half;
  generate
    for (half = 0; half < 7; half = half + 1) begin : length_cut
      wire [2:0] index = half;
      wire keep = index <= length_m1;

      assign halves[32*half +: 32] = aligned[32*half +: 32] & {32{keep}};
    end
  endgenerate

endmodule
