// Record bank rows and read enables from the first half-word and length
module mgt_lookup_record_read (
  input  wire [9:0]  first_half,
  input  wire [2:0]  length_m1,
  output wire [20:0] bank_row,
  output wire [3:0]  bank_used
);

  // A record of up to seven half-words covers at most four consecutive
  // words, so each bank holds at most one of them. A bank that lies before
  // the first word's bank takes the next row, which wraps at row 127.
  // Bank 3 never does, so its row is first_half[9:3] and has no output here.
  wire [8:0] first_word = first_half[9:1];
  wire [1:0] first_bank = first_word[1:0];
  wire [6:0] base_row = first_word[8:2];
  wire [6:0] next_row = base_row + 7'd1;
  wire [3:0] last_offset = ({3'b000, first_half[0]} + {1'b0, length_m1}) >> 1;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : bank_address
      wire [1:0] bank_id = bank;
      wire [1:0] offset = bank_id - first_bank;

      assign bank_used[bank] = {2'b00, offset} <= last_offset;

      if (bank < 3) begin : wrap
        assign bank_row[7*bank +: 7] = (bank_id < first_bank) ? next_row : base_row;
      end
    end
  endgenerate

endmodule
