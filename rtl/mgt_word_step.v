// Next copy word in walk order: pointer, record, then dense words
module mgt_word_step (
  input  wire [10:0] word,
  output reg  [10:0] next,
  output wire        last
);

  // A copy word is named by its table-write select and row, {sel, row}.
  wire [3:0] sel;
  wire [6:0] row;

  assign sel = word[10:7];
  assign row = word[6:0];

  assign last = (sel == 4'd8) && (row == 7'd63);

  // Pointer words run down ptr0 then ptr1. Record and dense words step
  // across the banks first, so words come out in address order.
  always @* begin
    case (sel)
      4'd0: begin
        next = (row == 7'd127) ? {4'd1, 7'd0} : {4'd0, row + 7'd1};
      end
      4'd1: begin
        next = (row == 7'd127) ? {4'd2, 7'd0} : {4'd1, row + 7'd1};
      end
      4'd2, 4'd3, 4'd4, 4'd6, 4'd7: begin
        next = {sel + 4'd1, row};
      end
      4'd5: begin
        next = (row == 7'd127) ? {4'd6, 7'd0} : {4'd2, row + 7'd1};
      end
      4'd8: begin
        next = (row == 7'd63) ? {4'd0, 7'd0} : {4'd6, row + 7'd1};
      end
      default: begin
        next = 11'd0;
      end
    endcase
  end

endmodule
