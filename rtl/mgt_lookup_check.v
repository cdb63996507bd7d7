// Parity checks at E5 and the one error report a lookup may raise
module mgt_lookup_check (
  input  wire [223:0] body,
  input  wire [1:0]   format,
  input  wire         pointer_error,
  input  wire [9:2]   group,
  input  wire [9:0]   first_half,
  output reg          error,
  output reg  [3:0]   error_sel,
  output reg  [6:0]   error_row
);

  localparam [1:0] FORMAT_RUN = 2'd1;
  localparam [1:0] FORMAT_BITMAP = 2'd2;
  localparam [1:0] FORMAT_DENSE = 2'd3;

  wire is_record = (format == FORMAT_RUN) || (format == FORMAT_BITMAP);
  wire is_dense = format == FORMAT_DENSE;

  // record half-words
  wire [6:0] half_bad;

  genvar half;
  generate
    for (half = 0; half < 7; half = half + 1) begin : half_parity
      assign half_bad[half] = is_record & (^body[32*half +: 32]);
    end
  endgenerate

  // dense words, parity bits at body[194:192]
  wire [2:0] dense_bad;

  genvar word;
  generate
    for (word = 0; word < 3; word = word + 1) begin : dense_parity
      assign dense_bad[word] = is_dense & (^{body[192+word], body[64*word +: 64]});
    end
  endgenerate

  // first bad half-word in record order
  reg [2:0] bad_offset;
  integer index;

  always @(*) begin
    bad_offset = 3'd0;
    for (index = 6; index >= 0; index = index - 1) begin
      if (half_bad[index]) begin
        bad_offset = index[2:0];
      end
    end
  end

  wire [9:0] bad_half = first_half + {7'd0, bad_offset};
  wire [8:0] bad_word = bad_half[9:1];

  // report priority
  always @(*) begin
    error = 1'b1;
    error_sel = 4'd0;
    error_row = 7'd0;
    if (pointer_error) begin
      error_sel = {3'b000, group[9]};
      error_row = group[8:2];
    end else if (|half_bad) begin
      error_sel = 4'd2 + {2'b00, bad_word[1:0]};
      error_row = bad_word[8:2];
    end else if (dense_bad[0]) begin
      error_sel = 4'd6;
      error_row = {1'b0, first_half[5:0]};
    end else if (dense_bad[1]) begin
      error_sel = 4'd7;
      error_row = {1'b0, first_half[5:0]};
    end else if (dense_bad[2]) begin
      error_sel = 4'd8;
      error_row = {1'b0, first_half[5:0]};
    end else begin
      error = 1'b0;
    end
  end

endmodule
