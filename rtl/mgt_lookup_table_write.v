// Table-write bus register, one write enable per macro
module mgt_lookup_table_write (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        tw_valid,
  input  wire [3:0]  tw_sel,
  input  wire [6:0]  tw_row,
  input  wire [63:0] tw_data,
  input  wire        tw_dpar,
  output reg  [8:0]  write_en,
  output reg  [6:0]  write_row,
  output reg  [63:0] write_data,
  output reg         write_parity
);

  // The enables are decoded before the register so that every macro write
  // pin comes straight from a flop. They have no reset: the top keeps its
  // own bus idle in reset, and a write arriving as the partition leaves its
  // reset must not be dropped.
  wire data_clk;

  mgt_clock_gate u_gate (
    .clk     (clk),
    .en      (tw_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  reg [8:0] decoded;
  integer target;

  always @(*) begin
    for (target = 0; target < 9; target = target + 1) begin
      decoded[target] = tw_valid & (tw_sel == target[3:0]);
    end
  end

  always @(posedge clk) begin
    write_en <= decoded;
  end

  always @(posedge data_clk) begin
    write_row <= tw_row;
    write_data <= tw_data;
    write_parity <= tw_dpar;
  end

endmodule
