// The register block is an AXI4-Lite slave on cfg_clk with one write and one
// read outstanding. AW and W are held as they arrive, and the write is
// performed at the edge after both are held. A CMD write that is accepted
// toggles cmd_toggle, and the table controller copies the command within one
// core cycle, before the response can be taken. Every handshake and response
// output is gated by the synchronized reset, so nothing is answered while the
// block is in reset.
module mgt_axi_regs (
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         scan_en,

  // AXI4-Lite slave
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
  output reg          irq,

  // Core side state
  input  wire         core_rst_n,
  input  wire         busy,
  input  wire         syncing,
  input  wire [1:0]   last_result,
  input  wire [194:0] read_result,
  input  wire         errlog_valid,
  input  wire [1:0]   errlog_table,
  input  wire [8:0]   errlog_word,
  input  wire [15:0]  repairs,
  input  wire         done_toggle,
  input  wire         master_error_toggle,
  input  wire [1:0]   lookup_error,

  // Commands and control to the core side
  output reg          cmd_toggle,
  output reg  [3:0]   cmd_opcode,
  output reg  [8:0]   cmd_address,
  output wire [191:0] cmd_data,
  output reg          inject_armed,
  output reg  [2:0]   inject_target,
  output reg  [3:0]   inject_bits,
  output reg          report_enable,
  output reg          walk_pause,
  output reg          errlog_clear_toggle
);

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [9:0] INDEX_ID         = 10'd0;
  localparam [9:0] INDEX_CTRL       = 10'd1;
  localparam [9:0] INDEX_STATUS     = 10'd2;
  localparam [9:0] INDEX_CMD        = 10'd3;
  localparam [9:0] INDEX_WDATA0     = 10'd4;
  localparam [9:0] INDEX_WDATA5     = 10'd9;
  localparam [9:0] INDEX_RDATA0     = 10'd12;
  localparam [9:0] INDEX_RDATA6     = 10'd18;
  localparam [9:0] INDEX_INJECT     = 10'd20;
  localparam [9:0] INDEX_ERRLOG     = 10'd21;
  localparam [9:0] INDEX_REPAIRS    = 10'd22;
  localparam [9:0] INDEX_IRQ_STATUS = 10'd23;
  localparam [9:0] INDEX_IRQ_ENABLE = 10'd24;

  localparam [23:0] ID_BLOCK = 24'h4D47_54;

  // Handshakes

  // The registers take their reset one edge after the synchronized reset
  // falls, so a transfer performed at that edge would still load bvalid or
  // rvalid. The synchronized reset, itself a flop output, therefore clears
  // the readies and the responses at the pins from the edge at which it
  // falls, and no handshake completes while the block is in reset.
  reg aw_ready_q;
  reg w_ready_q;
  reg ar_ready_q;
  reg aw_held;
  reg w_held;
  reg ar_held;
  reg bvalid_q;
  reg rvalid_q;
  reg [1:0]  bresp_q;
  reg [31:0] rdata_q;
  reg [1:0]  rresp_q;

  assign s_axi_awready = aw_ready_q && cfg_rst_n;
  assign s_axi_wready  = w_ready_q && cfg_rst_n;
  assign s_axi_arready = ar_ready_q && cfg_rst_n;
  assign s_axi_bvalid  = bvalid_q && cfg_rst_n;
  assign s_axi_bresp   = bresp_q & {2{cfg_rst_n}};
  assign s_axi_rvalid  = rvalid_q && cfg_rst_n;
  assign s_axi_rdata   = rdata_q & {32{cfg_rst_n}};
  assign s_axi_rresp   = rresp_q & {2{cfg_rst_n}};

  wire aw_take;
  wire w_take;
  wire ar_take;
  wire write_perform;
  wire read_perform;
  wire aw_held_next;
  wire w_held_next;
  wire ar_held_next;

  assign aw_take       = s_axi_awvalid && s_axi_awready;
  assign w_take        = s_axi_wvalid && s_axi_wready;
  assign ar_take       = s_axi_arvalid && s_axi_arready;
  assign write_perform = aw_held && w_held && !bvalid_q;
  assign read_perform  = ar_held && !rvalid_q;

  assign aw_held_next = aw_take || (aw_held && !write_perform);
  assign w_held_next  = w_take || (w_held && !write_perform);
  assign ar_held_next = ar_take || (ar_held && !read_perform);

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      ar_held      <= 1'b0;
      aw_ready_q   <= 1'b1;
      w_ready_q    <= 1'b1;
      ar_ready_q   <= 1'b1;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      aw_held      <= aw_held_next;
      w_held       <= w_held_next;
      ar_held      <= ar_held_next;
      aw_ready_q   <= !aw_held_next;
      w_ready_q    <= !w_held_next;
      ar_ready_q   <= !ar_held_next;
      bvalid_q     <= write_perform || (bvalid_q && !s_axi_bready);
      rvalid_q     <= read_perform || (rvalid_q && !s_axi_rready);
    end
  end

  // Address and data capture
  reg [11:0] aw_address_q;
  reg [31:0] w_data_q;
  reg [3:0]  w_strobe_q;
  reg [11:0] ar_address_q;

  wire aw_clk;
  wire w_clk;
  wire ar_clk;

  mgt_clock_gate u_aw_gate (
    .clk     (cfg_clk),
    .en      (aw_take),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  mgt_clock_gate u_w_gate (
    .clk     (cfg_clk),
    .en      (w_take),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  mgt_clock_gate u_ar_gate (
    .clk     (cfg_clk),
    .en      (ar_take),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always @(posedge aw_clk) begin
    aw_address_q <= s_axi_awaddr;
  end

  always @(posedge w_clk) begin
    w_data_q   <= s_axi_wdata;
    w_strobe_q <= s_axi_wstrb;
  end

  always @(posedge ar_clk) begin
    ar_address_q <= s_axi_araddr;
  end

  // Write decode
  wire [9:0]  write_index;
  wire [31:0] strobe_mask;
  wire        write_mapped;

  assign write_index = aw_address_q[11:2];
  assign strobe_mask = {{8{w_strobe_q[3]}}, {8{w_strobe_q[2]}}, {8{w_strobe_q[1]}}, {8{w_strobe_q[0]}}};

  assign write_mapped = (write_index <= INDEX_WDATA5) ||
                        ((write_index >= INDEX_RDATA0) && (write_index <= INDEX_RDATA6)) ||
                        ((write_index >= INDEX_INJECT) && (write_index <= INDEX_IRQ_ENABLE));

  wire write_low_byte;

  assign write_low_byte = write_perform && w_strobe_q[0];

  // Command check

  // An address outside the table gets SLVERR like an unknown opcode.
  wire [3:0] new_opcode;
  wire [8:0] new_address;
  reg        command_legal;

  assign new_opcode  = w_data_q[3:0];
  assign new_address = w_data_q[24:16];

  always @* begin
    case (new_opcode)
      4'd1, 4'd4: begin
        command_legal = !new_address[8];
      end
      4'd2, 4'd5, 4'd7: begin
        command_legal = 1'b1;
      end
      4'd3, 4'd6: begin
        command_legal = (new_address[8:6] == 3'd0);
      end
      default: begin
        command_legal = 1'b0;
      end
    endcase
  end

  wire cmd_write;
  wire cmd_accept;
  wire inject_used;

  assign cmd_write   = write_perform && (write_index == INDEX_CMD);
  assign cmd_accept  = cmd_write && command_legal && (w_strobe_q == 4'hF) && !busy && core_rst_n;
  assign inject_used = cmd_accept && (new_opcode >= 4'd1) && (new_opcode <= 4'd3);

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cmd_toggle <= 1'b0;
    end else if (cmd_accept) begin
      cmd_toggle <= !cmd_toggle;
    end
  end

  wire cmd_clk;

  mgt_clock_gate u_cmd_gate (
    .clk     (cfg_clk),
    .en      (cmd_accept || !cfg_rst_n),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  // The command keeps its own copy of the armed bit, because the INJECT
  // field clears at the same edge.
  reg inject_pending;

  always @(posedge cmd_clk) begin
    if (!cfg_rst_n) begin
      cmd_opcode   <= 4'd0;
      cmd_address  <= 9'd0;
      inject_armed <= 1'b0;
    end else begin
      cmd_opcode   <= new_opcode;
      cmd_address  <= new_address;
      inject_armed <= inject_pending && inject_used;
    end
  end

  // Command data
  wire [191:0] wdata_q;

  assign cmd_data = wdata_q;

  genvar word;
  generate
    for (word = 0; word < 6; word = word + 1) begin : g_wdata
      wire       load;
      wire       wdata_clk;
      reg [31:0] value;

      assign load = write_perform && (write_index == INDEX_WDATA0 + word);

      mgt_clock_gate u_wdata_gate (
        .clk     (cfg_clk),
        .en      (load || !cfg_rst_n),
        .test_en (scan_en),
        .gclk    (wdata_clk)
      );

      always @(posedge wdata_clk) begin
        if (!cfg_rst_n) begin
          value <= 32'd0;
        end else begin
          value <= (value & ~strobe_mask) | (w_data_q & strobe_mask);
        end
      end

      assign wdata_q[32*word +: 32] = value;
    end
  endgenerate

  // Control and injection
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      report_enable  <= 1'b0;
      walk_pause     <= 1'b0;
      inject_pending <= 1'b0;
      inject_target  <= 3'd0;
      inject_bits    <= 4'd0;
    end else begin
      if (write_low_byte && (write_index == INDEX_CTRL)) begin
        report_enable <= w_data_q[0];
        walk_pause    <= w_data_q[1];
      end
      if (write_low_byte && (write_index == INDEX_INJECT)) begin
        inject_pending <= w_data_q[0];
        inject_target  <= w_data_q[3:1];
        inject_bits    <= w_data_q[7:4];
      end else if (inject_used) begin
        inject_pending <= 1'b0;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      errlog_clear_toggle <= 1'b0;
    end else if (write_perform && (write_index == INDEX_ERRLOG)) begin
      errlog_clear_toggle <= !errlog_clear_toggle;
    end
  end

  // Interrupts

  // The core side toggles these at least two core cycles apart, so every
  // change is seen here once.
  reg done_seen;
  reg master_error_seen;

  always @(posedge cfg_clk) begin
    done_seen         <= done_toggle;
    master_error_seen <= master_error_toggle;
  end

  reg  [2:0] irq_status;
  reg  [2:0] irq_enable;
  wire [2:0] irq_raise;
  wire [2:0] irq_clear;

  // Either core cycle since the last cfg edge may carry a lookup error.
  assign irq_raise = {|lookup_error, done_toggle != done_seen, master_error_toggle != master_error_seen};
  assign irq_clear = (write_low_byte && (write_index == INDEX_IRQ_STATUS)) ? w_data_q[2:0] : 3'd0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_raise;
      if (write_low_byte && (write_index == INDEX_IRQ_ENABLE)) begin
        irq_enable <= w_data_q[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Write response
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bresp_q <= RESP_OKAY;
    end else if (write_perform) begin
      bresp_q <= (!write_mapped || (cmd_write && !cmd_accept)) ? RESP_SLVERR : RESP_OKAY;
    end else if (bvalid_q && s_axi_bready) begin
      bresp_q <= RESP_OKAY;
    end
  end

  // Read data
  wire [7:0] revision;

  mgt_revision #(
    .REVISION (8'h03)
  ) u_revision (
    .revision (revision)
  );

  wire [9:0] read_index;
  reg [31:0] read_value;
  reg        read_mapped;

  assign read_index = ar_address_q[11:2];

  always @* begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (read_index)
      INDEX_ID: begin
        read_value = {ID_BLOCK, revision};
      end
      INDEX_CTRL: begin
        read_value = {30'd0, walk_pause, report_enable};
      end
      INDEX_STATUS: begin
        read_value = {26'd0, last_result, 1'b0, !core_rst_n, syncing, busy};
      end
      INDEX_CMD: begin
        read_value = {7'd0, cmd_address, 12'd0, cmd_opcode};
      end
      10'd4: begin
        read_value = wdata_q[31:0];
      end
      10'd5: begin
        read_value = wdata_q[63:32];
      end
      10'd6: begin
        read_value = wdata_q[95:64];
      end
      10'd7: begin
        read_value = wdata_q[127:96];
      end
      10'd8: begin
        read_value = wdata_q[159:128];
      end
      10'd9: begin
        read_value = wdata_q[191:160];
      end
      10'd12: begin
        read_value = read_result[31:0];
      end
      10'd13: begin
        read_value = read_result[63:32];
      end
      10'd14: begin
        read_value = read_result[95:64];
      end
      10'd15: begin
        read_value = read_result[127:96];
      end
      10'd16: begin
        read_value = read_result[159:128];
      end
      10'd17: begin
        read_value = read_result[191:160];
      end
      INDEX_RDATA6: begin
        read_value = {29'd0, read_result[194:192]};
      end
      INDEX_INJECT: begin
        read_value = {24'd0, inject_bits, inject_target, inject_pending};
      end
      INDEX_ERRLOG: begin
        read_value = errlog_valid ? {1'b1, 13'd0, errlog_table, 7'd0, errlog_word} : 32'd0;
      end
      INDEX_REPAIRS: begin
        read_value = {16'd0, repairs};
      end
      INDEX_IRQ_STATUS: begin
        read_value = {29'd0, irq_status};
      end
      INDEX_IRQ_ENABLE: begin
        read_value = {29'd0, irq_enable};
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  // Read data stays zero while rvalid is low.
  wire rdata_clk;
  wire rdata_load;

  assign rdata_load = read_perform || (rvalid_q && s_axi_rready) || !cfg_rst_n;

  mgt_clock_gate u_rdata_gate (
    .clk     (cfg_clk),
    .en      (rdata_load),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (cfg_rst_n && read_perform) begin
      rdata_q <= read_mapped ? read_value : 32'd0;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else begin
      rdata_q <= 32'd0;
      rresp_q <= RESP_OKAY;
    end
  end

endmodule
