// Scan shift check of a routed netlist
`timescale 1ns/1ps

module mgt_scan_tb;

  // Chain count, lengths, polarities and names traced from the netlist
  `include "scan_chains.svh"

  // A chain up to twice the traced length is still measured, so a long
  // chain reads as a wrong length and not as a lost pattern.
  localparam int FLUSH = 2 * LONGEST + 16;
  localparam int PATTERN = 2 * LONGEST + 16;
  localparam int DRAIN = 2 * LONGEST + 16;
  localparam int CYCLES = FLUSH + PATTERN + DRAIN;
  localparam int REPORT_LIMIT = 5;

  // Shift mode
  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 core_clk = !core_clk;

`ifdef SCAN_TOP
  mgt_top dut (
    .core_clk      (core_clk),
    .cfg_phase     (1'b0),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hdr0_valid    (1'b0),
    .hdr0_group    ('0),
    .hdr0_tag      ('0),
    .hdr1_valid    (1'b0),
    .hdr1_group    ('0),
    .hdr1_tag      ('0),
    .hdr2_valid    (1'b0),
    .hdr2_group    ('0),
    .hdr2_tag      ('0),
    .hdr3_valid    (1'b0),
    .hdr3_group    ('0),
    .hdr3_tag      ('0),
    .link_up       ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_rready  (1'b0),
    .mask0_valid   (), .mask0_tag (), .mask0_links (), .mask0_err (),
    .mask1_valid   (), .mask1_tag (), .mask1_links (), .mask1_err (),
    .mask2_valid   (), .mask2_tag (), .mask2_links (), .mask2_err (),
    .mask3_valid   (), .mask3_tag (), .mask3_links (), .mask3_err (),
    .s_axi_awready (),
    .s_axi_wready  (),
    .s_axi_bvalid  (),
    .s_axi_bresp   (),
    .s_axi_arready (),
    .s_axi_rvalid  (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           ()
  );
`else
  mgt_lookup dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .hdr_valid  (1'b0),
    .hdr_group  ('0),
    .hdr_tag    ('0),
    .tw_valid   (1'b0),
    .tw_sel     ('0),
    .tw_row     ('0),
    .tw_data    ('0),
    .tw_dpar    (1'b0),
    .mask_valid (),
    .mask_tag   (),
    .mask_links (),
    .mask_err   (),
    .perr_valid (),
    .perr_sel   (),
    .perr_row   ()
  );
`endif

  // Patterns
  // Each chain gets its own pattern, so two crossed chains are caught. The
  // first bit is 1, the opposite of the flush, to mark where the pattern
  // starts at scan_out.
  logic [PATTERN-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] sample [CYCLES];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < PATTERN; i++) begin
        pattern[c][i] = $urandom_range(1);
      end
      pattern[c][0] = 1'b1;
    end
  end

  // Shift
  // scan_in changes and scan_out is sampled at the falling edge, away from
  // the rising edge that shifts.
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge core_clk);
      if (t > 0) sample[t-1] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (t >= FLUSH && t < FLUSH + PATTERN) ? pattern[c][t-FLUSH] : 1'b0;
      end
    end
    @(negedge core_clk);
    sample[CYCLES-1] = scan_out;
    judge();
    $finish;
  end

  // Verdict
  // The bit shifted in at edge t is at scan_out after edge t + length - 1.
  task automatic judge();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = 0;
      int unknown = -1;
      int wrong = 0;
      logic rest;
      string problem = "";

      for (int t = FLUSH - 1; t < CYCLES && unknown < 0; t++) begin
        if ($isunknown(sample[t][c])) unknown = t;
      end
      rest = sample[FLUSH-1][c];
      for (int t = FLUSH; t < CYCLES && length == 0 && unknown < 0; t++) begin
        if (sample[t][c] !== rest) length = t - FLUSH + 1;
      end

      if (unknown >= 0) begin
        problem = $sformatf("scan_out is %b after edge %0d", sample[unknown][c], unknown);
      end else if (length == 0) begin
        problem = "no bit of the pattern came out";
      end else begin
        for (int i = 0; i < PATTERN; i++) begin
          logic expected = pattern[c][i] ^ rest;
          int t = FLUSH + i + length - 1;
          if (t < CYCLES && sample[t][c] !== expected) begin
            if (wrong < REPORT_LIMIT) begin
              $display("  %s: bit %0d of the pattern came out %b, expected %b", CHAIN_NAME[c], i, sample[t][c], expected);
            end
            wrong++;
          end
        end
        if (FLUSH + PATTERN + length - 1 > CYCLES) problem = "the pattern did not come out whole";
        else if (wrong > 0) problem = $sformatf("%0d of %0d bits wrong", wrong, PATTERN);
        else if (length != EXPECT_LENGTH[c]) problem = $sformatf("netlist has %0d flops", EXPECT_LENGTH[c]);
        else if (rest !== EXPECT_INVERT[c]) problem = $sformatf("netlist inversion is %0d", EXPECT_INVERT[c]);
      end

      $display("SCAN %s length %4d, %s, %s%s", problem == "" ? "PASS" : "FAIL", length,
               rest === 1'b1 ? "inverting" : rest === 1'b0 ? "non-inverting" : "unknown", CHAIN_NAME[c],
               problem == "" ? "" : {": ", problem});
      if (problem != "") failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d pattern bits each", CHAINS, PATTERN);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
