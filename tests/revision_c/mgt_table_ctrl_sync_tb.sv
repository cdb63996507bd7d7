// Directed check of the table controller's read-pipe rule for sync words
// A sync word may follow sync words back to back, but a walk step or a
// repair in the read pipe must drain first. The workload of the testbench
// never offers a sync word right behind one of those, so this bench does:
// each kind is granted, then a sync word waits at the controller's input,
// and its grant must come only once the read has left all three stages.
// With tests/revision_c/mgt_tb_sync_order.sv bound in, the controller's own
// pipe is watched as well.
`timescale 1ns/1ps

module mgt_table_ctrl_sync_tb;

  localparam [1:0] KIND_SYNC   = 2'd0;
  localparam [1:0] KIND_REPAIR = 2'd1;
  localparam [1:0] KIND_WALK   = 2'd2;
  localparam int PIPE_STAGES = 3;

  reg clk = 1'b0;
  always #0.444 clk = ~clk;

  reg        rst_n = 1'b0;
  reg        scrub_valid = 1'b0;
  reg [1:0]  scrub_kind = KIND_SYNC;
  reg [10:0] scrub_word = 11'd0;
  wire       scrub_grant;

  mgt_table_ctrl dut (
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .cfg_rst_n     (rst_n),
    .scan_en       (1'b0),
    .cmd_toggle    (1'b0),
    .cmd_opcode    (4'd0),
    .cmd_address   (9'd0),
    .cmd_data      (192'd0),
    .inject_armed  (1'b0),
    .inject_target (3'd0),
    .inject_bits   (4'd0),
    .busy          (),
    .last_result   (),
    .done_toggle   (),
    .read_result   (),
    .scrub_valid   (scrub_valid),
    .scrub_kind    (scrub_kind),
    .scrub_word    (scrub_word),
    .scrub_grant   (scrub_grant),
    .check_valid   (),
    .check_kind    (),
    .check_good    (),
    .check_word    (),
    .written_valid (),
    .written_all   (),
    .written_dense (),
    .written_word  (),
    .tw_valid      (),
    .tw_sel        (),
    .tw_row        (),
    .tw_data       (),
    .tw_dpar       ()
  );

  int errors = 0;

  // Offers one word at the next falling edge, straight after the last
  // grant, and waits for its grant; returns the rising edges that passed
  // without it. The word stays offered until the next call or release.
  task automatic offer(input [1:0] kind, input [10:0] word, output int waited);
    @(negedge clk);
    scrub_valid = 1'b1;
    scrub_kind = kind;
    scrub_word = word;
    waited = 0;
    while (1) begin
      @(posedge clk);
      if (scrub_grant) begin
        break;
      end
      waited++;
      if (waited > 100) begin
        $display("SYNC ORDER ERROR: kind %0d never granted", kind);
        errors++;
        break;
      end
    end
  endtask

  task automatic release_offer();
    @(negedge clk);
    scrub_valid = 1'b0;
  endtask

  initial begin
    int waited;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int i = 0; i < 2; i++) begin
      logic [1:0] kind;
      kind = (i == 0) ? KIND_WALK : KIND_REPAIR;
      offer(kind, 11'd5, waited);
      // The sync word follows at once, and must wait while the read is in
      // any of the three stages.
      offer(KIND_SYNC, 11'd9, waited);
      release_offer();
      if (waited < PIPE_STAGES) begin
        $display("SYNC ORDER ERROR: sync word granted %0d edges after kind %0d, with that read still in the pipe",
                 waited + 1, kind);
        errors++;
      end else begin
        $display("sync word granted %0d edges after kind %0d", waited + 1, kind);
      end
      repeat (8) @(posedge clk);
    end

    // Sync words stream back to back.
    offer(KIND_SYNC, 11'd1, waited);
    offer(KIND_SYNC, 11'd2, waited);
    release_offer();
    if (waited != 0) begin
      $display("SYNC ORDER ERROR: a sync word waited %0d edges behind another", waited);
      errors++;
    end

    if (errors == 0) begin
      $display("SYNC ORDER PASS");
    end else begin
      $display("SYNC ORDER FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
