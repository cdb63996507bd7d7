// Mask expansion, E5 and E6. At E5 the run decoders, the bitmap prefix
// counts and the parity checks work on the E4 body. One 192-bit register
// then holds the run mask, the dense mask or the bitmap leaf bytes, so the
// format is already folded in by E6, where the bitmap leaves are spread
// over their bytes.
//
// Revision C: the run decoders see the body's run fields only for a run
// entry, and the bitmap's prefix counts its summary only for a bitmap
// entry; for any other entry their inputs stay at zero, so that they don't
// toggle for a result that the format select throws away. Revision B's
// power profile in the traffic window, standard cells by unit: "u_expand
// 9371 cells, comb 3.4609 mW", the largest unit of the standard cells.
module mgt_lookup_expand #(
  parameter N_RUN = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [15:0]  in_tag,
  input  wire [9:2]   in_group,
  input  wire [1:0]   in_format,
  input  wire [9:0]   in_first_half,
  input  wire         in_pointer_error,
  input  wire [223:0] in_body,
  output reg          valid,
  output reg  [15:0]  tag,
  output reg  [191:0] mask,
  output reg          error,
  output reg  [3:0]   error_sel,
  output reg  [6:0]   error_row
);

  localparam [1:0] FORMAT_RUN = 2'd1;
  localparam [1:0] FORMAT_BITMAP = 2'd2;
  localparam [1:0] FORMAT_DENSE = 2'd3;

  // record payload, 31 data bits per half-word
  wire [216:0] payload;

  genvar half;
  generate
    for (half = 0; half < 7; half = half + 1) begin : payload_half
      assign payload[31*half +: 31] = in_body[32*half +: 31];
    end
  endgenerate

  // Operand isolation: the run fields and the bitmap summary, each only for
  // its own format
  wire is_run = in_format == FORMAT_RUN;
  wire is_bitmap = in_format == FORMAT_BITMAP;
  wire [195:0] run_fields = payload[195:0] & {196{is_run}};
  wire [23:0] bitmap_summary = payload[23:0] & {24{is_bitmap}};

  // run decoders
  wire [3:0] run_count = run_fields[3:0];
  wire [192*N_RUN-1:0] run_links;
  reg [191:0] run_mask;

  genvar run;
  generate
    for (run = 0; run < N_RUN; run = run + 1) begin : run_slot
      wire [3:0] run_id = run;

      mgt_lookup_run_decoder u_run (
        .active     (run_count > run_id),
        .first_link (run_fields[4+16*run +: 8]),
        .last_link  (run_fields[12+16*run +: 8]),
        .links      (run_links[192*run +: 192])
      );
    end
  endgenerate

  integer index;

  always @(*) begin
    run_mask = 192'd0;
    for (index = 0; index < N_RUN; index = index + 1) begin
      run_mask = run_mask | run_links[192*index +: 192];
    end
  end

  // checks
  wire check_error;
  wire [3:0] check_sel;
  wire [6:0] check_row;

  mgt_lookup_check u_check (
    .body          (in_body),
    .format        (in_format),
    .pointer_error (in_pointer_error),
    .group         (in_group),
    .first_half    (in_first_half),
    .error         (check_error),
    .error_sel     (check_sel),
    .error_row     (check_row)
  );

  // E5
  wire e5_clk;
  reg e5_valid;
  reg [15:0] e5_tag;
  reg [191:0] e5_mask;
  reg e5_bitmap;
  reg e5_error;
  reg [3:0] e5_error_sel;
  reg [6:0] e5_error_row;
  reg [191:0] e5_select;

  mgt_clock_gate u_e5_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (e5_clk)
  );

  always @(*) begin
    case (in_format)
      FORMAT_RUN: e5_select = run_mask;
      FORMAT_BITMAP: e5_select = payload[215:24];
      FORMAT_DENSE: e5_select = in_body[191:0];
      default: e5_select = 192'd0;
    endcase
  end

  always @(posedge clk) begin
    e5_valid <= rst_n & in_valid;
  end

  always @(posedge e5_clk) begin
    e5_tag <= in_tag;
    e5_mask <= e5_select;
    e5_bitmap <= in_format == FORMAT_BITMAP;
    e5_error <= check_error;
    e5_error_sel <= check_sel;
    e5_error_row <= check_row;
  end

  // bitmap expander, its E5 registers on the same gated clock
  wire [191:0] bitmap_mask;

  mgt_lookup_bitmap u_bitmap (
    .count_clk (e5_clk),
    .summary   (bitmap_summary),
    .leaves    (e5_mask),
    .mask      (bitmap_mask)
  );

  // E6
  wire e6_clk;

  mgt_clock_gate u_e6_gate (
    .clk     (clk),
    .en      (e5_valid),
    .test_en (scan_en),
    .gclk    (e6_clk)
  );

  always @(posedge clk) begin
    valid <= rst_n & e5_valid;
  end

  always @(posedge e6_clk) begin
    tag <= e5_tag;
    mask <= e5_bitmap ? bitmap_mask : e5_mask;
    error <= e5_error;
    error_sel <= e5_error_sel;
    error_row <= e5_error_row;
  end

endmodule
