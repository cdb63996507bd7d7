// The scrubber keeps the four copies equal to the master. After every core
// reset it copies all 960 copy words from the master, then repairs the words
// that the pipes report and, when nothing else waits, checks one word every
// 64 cycles in a background walk. A master word that fails its check is
// logged, raises an interrupt and is not copied.
module mgt_scrubber (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        cfg_rst_n,
  input  wire        scan_en,

  // Control from the registers
  input  wire        report_enable,
  input  wire        walk_pause,
  input  wire        errlog_clear_toggle,

  // Error reports from the pipes, registered in the top
  input  wire [3:0]  report_valid,
  input  wire [43:0] report_word,

  // Requests to the table controller
  output reg         scrub_valid,
  output reg  [1:0]  scrub_kind,
  output reg  [10:0] scrub_word,
  input  wire        scrub_grant,

  // Check results and driver writes from the table controller
  input  wire        check_valid,
  input  wire [1:0]  check_kind,
  input  wire        check_good,
  input  wire [10:0] check_word,
  input  wire        written_valid,
  input  wire        written_all,
  input  wire        written_dense,
  input  wire [10:0] written_word,

  // Status
  output reg         syncing,
  output reg         errlog_valid,
  output reg  [1:0]  errlog_table,
  output reg  [8:0]  errlog_word,
  output reg  [15:0] repairs,
  output reg         master_error_toggle
);

  localparam [1:0] KIND_SYNC   = 2'd0;
  localparam [1:0] KIND_REPAIR = 2'd1;
  localparam [1:0] KIND_WALK   = 2'd2;

  // Report queue
  wire        head_valid;
  wire [10:0] head_word;
  wire        repair_checked;
  wire        master_bad;

  assign repair_checked = check_valid && (check_kind == KIND_REPAIR);
  assign master_bad     = check_valid && !check_good;

  mgt_scrub_queue u_queue (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .intake_enable (report_enable && !syncing),
    .report_valid  (report_valid),
    .report_word   (report_word),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .pop           (repair_checked),
    .bad_insert    (master_bad),
    .bad_word      (check_word),
    .written_valid (written_valid),
    .written_all   (written_all),
    .written_dense (written_dense),
    .written_word  (written_word)
  );

  // Walk position, shared with the synchronizing pass
  reg  [10:0] position;
  wire [10:0] position_next;
  wire        position_last;

  mgt_word_step u_position_step (
    .word (position),
    .next (position_next),
    .last (position_last)
  );

  // Walk timer
  reg  [5:0] walk_timer;
  reg        walk_due;
  wire       walk_enable;

  assign walk_enable = report_enable && !walk_pause && !syncing;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_timer <= 6'd0;
    end else if (walk_enable) begin
      walk_timer <= walk_timer + 6'd1;
    end
  end

  // Requests
  reg repair_active;

  always @* begin
    scrub_valid = 1'b0;
    scrub_kind  = KIND_SYNC;
    scrub_word  = position;
    if (syncing) begin
      scrub_valid = 1'b1;
    end else if (head_valid) begin
      scrub_valid = !repair_active;
      scrub_kind  = KIND_REPAIR;
      scrub_word  = head_word;
    end else if (walk_enable && walk_due) begin
      scrub_valid = 1'b1;
      scrub_kind  = KIND_WALK;
    end
  end

  wire sync_grant;
  wire repair_grant;
  wire walk_grant;

  assign sync_grant   = scrub_grant && (scrub_kind == KIND_SYNC);
  assign repair_grant = scrub_grant && (scrub_kind == KIND_REPAIR);
  assign walk_grant   = scrub_grant && (scrub_kind == KIND_WALK);

  // The pass ends when its last word is issued. The controller drains the
  // read pipe before any other operation, so nothing can overtake it.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      syncing       <= 1'b1;
      position      <= 11'd0;
      walk_due      <= 1'b0;
      repair_active <= 1'b0;
    end else begin
      if (sync_grant && position_last) begin
        syncing <= 1'b0;
      end
      if (sync_grant || walk_grant) begin
        position <= position_next;
      end
      if (walk_grant) begin
        walk_due <= 1'b0;
      end else if (walk_enable && (walk_timer == 6'd63)) begin
        walk_due <= 1'b1;
      end
      if (repair_grant) begin
        repair_active <= 1'b1;
      end else if (repair_checked) begin
        repair_active <= 1'b0;
      end
    end
  end

  // Repair count
  always @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      repairs <= 16'd0;
    end else if (repair_checked && check_good && (repairs != 16'hFFFF)) begin
      repairs <= repairs + 16'd1;
    end
  end

  // Error log
  reg  errlog_clear_seen;
  wire errlog_clear;
  wire errlog_load;

  assign errlog_clear = (errlog_clear_toggle != errlog_clear_seen) && cfg_rst_n;
  assign errlog_load  = master_bad && (!errlog_valid || errlog_clear);

  always @(posedge core_clk) begin
    errlog_clear_seen <= errlog_clear_toggle;
  end

  always @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      errlog_valid <= 1'b0;
    end else if (errlog_load) begin
      errlog_valid <= 1'b1;
    end else if (errlog_clear) begin
      errlog_valid <= 1'b0;
    end
  end

  wire [3:0] bad_sel;
  wire [6:0] bad_row;
  wire [1:0] bad_index;
  wire       errlog_clk;

  assign bad_sel   = check_word[10:7];
  assign bad_row   = check_word[6:0];
  assign bad_index = bad_sel[1:0] - 2'd2;

  mgt_clock_gate u_errlog_gate (
    .clk     (core_clk),
    .en      (errlog_load),
    .test_en (scan_en),
    .gclk    (errlog_clk)
  );

  always @(posedge errlog_clk) begin
    if (bad_sel < 4'd2) begin
      errlog_table <= 2'd0;
      errlog_word  <= {1'b0, bad_sel[0], bad_row};
    end else if (bad_sel < 4'd6) begin
      errlog_table <= 2'd1;
      errlog_word  <= {bad_row, bad_index};
    end else begin
      errlog_table <= 2'd2;
      errlog_word  <= {3'd0, bad_row[5:0]};
    end
  end

  // Master error interrupt

  // Checks come at least four core cycles apart, so the registers see every
  // change of this toggle on their half-rate clock.
  always @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      master_error_toggle <= 1'b0;
    end else if (master_bad) begin
      master_error_toggle <= !master_error_toggle;
    end
  end

endmodule
