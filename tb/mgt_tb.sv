// Self-checking top-level testbench of Sacele-MGT
`timescale 1ns/1ps

module mgt_tb;

  localparam int PIPES = 4;
  localparam int GROUPS = 1024;
  localparam int LINKS = 192;
  localparam int N_RUN = 12;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_phase = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Headers, masks and link state
  logic [3:0] hdr_valid = '0;
  logic [3:0][9:0] hdr_group = '0;
  logic [3:0][15:0] hdr_tag = '0;
  wire [3:0] mask_valid;
  wire [3:0][15:0] mask_tag;
  wire [3:0][191:0] mask_links;
  wire [3:0] mask_err;
  logic [191:0] link_up = '1;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;

  // Scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  mgt_top dut (
    .core_clk      (core_clk),
    .cfg_phase     (cfg_phase),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_group    (hdr_group[0]),
    .hdr0_tag      (hdr_tag[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_group    (hdr_group[1]),
    .hdr1_tag      (hdr_tag[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_group    (hdr_group[2]),
    .hdr2_tag      (hdr_tag[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_group    (hdr_group[3]),
    .hdr3_tag      (hdr_tag[3]),
    .mask0_valid   (mask_valid[0]),
    .mask0_tag     (mask_tag[0]),
    .mask0_links   (mask_links[0]),
    .mask0_err     (mask_err[0]),
    .mask1_valid   (mask_valid[1]),
    .mask1_tag     (mask_tag[1]),
    .mask1_links   (mask_links[1]),
    .mask1_err     (mask_err[1]),
    .mask2_valid   (mask_valid[2]),
    .mask2_tag     (mask_tag[2]),
    .mask2_links   (mask_links[2]),
    .mask2_err     (mask_err[2]),
    .mask3_valid   (mask_valid[3]),
    .mask3_tag     (mask_tag[3]),
    .mask3_links   (mask_links[3]),
    .mask3_err     (mask_err[3]),
    .link_up       (link_up),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  longint edge_no = 0;
  longint cfg_edge_no = 0;
  bit cfg_next = 1'b0;
  int cfg_parity = 1;
  string test_name;
  int errors = 0;
  longint watchdog_edges = 200000;
  real period_ns;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_no, message);
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  `include "mgt_tb_check.svh"
  `include "mgt_tb_axi.svh"
  `include "mgt_tb_table.svh"
  `include "mgt_tb_runs.svh"

  // Clock, cfg_phase and per-edge bookkeeping
  //
  // Everything that the bench samples or drives once a cycle is done here,
  // before the clock edge that follows, so that test processes waking on an
  // edge always see a settled cycle and never race this process.
  realtime half_low;
  realtime half_high;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.94118;
    end
    half_low = period_ns / 2.0;
    half_high = period_ns - half_low;
    forever begin
      #(half_low);
      edge_no++;
      if (cfg_next) begin
        cfg_edge_no++;
      end
      sample_edge();
      core_clk = 1'b1;
      #(half_high);
      check_edge();
      drive_headers();
      cfg_next = ((edge_no + 1) % 2) == cfg_parity;
      cfg_phase = cfg_next;
      core_clk = 1'b0;
      if (edge_no >= watchdog_edges) begin
        $display("ERROR edge %0d: watchdog expired in run %s", edge_no, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Run selection. Each run has its own process, which keeps the code that
  // the simulator generates for each one small.
  bit run_finished = 1'b0;

  function automatic bit selected(input string name);
    string chosen;

    if (!$value$plusargs("test=%s", chosen)) begin
      chosen = "formats";
    end
    return chosen == name;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "formats";
    end
    $display("run %s, core_clk period %0.5f ns", test_name, period_ns);
    if (!(test_name inside {"formats", "full_table", "updates", "parity", "collisions", "links", "core_reset",
                            "cfg_reset", "workload", "idle"})) begin
      fail($sformatf("unknown run %s", test_name));
      run_finished = 1'b1;
    end
    wait (run_finished);
    finish_run();
  end

  initial if (selected("formats")) begin run_formats(); run_finished = 1'b1; end
  initial if (selected("full_table")) begin run_full_table(); run_finished = 1'b1; end
  initial if (selected("updates")) begin run_updates(); run_finished = 1'b1; end
  initial if (selected("parity")) begin run_parity(); run_finished = 1'b1; end
  initial if (selected("collisions")) begin run_collisions(); run_finished = 1'b1; end
  initial if (selected("links")) begin run_links(); run_finished = 1'b1; end
  initial if (selected("core_reset")) begin run_core_reset(); run_finished = 1'b1; end
  initial if (selected("cfg_reset")) begin run_cfg_reset(); run_finished = 1'b1; end
  initial if (selected("workload")) begin run_workload(); run_finished = 1'b1; end
  initial if (selected("idle")) begin run_idle(); run_finished = 1'b1; end

  task automatic finish_run();
    repeat (16) @(negedge core_clk);
    foreach (pending[p]) begin
      if (pending[p].size() != 0) begin
        fail($sformatf("pipe %0d: %0d lookups still unanswered at the end", p, pending[p].size()));
      end
    end
`ifdef MGT_MACRO_READS
    finish_macro_reads();
`endif
    $display("FIGURE cycles %0d", edge_no);
    $display("lookups checked %0d (old value %0d, new value %0d, error %0d), dropped by reset %0d",
             checked_lookups, seen_old, seen_new, seen_errors, dropped_lookups);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
