// Two-level bitmap expander, prefix counts at E5 and leaf bytes at E6.
// Byte k of the mask is leaf number popcount(summary[k-1:0]) when summary
// bit k is set, else zero. We register the summary and the prefix counts
// at E5, each count only as wide as its largest value, and select the leaf
// bytes from the E5 body register in the following cycle.
module mgt_lookup_bitmap (
  input  wire         count_clk,
  input  wire [23:0]  summary,
  input  wire [191:0] leaves,
  output wire [191:0] mask
);

  reg [23:0] summary_q;

  always @(posedge count_clk) begin
    summary_q <= summary;
  end

  // The first two counts are summary_q[0] or nothing, so they get no register.
  assign mask[7:0] = leaves[7:0] & {8{summary_q[0]}};
  assign mask[15:8] = (summary_q[0] ? leaves[15:8] : leaves[7:0]) & {8{summary_q[1]}};

  genvar slot;
  generate
    for (slot = 2; slot < 24; slot = slot + 1) begin : byte_slot
      localparam integer WIDTH = (slot < 4) ? 2 : (slot < 8) ? 3 : (slot < 16) ? 4 : 5;

      // prefix count
      reg [4:0] ones;
      reg [WIDTH-1:0] count_q;
      integer bit_index;

      always @(*) begin
        ones = 5'd0;
        for (bit_index = 0; bit_index < slot; bit_index = bit_index + 1) begin
          ones = ones + {4'd0, summary[bit_index]};
        end
      end

      always @(posedge count_clk) begin
        count_q <= ones[WIDTH-1:0];
      end

      // leaf select
      reg [7:0] leaf;
      integer leaf_index;

      always @(*) begin
        leaf = 8'd0;
        for (leaf_index = 0; leaf_index <= slot; leaf_index = leaf_index + 1) begin
          if (count_q == leaf_index[WIDTH-1:0]) begin
            leaf = leaves[8*leaf_index +: 8];
          end
        end
      end

      assign mask[8*slot +: 8] = leaf & {8{summary_q[slot]}};
    end
  endgenerate

endmodule
