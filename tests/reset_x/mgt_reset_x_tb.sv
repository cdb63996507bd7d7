// Four-state reset check of mgt_top: control outputs known after reset
`timescale 1ps/1ps

module mgt_reset_x_tb;

  localparam int RESET_EDGES = 4;
  localparam int RUN_CYCLES = 1500;
  localparam int REPORT_LIMIT = 10;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_phase = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #471 core_clk = !core_clk;

  // Data inputs stay unknown for the whole run. Only valids, readies and
  // the test controls are driven, so anything that leaks from data into
  // control shows up at the outputs.
  logic [3:0] hdr_valid = '0;
  logic [3:0][9:0] hdr_group = 'x;
  logic [3:0][15:0] hdr_tag = 'x;
  logic [191:0] link_up = 'x;
  logic [11:0] s_axi_awaddr = 'x;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic [11:0] s_axi_araddr = 'x;
  logic [21:0] scan_in = 'x;

  wire [3:0] mask_valid;
  wire [3:0][15:0] mask_tag;
  wire [3:0][191:0] mask_links;
  wire [3:0] mask_err;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;
  wire [21:0] scan_out;

  mgt_top dut (
    .core_clk      (core_clk),
    .cfg_phase     (cfg_phase),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_group    (hdr_group[0]),
    .hdr0_tag      (hdr_tag[0]),
    .mask0_valid   (mask_valid[0]),
    .mask0_tag     (mask_tag[0]),
    .mask0_links   (mask_links[0]),
    .mask0_err     (mask_err[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_group    (hdr_group[1]),
    .hdr1_tag      (hdr_tag[1]),
    .mask1_valid   (mask_valid[1]),
    .mask1_tag     (mask_tag[1]),
    .mask1_links   (mask_links[1]),
    .mask1_err     (mask_err[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_group    (hdr_group[2]),
    .hdr2_tag      (hdr_tag[2]),
    .mask2_valid   (mask_valid[2]),
    .mask2_tag     (mask_tag[2]),
    .mask2_links   (mask_links[2]),
    .mask2_err     (mask_err[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_group    (hdr_group[3]),
    .hdr3_tag      (hdr_tag[3]),
    .mask3_valid   (mask_valid[3]),
    .mask3_tag     (mask_tag[3]),
    .mask3_links   (mask_links[3]),
    .mask3_err     (mask_err[3]),
    .link_up       (link_up),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Edge counts and reset release
  // The gate latches cfg_phase while core_clk is low, so a core edge that
  // finds cfg_phase high is also a cfg_clk edge.
  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (cfg_phase) begin
      cfg_edges <= cfg_edges + 1;
    end
    cfg_phase <= !cfg_phase;
    if (core_edges + 1 == RESET_EDGES) begin
      core_rst_n <= 1'b1;
    end
    if (cfg_phase && cfg_edges + 1 == RESET_EDGES) begin
      cfg_rst_n <= 1'b1;
    end
  end

  // Output checks
  // Both sides reset at the third edge after the first that samples the
  // reset low, so the checks start after edge 4 of each clock and run to
  // the end, through the synchronizing pass.
  int failures = 0;
  int checked = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("core edge %0d: %s", core_edges, what);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= RESET_EDGES) begin
      checked++;
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(mask_valid[p])) fail($sformatf("mask%0d_valid is %b", p, mask_valid[p]));
        if ($isunknown(mask_err[p])) fail($sformatf("mask%0d_err is %b", p, mask_err[p]));
        if (mask_valid[p] === 1'b1) fail($sformatf("mask%0d_valid is high with no header sent", p));
        if (mask_valid[p] === 1'b0 && mask_tag[p] !== '0) fail($sformatf("mask%0d_tag is %h while valid is low", p, mask_tag[p]));
        if (mask_valid[p] === 1'b0 && mask_links[p] !== '0) fail($sformatf("mask%0d_links is %h while valid is low", p, mask_links[p]));
      end
    end
    if (cfg_edges >= RESET_EDGES) begin
      if ($isunknown(s_axi_awready)) fail($sformatf("s_axi_awready is %b", s_axi_awready));
      if ($isunknown(s_axi_wready)) fail($sformatf("s_axi_wready is %b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) fail($sformatf("s_axi_bvalid is %b", s_axi_bvalid));
      if ($isunknown(s_axi_bresp)) fail($sformatf("s_axi_bresp is %b", s_axi_bresp));
      if ($isunknown(s_axi_arready)) fail($sformatf("s_axi_arready is %b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) fail($sformatf("s_axi_rvalid is %b", s_axi_rvalid));
      if ($isunknown(s_axi_rdata)) fail($sformatf("s_axi_rdata is %h", s_axi_rdata));
      if ($isunknown(s_axi_rresp)) fail($sformatf("s_axi_rresp is %b", s_axi_rresp));
      if ($isunknown(irq)) fail($sformatf("irq is %b", irq));
    end
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (failures == 0) begin
      $display("RESET_X PASS: %0d core cycles checked from an unknown start", checked);
    end else begin
      $display("RESET_X FAIL: %0d unknown or wrong output samples in %0d cycles", failures, checked);
    end
    $finish;
  end

endmodule
