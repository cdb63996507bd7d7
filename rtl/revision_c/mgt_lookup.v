// Lookup pipe. A group ID taken at E0 reads its pointer entry at E1 and E2,
// the record banks or dense words at E3 and E4, is expanded into a 192-bit
// mask at E5 and E6 and leaves through the output register at E7. Every
// table copy is written through the macros' write ports from the table-write
// bus, and a parity error forces the mask to zero and raises one report.
module mgt_lookup #(
  parameter N_RUN = 12
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         hdr_valid,
  input  wire [9:0]   hdr_group,
  input  wire [15:0]  hdr_tag,
  output wire         mask_valid,
  output wire [15:0]  mask_tag,
  output wire [191:0] mask_links,
  output wire         mask_err,
  input  wire         tw_valid,
  input  wire [3:0]   tw_sel,
  input  wire [6:0]   tw_row,
  input  wire [63:0]  tw_data,
  input  wire         tw_dpar,
  output wire         perr_valid,
  output wire [3:0]   perr_sel,
  output wire [6:0]   perr_row,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

  // The chains are stitched after placement.
  assign scan_out = 4'd0;

  // reset register
  reg rst_n_q;

  always @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // table writes
  wire [8:0] write_en;
  wire [6:0] write_row;
  wire [63:0] write_data;
  wire write_parity;

  mgt_lookup_table_write u_table_write (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .tw_valid     (tw_valid),
    .tw_sel       (tw_sel),
    .tw_row       (tw_row),
    .tw_data      (tw_data),
    .tw_dpar      (tw_dpar),
    .write_en     (write_en),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_parity (write_parity)
  );

  // E0
  wire e0_valid;
  wire [9:0] e0_group;
  wire [15:0] e0_tag;
  wire [1:0] pointer_read;

  mgt_lookup_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .hdr_valid    (hdr_valid),
    .hdr_group    (hdr_group),
    .hdr_tag      (hdr_tag),
    .valid        (e0_valid),
    .group        (e0_group),
    .tag          (e0_tag),
    .pointer_read (pointer_read)
  );

  // pointer macros
  wire [63:0] ptr0_data;
  wire [63:0] ptr1_data;

  mgt_sram_1r1w_128x64 u_ptr0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (pointer_read[0]),
    .rd_addr (e0_group[8:2]),
    .rd_data (ptr0_data),
    .wr_en   (write_en[0]),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  mgt_sram_1r1w_128x64 u_ptr1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (pointer_read[1]),
    .rd_addr (e0_group[8:2]),
    .rd_data (ptr1_data),
    .wr_en   (write_en[1]),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  // E1, E2
  wire e2_valid;
  wire [15:0] e2_tag;
  wire [9:2] e2_group;
  wire [1:0] e2_format;
  wire [2:0] e2_length_m1;
  wire [9:0] e2_first_half;
  wire e2_pointer_error;
  wire [3:0] record_read;
  wire [27:0] record_row;
  wire dense_read;
  wire [5:0] dense_row;

  mgt_lookup_pointer u_pointer (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .in_valid      (e0_valid),
    .in_group      (e0_group),
    .in_tag        (e0_tag),
    .ptr0_data     (ptr0_data),
    .ptr1_data     (ptr1_data),
    .valid         (e2_valid),
    .tag           (e2_tag),
    .group         (e2_group),
    .format        (e2_format),
    .length_m1     (e2_length_m1),
    .first_half    (e2_first_half),
    .pointer_error (e2_pointer_error),
    .record_read   (record_read),
    .record_row    (record_row),
    .dense_read    (dense_read),
    .dense_row     (dense_row)
  );

  // record banks
  wire [255:0] bank_data;

  mgt_sram_1r1w_128x64 u_rec0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (record_read[0]),
    .rd_addr (record_row[6:0]),
    .rd_data (bank_data[63:0]),
    .wr_en   (write_en[2]),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  mgt_sram_1r1w_128x64 u_rec1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (record_read[1]),
    .rd_addr (record_row[13:7]),
    .rd_data (bank_data[127:64]),
    .wr_en   (write_en[3]),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  mgt_sram_1r1w_128x64 u_rec2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (record_read[2]),
    .rd_addr (record_row[20:14]),
    .rd_data (bank_data[191:128]),
    .wr_en   (write_en[4]),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  mgt_sram_1r1w_128x64 u_rec3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (record_read[3]),
    .rd_addr (record_row[27:21]),
    .rd_data (bank_data[255:192]),
    .wr_en   (write_en[5]),
    .wr_addr (write_row),
    .wr_data (write_data)
  );

  // dense words and their parity bits
  wire [191:0] dense_data;
  wire [2:0] dense_parity;

  mgt_sram_1r1w_64x64 u_dense0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (dense_read),
    .rd_addr (dense_row),
    .rd_data (dense_data[63:0]),
    .wr_en   (write_en[6]),
    .wr_addr (write_row[5:0]),
    .wr_data (write_data)
  );

  mgt_sram_1r1w_64x64 u_dense1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (dense_read),
    .rd_addr (dense_row),
    .rd_data (dense_data[127:64]),
    .wr_en   (write_en[7]),
    .wr_addr (write_row[5:0]),
    .wr_data (write_data)
  );

  mgt_sram_1r1w_64x64 u_dense2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .rd_en   (dense_read),
    .rd_addr (dense_row),
    .rd_data (dense_data[191:128]),
    .wr_en   (write_en[8]),
    .wr_addr (write_row[5:0]),
    .wr_data (write_data)
  );

  mgt_lookup_dense u_dense (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_en     (write_en[8:6]),
    .write_row    (write_row[5:0]),
    .write_parity (write_parity),
    .read_en      (dense_read),
    .read_row     (dense_row),
    .parity       (dense_parity)
  );

  // E3, E4
  wire e4_valid;
  wire [15:0] e4_tag;
  wire [9:2] e4_group;
  wire [1:0] e4_format;
  wire [9:0] e4_first_half;
  wire e4_pointer_error;
  wire [223:0] e4_body;

  mgt_lookup_fetch u_fetch (
    .clk              (core_clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .in_valid         (e2_valid),
    .in_tag           (e2_tag),
    .in_group         (e2_group),
    .in_format        (e2_format),
    .in_length_m1     (e2_length_m1),
    .in_first_half    (e2_first_half),
    .in_pointer_error (e2_pointer_error),
    .bank_data        (bank_data),
    .dense_data       (dense_data),
    .dense_parity     (dense_parity),
    .valid            (e4_valid),
    .tag              (e4_tag),
    .group            (e4_group),
    .format           (e4_format),
    .first_half       (e4_first_half),
    .pointer_error    (e4_pointer_error),
    .body             (e4_body)
  );

  // E5, E6
  wire e6_valid;
  wire [15:0] e6_tag;
  wire [191:0] e6_mask;
  wire e6_error;
  wire [3:0] e6_error_sel;
  wire [6:0] e6_error_row;

  mgt_lookup_expand #(
    .N_RUN (N_RUN)
  ) u_expand (
    .clk              (core_clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .in_valid         (e4_valid),
    .in_tag           (e4_tag),
    .in_group         (e4_group),
    .in_format        (e4_format),
    .in_first_half    (e4_first_half),
    .in_pointer_error (e4_pointer_error),
    .in_body          (e4_body),
    .valid            (e6_valid),
    .tag              (e6_tag),
    .mask             (e6_mask),
    .error            (e6_error),
    .error_sel        (e6_error_sel),
    .error_row        (e6_error_row)
  );

  // E7
  mgt_lookup_output u_output (
    .clk          (core_clk),
    .rst_n        (rst_n_q),
    .in_valid     (e6_valid),
    .in_tag       (e6_tag),
    .in_mask      (e6_mask),
    .in_error     (e6_error),
    .in_error_sel (e6_error_sel),
    .in_error_row (e6_error_row),
    .mask_valid   (mask_valid),
    .mask_tag     (mask_tag),
    .mask_links   (mask_links),
    .mask_err     (mask_err),
    .perr_valid   (perr_valid),
    .perr_sel     (perr_sel),
    .perr_row     (perr_row)
  );

endmodule
