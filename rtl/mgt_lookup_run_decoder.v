// One run of links, first to last inclusive
module mgt_lookup_run_decoder (
  input  wire         active,
  input  wire [7:0]   first_link,
  input  wire [7:0]   last_link,
  output wire [191:0] links
);

  genvar link;
  generate
    for (link = 0; link < 192; link = link + 1) begin : thermometer
      wire [7:0] number = link;

      assign links[link] = active & (first_link <= number) & (number <= last_link);
    end
  endgenerate

endmodule
