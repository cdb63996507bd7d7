// Pins of mgt_top, clocks and a plain AXI4-Lite driver for the directed benches

  localparam real PERIOD_NS = 0.94118;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_WDATA = 12'h010;
  localparam logic [11:0] REG_RDATA = 12'h030;
  localparam logic [11:0] REG_INJECT = 12'h050;
  localparam logic [11:0] REG_REPAIRS = 12'h058;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int OP_PTR_WRITE = 1;
  localparam int OP_REC_WRITE = 2;
  localparam int OP_DENSE_WRITE = 3;
  localparam int OP_READ_PTR = 4;
  localparam int OP_CLEAR_ALL = 7;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] SYNCING = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] IDLE_FIELDS = BUSY | SYNCING | CORE_RESET;

  // Clocks and resets
  // edge_no and cfg_edge_no count the edge that comes next while sample_edge
  // runs, and the last one that came while the bench drives at a falling
  // edge. cfg_phase is set at the falling edge before each cfg edge.
  longint edge_no = 0;
  longint cfg_edge_no = 0;
  bit cfg_edge = 1'b0;
  longint watchdog_edges = 100000;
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

  // Failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    $display("ERROR edge %0d: %s", edge_no, message);
    if (failures == 1) begin
      first_failure = message;
    end
  endfunction

  task automatic finish_bench();
    if (failures == 0) begin
      $display("%s PASS", BENCH);
      $finish;
    end else begin
      $display("%s FAIL: %s", BENCH, first_failure);
      $fatal(1);
    end
  endtask

  // Lookups
  // A bench queues groups per pipe, and one header leaves each queue per
  // edge. The tag carries the sample edge, so every result is matched to
  // its header.
  typedef struct {
    int pipe;
    int group;
    longint sample;
    bit err;
    logic [191:0] links;
  } lookup_t;

  int lookup_queue [4][$];
  lookup_t in_flight [4][$];
  lookup_t results [$];

  function automatic void look(input int pipe, input int group);
    lookup_queue[pipe].push_back(group);
  endfunction

  function automatic void drive_headers();
    lookup_t sent;

    for (int p = 0; p < 4; p++) begin
      if (lookup_queue[p].size() != 0) begin
        sent.pipe = p;
        sent.group = lookup_queue[p].pop_front();
        sent.sample = edge_no + 1;
        sent.err = 1'b0;
        sent.links = '0;
        in_flight[p].push_back(sent);
        hdr_valid[p] = 1'b1;
        hdr_group[p] = 10'(sent.group);
        hdr_tag[p] = 16'(sent.sample);
      end else begin
        hdr_valid[p] = 1'b0;
        hdr_group[p] = '0;
        hdr_tag[p] = '0;
      end
    end
  endfunction

  // Results seen at edge edge_no answer the headers sampled 9 edges before.
  // The mask outputs are not looked at before the first power-up has ended,
  // because they come from flops that have not been reset yet.
  bit masks_watched = 1'b0;

  function automatic void collect_results();
    lookup_t answered;

    if (!masks_watched) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (mask_valid[p]) begin
        if (in_flight[p].size() == 0 || in_flight[p][0].sample != edge_no - 9 ||
            mask_tag[p] !== 16'(in_flight[p][0].sample)) begin
          fail($sformatf("pipe %0d: unexpected result with tag %h", p, mask_tag[p]));
          in_flight[p].delete();
        end else begin
          answered = in_flight[p].pop_front();
          answered.err = mask_err[p];
          answered.links = mask_links[p];
          results.push_back(answered);
        end
      end else if (in_flight[p].size() != 0 && in_flight[p][0].sample <= edge_no - 9) begin
        fail($sformatf("pipe %0d: no result for the header sampled at edge %0d", p, in_flight[p][0].sample));
        void'(in_flight[p].pop_front());
      end
    end
  endfunction

  // Clock and cfg_phase
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      edge_no++;
      cfg_edge = cfg_phase;
      if (cfg_edge) begin
        cfg_edge_no++;
      end
      collect_results();
      sample_edge();
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      drive_headers();
      cfg_phase = !cfg_phase;
      core_clk = 1'b0;
      if (edge_no >= watchdog_edges) begin
        fail($sformatf("watchdog expired at edge %0d", edge_no));
        finish_bench();
      end
    end
  end

  task automatic core_step(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  // Falling edge before the next cfg edge. What is driven here is sampled
  // at that edge, and the outputs seen here are the ones it samples.
  task automatic cfg_step(input int count = 1);
    repeat (count) begin
      do begin
        @(negedge core_clk);
      end while (!cfg_phase);
    end
  endtask

  // Register access
  // Each transfer starts at the next cfg step, or at this one when now is
  // set, and ends at the falling edge after its response handshake.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input bit now = 1'b0);
    bit address_taken;
    bit data_taken;
    int steps;

    if (!now) begin
      cfg_step();
    end
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = 2'bxx;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_bready = 1'b1;
    for (steps = 0; steps < 300; steps++) begin
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
      if (s_axi_bvalid && address_taken && data_taken) begin
        response = s_axi_bresp;
        break;
      end
      address_taken |= s_axi_awvalid && s_axi_awready;
      data_taken |= s_axi_wvalid && s_axi_wready;
      cfg_step();
    end
    if (steps == 300) begin
      fail($sformatf("write of %h: no response", address));
    end
    core_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit now = 1'b0);
    bit address_taken;
    int steps;

    if (!now) begin
      cfg_step();
    end
    address_taken = 1'b0;
    data = 'x;
    response = 2'bxx;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    for (steps = 0; steps < 300; steps++) begin
      s_axi_arvalid = !address_taken;
      if (s_axi_rvalid && address_taken) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      address_taken |= s_axi_arvalid && s_axi_arready;
      cfg_step();
    end
    if (steps == 300) begin
      fail($sformatf("read of %h: no response", address));
    end
    core_step();
    s_axi_arvalid = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;

    axi_write(address, data, 4'hF, response);
    if (response !== expected) begin
      fail($sformatf("write of %h = %h: response %0d, expected %0d", address, data, response, expected));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;

    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h: response %0d", address, response));
    end
  endtask

  // STATUS polls
  task automatic wait_status(input logic [31:0] fields, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] status);
    longint start;

    start = edge_no;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & fields) === value) begin
        break;
      end
      if (edge_no - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d edges", what, status, edge_no - start));
        break;
      end
    end
  endtask

  task automatic wait_idle(input string what, output logic [31:0] status, input int limit = 4000);
    wait_status(IDLE_FIELDS, 32'h0, limit, what, status);
  endtask

  // Table commands
  function automatic logic [31:0] command_word(input int opcode, input int address);
    return 32'(opcode) | (32'(address) << 16);
  endfunction

  task automatic write_data(input logic [31:0] data [$]);
    foreach (data[i]) begin
      reg_write(REG_WDATA + 12'(4 * i), data[i]);
    end
  endtask

  // Issue, then wait for the command to finish with last_result 1
  task automatic run_command(input int opcode, input int address, input string what);
    logic [31:0] status;

    reg_write(REG_CMD, command_word(opcode, address));
    wait_status(BUSY, 32'h0, 4000, what, status);
    if (status[5:4] != 2'd1) begin
      fail($sformatf("%s: last_result %0d after the command", what, status[5:4]));
    end
  endtask

  task automatic read_pointer(input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;

    run_command(OP_READ_PTR, word, $sformatf("READ_PTR %0d", word));
    reg_read(REG_RDATA, low);
    reg_read(REG_RDATA + 12'h4, high);
    value = {high, low};
  endtask

  function automatic logic [15:0] entry_with_parity(input logic [15:0] entry);
    return {^entry[14:0], entry[14:0]};
  endfunction

  function automatic logic [63:0] pointer_with_parity(input logic [63:0] word);
    logic [63:0] stored;

    for (int i = 0; i < 4; i++) begin
      stored[16 * i +: 16] = entry_with_parity(word[16 * i +: 16]);
    end
    return stored;
  endfunction

  // Both resets from the start, released in the order given, then the
  // synchronizing pass
  task automatic power_up(input bit core_first);
    logic [31:0] status;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_step(12);
    if (core_first) begin
      core_rst_n = 1'b1;
      core_step(6);
      cfg_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
      core_step(6);
      core_rst_n = 1'b1;
    end
    wait_idle("synchronizing pass after power-up", status);
    masks_watched = 1'b1;
  endtask

  task automatic clear_tables();
    run_command(OP_CLEAR_ALL, 0, "CLEAR_ALL");
  endtask
