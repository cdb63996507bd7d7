// Link status register at the west edge
module mgt_link_in (
  input  wire         core_clk,
  input  wire [191:0] link_up,
  output reg  [191:0] link_state
);

  always @(posedge core_clk) begin
    link_state <= link_up;
  end

endmodule
