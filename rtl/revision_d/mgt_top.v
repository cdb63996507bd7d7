// Sacele-MGT block top: four lookup pipes, master tables, scrubber and registers
module mgt_top (
  input  wire         core_clk,
  input  wire         cfg_phase,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,

  // Pipe 0
  input  wire         hdr0_valid,
  input  wire [9:0]   hdr0_group,
  input  wire [15:0]  hdr0_tag,
  output wire         mask0_valid,
  output wire [15:0]  mask0_tag,
  output wire [191:0] mask0_links,
  output wire         mask0_err,

  // Pipe 1
  input  wire         hdr1_valid,
  input  wire [9:0]   hdr1_group,
  input  wire [15:0]  hdr1_tag,
  output wire         mask1_valid,
  output wire [15:0]  mask1_tag,
  output wire [191:0] mask1_links,
  output wire         mask1_err,

  // Pipe 2
  input  wire         hdr2_valid,
  input  wire [9:0]   hdr2_group,
  input  wire [15:0]  hdr2_tag,
  output wire         mask2_valid,
  output wire [15:0]  mask2_tag,
  output wire [191:0] mask2_links,
  output wire         mask2_err,

  // Pipe 3
  input  wire         hdr3_valid,
  input  wire [9:0]   hdr3_group,
  input  wire [15:0]  hdr3_tag,
  output wire         mask3_valid,
  output wire [15:0]  mask3_tag,
  output wire [191:0] mask3_links,
  output wire         mask3_err,

  // Link status
  input  wire [191:0] link_up,

  // AXI4-Lite, on cfg_clk
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         irq,

  // Scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [21:0]  scan_in,
  output wire [21:0]  scan_out
);

  // Clocks and resets
  wire cfg_clk;
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;

  mgt_clock_gate u_cfg_gate (
    .clk     (core_clk),
    .en      (cfg_phase),
    .test_en (test_mode),
    .gclk    (cfg_clk)
  );

  mgt_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  mgt_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_sync_n)
  );

  // The partitions get the synchronized reset one cycle late and register it
  // once more, so they reset two core cycles after the top.
  reg partition_rst_n;

  always @(posedge core_clk) begin
    partition_rst_n <= core_rst_sync_n;
  end

  // Registers
  wire         cmd_toggle;
  wire [3:0]   cmd_opcode;
  wire [8:0]   cmd_address;
  wire [191:0] cmd_data;
  wire         inject_armed;
  wire [2:0]   inject_target;
  wire [3:0]   inject_bits;
  wire         report_enable;
  wire         walk_pause;
  wire         errlog_clear_toggle;
  wire         busy;
  wire [1:0]   last_result;
  wire         done_toggle;
  wire [194:0] read_result;
  wire         syncing;
  wire         errlog_valid;
  wire [1:0]   errlog_table;
  wire [8:0]   errlog_word;
  wire [15:0]  repairs;
  wire         master_error_toggle;
  wire [1:0]   lookup_error;

  mgt_axi_regs u_regs (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_sync_n),
    .scan_en             (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .core_rst_n          (core_rst_sync_n),
    .busy                (busy),
    .syncing             (syncing),
    .last_result         (last_result),
    .read_result         (read_result),
    .errlog_valid        (errlog_valid),
    .errlog_table        (errlog_table),
    .errlog_word         (errlog_word),
    .repairs             (repairs),
    .done_toggle         (done_toggle),
    .master_error_toggle (master_error_toggle),
    .lookup_error        (lookup_error),
    .cmd_toggle          (cmd_toggle),
    .cmd_opcode          (cmd_opcode),
    .cmd_address         (cmd_address),
    .cmd_data            (cmd_data),
    .inject_armed        (inject_armed),
    .inject_target       (inject_target),
    .inject_bits         (inject_bits),
    .report_enable       (report_enable),
    .walk_pause          (walk_pause),
    .errlog_clear_toggle (errlog_clear_toggle)
  );

  // Table controller and scrubber
  wire         scrub_valid;
  wire [1:0]   scrub_kind;
  wire [10:0]  scrub_word;
  wire         scrub_grant;
  wire         check_valid;
  wire [1:0]   check_kind;
  wire         check_good;
  wire [10:0]  check_word;
  wire         written_valid;
  wire         written_all;
  wire         written_dense;
  wire [10:0]  written_word;
  wire         table_tw_valid;
  wire [3:0]   table_tw_sel;
  wire [6:0]   table_tw_row;
  wire [255:0] table_tw_data;
  wire [3:0]   table_tw_dpar;

  mgt_table_ctrl u_table (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cfg_rst_n     (cfg_rst_sync_n),
    .scan_en       (scan_en),
    .cmd_toggle    (cmd_toggle),
    .cmd_opcode    (cmd_opcode),
    .cmd_address   (cmd_address),
    .cmd_data      (cmd_data),
    .inject_armed  (inject_armed),
    .inject_target (inject_target),
    .inject_bits   (inject_bits),
    .busy          (busy),
    .last_result   (last_result),
    .done_toggle   (done_toggle),
    .read_result   (read_result),
    .scrub_valid   (scrub_valid),
    .scrub_kind    (scrub_kind),
    .scrub_word    (scrub_word),
    .scrub_grant   (scrub_grant),
    .check_valid   (check_valid),
    .check_kind    (check_kind),
    .check_good    (check_good),
    .check_word    (check_word),
    .written_valid (written_valid),
    .written_all   (written_all),
    .written_dense (written_dense),
    .written_word  (written_word),
    .tw_valid      (table_tw_valid),
    .tw_sel        (table_tw_sel),
    .tw_row        (table_tw_row),
    .tw_data       (table_tw_data),
    .tw_dpar       (table_tw_dpar)
  );

  wire [3:0]  report_valid;
  wire [43:0] report_word;

  mgt_scrubber u_scrub (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .cfg_rst_n           (cfg_rst_sync_n),
    .scan_en             (scan_en),
    .report_enable       (report_enable),
    .walk_pause          (walk_pause),
    .errlog_clear_toggle (errlog_clear_toggle),
    .report_valid        (report_valid),
    .report_word         (report_word),
    .scrub_valid         (scrub_valid),
    .scrub_kind          (scrub_kind),
    .scrub_word          (scrub_word),
    .scrub_grant         (scrub_grant),
    .check_valid         (check_valid),
    .check_kind          (check_kind),
    .check_good          (check_good),
    .check_word          (check_word),
    .written_valid       (written_valid),
    .written_all         (written_all),
    .written_dense       (written_dense),
    .written_word        (written_word),
    .syncing             (syncing),
    .errlog_valid        (errlog_valid),
    .errlog_table        (errlog_table),
    .errlog_word         (errlog_word),
    .repairs             (repairs),
    .master_error_toggle (master_error_toggle)
  );

  // Partition boundary registers
  wire [3:0]   perr_valid;
  wire [15:0]  perr_sel;
  wire [27:0]  perr_row;
  wire [3:0]   tw_valid;
  wire [15:0]  tw_sel;
  wire [27:0]  tw_row;
  wire [255:0] tw_data;
  wire [3:0]   tw_dpar;

  // One register set per pipe, placed beside it. A table write reaches the
  // four partitions at the same edge.
  genvar pipe;
  generate
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : g_pipe
      reg        tw_valid_q;
      reg [3:0]  tw_sel_q;
      reg [6:0]  tw_row_q;
      reg [63:0] tw_data_q;
      reg        tw_dpar_q;
      wire       tw_clk;

      always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
          tw_valid_q <= 1'b0;
        end else begin
          tw_valid_q <= table_tw_valid;
        end
      end

      mgt_clock_gate u_tw_gate (
        .clk     (core_clk),
        .en      (table_tw_valid),
        .test_en (scan_en),
        .gclk    (tw_clk)
      );

      always @(posedge tw_clk) begin
        tw_sel_q  <= table_tw_sel;
        tw_row_q  <= table_tw_row;
        tw_data_q <= table_tw_data[64*pipe +: 64];
        tw_dpar_q <= table_tw_dpar[pipe];
      end

      assign tw_valid[pipe]          = tw_valid_q;
      assign tw_sel[4*pipe +: 4]     = tw_sel_q;
      assign tw_row[7*pipe +: 7]     = tw_row_q;
      assign tw_data[64*pipe +: 64]  = tw_data_q;
      assign tw_dpar[pipe]           = tw_dpar_q;

      reg        report_valid_q;
      reg [10:0] report_word_q;
      wire       report_clk;

      always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
          report_valid_q <= 1'b0;
        end else begin
          report_valid_q <= perr_valid[pipe];
        end
      end

      mgt_clock_gate u_report_gate (
        .clk     (core_clk),
        .en      (perr_valid[pipe]),
        .test_en (scan_en),
        .gclk    (report_clk)
      );

      always @(posedge report_clk) begin
        report_word_q <= {perr_sel[4*pipe +: 4], perr_row[7*pipe +: 7]};
      end

      assign report_valid[pipe]         = report_valid_q;
      assign report_word[11*pipe +: 11] = report_word_q;
    end
  endgenerate

  // Lookup-error event

  // A cfg edge comes every second core edge, so the register block takes the
  // events of both core cycles before it. Neither flop needs a reset, because
  // report_valid is reset.
  reg lookup_error_q;
  reg lookup_error_last_q;

  always @(posedge core_clk) begin
    lookup_error_q      <= |report_valid;
    lookup_error_last_q <= lookup_error_q;
  end

  assign lookup_error = {lookup_error_last_q, lookup_error_q};

  // Link status
  wire [191:0] link_state;

  mgt_link_in u_link_in (
    .core_clk   (core_clk),
    .link_up    (link_up),
    .link_state (link_state)
  );

  // Pipe 0
  wire         part0_valid;
  wire [15:0]  part0_tag;
  wire [191:0] part0_links;
  wire         part0_err;

  mgt_lookup u_lookup0 (
    .core_clk   (core_clk),
    .rst_n      (partition_rst_n),
    .hdr_valid  (hdr0_valid),
    .hdr_group  (hdr0_group),
    .hdr_tag    (hdr0_tag),
    .mask_valid (part0_valid),
    .mask_tag   (part0_tag),
    .mask_links (part0_links),
    .mask_err   (part0_err),
    .tw_valid   (tw_valid[0]),
    .tw_sel     (tw_sel[3:0]),
    .tw_row     (tw_row[6:0]),
    .tw_data    (tw_data[63:0]),
    .tw_dpar    (tw_dpar[0]),
    .perr_valid (perr_valid[0]),
    .perr_sel   (perr_sel[3:0]),
    .perr_row   (perr_row[6:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  mgt_mask_out u_mask_out0 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .link_state (link_state),
    .part_valid (part0_valid),
    .part_tag   (part0_tag),
    .part_links (part0_links),
    .part_err   (part0_err),
    .mask_valid (mask0_valid),
    .mask_tag   (mask0_tag),
    .mask_links (mask0_links),
    .mask_err   (mask0_err)
  );

  // Pipe 1
  wire         part1_valid;
  wire [15:0]  part1_tag;
  wire [191:0] part1_links;
  wire         part1_err;

  mgt_lookup u_lookup1 (
    .core_clk   (core_clk),
    .rst_n      (partition_rst_n),
    .hdr_valid  (hdr1_valid),
    .hdr_group  (hdr1_group),
    .hdr_tag    (hdr1_tag),
    .mask_valid (part1_valid),
    .mask_tag   (part1_tag),
    .mask_links (part1_links),
    .mask_err   (part1_err),
    .tw_valid   (tw_valid[1]),
    .tw_sel     (tw_sel[7:4]),
    .tw_row     (tw_row[13:7]),
    .tw_data    (tw_data[127:64]),
    .tw_dpar    (tw_dpar[1]),
    .perr_valid (perr_valid[1]),
    .perr_sel   (perr_sel[7:4]),
    .perr_row   (perr_row[13:7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  mgt_mask_out u_mask_out1 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .link_state (link_state),
    .part_valid (part1_valid),
    .part_tag   (part1_tag),
    .part_links (part1_links),
    .part_err   (part1_err),
    .mask_valid (mask1_valid),
    .mask_tag   (mask1_tag),
    .mask_links (mask1_links),
    .mask_err   (mask1_err)
  );

  // Pipe 2
  wire         part2_valid;
  wire [15:0]  part2_tag;
  wire [191:0] part2_links;
  wire         part2_err;

  mgt_lookup u_lookup2 (
    .core_clk   (core_clk),
    .rst_n      (partition_rst_n),
    .hdr_valid  (hdr2_valid),
    .hdr_group  (hdr2_group),
    .hdr_tag    (hdr2_tag),
    .mask_valid (part2_valid),
    .mask_tag   (part2_tag),
    .mask_links (part2_links),
    .mask_err   (part2_err),
    .tw_valid   (tw_valid[2]),
    .tw_sel     (tw_sel[11:8]),
    .tw_row     (tw_row[20:14]),
    .tw_data    (tw_data[191:128]),
    .tw_dpar    (tw_dpar[2]),
    .perr_valid (perr_valid[2]),
    .perr_sel   (perr_sel[11:8]),
    .perr_row   (perr_row[20:14]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  mgt_mask_out u_mask_out2 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .link_state (link_state),
    .part_valid (part2_valid),
    .part_tag   (part2_tag),
    .part_links (part2_links),
    .part_err   (part2_err),
    .mask_valid (mask2_valid),
    .mask_tag   (mask2_tag),
    .mask_links (mask2_links),
    .mask_err   (mask2_err)
  );

  // Pipe 3
  wire         part3_valid;
  wire [15:0]  part3_tag;
  wire [191:0] part3_links;
  wire         part3_err;

  mgt_lookup u_lookup3 (
    .core_clk   (core_clk),
    .rst_n      (partition_rst_n),
    .hdr_valid  (hdr3_valid),
    .hdr_group  (hdr3_group),
    .hdr_tag    (hdr3_tag),
    .mask_valid (part3_valid),
    .mask_tag   (part3_tag),
    .mask_links (part3_links),
    .mask_err   (part3_err),
    .tw_valid   (tw_valid[3]),
    .tw_sel     (tw_sel[15:12]),
    .tw_row     (tw_row[27:21]),
    .tw_data    (tw_data[255:192]),
    .tw_dpar    (tw_dpar[3]),
    .perr_valid (perr_valid[3]),
    .perr_sel   (perr_sel[15:12]),
    .perr_row   (perr_row[27:21]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  mgt_mask_out u_mask_out3 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .link_state (link_state),
    .part_valid (part3_valid),
    .part_tag   (part3_tag),
    .part_links (part3_links),
    .part_err   (part3_err),
    .mask_valid (mask3_valid),
    .mask_tag   (mask3_tag),
    .mask_links (mask3_links),
    .mask_err   (mask3_err)
  );

  // The top's own chains are stitched in layout.
  assign scan_out[21:16] = 6'd0;

endmodule
