// Handshakes and responses at the AXI4-Lite pins across a cfg reset
`timescale 1ns/1ps

module mgt_cfg_reset_response_tb;

  localparam string BENCH = "CFG RESET RESPONSE";
  localparam int WORD = 100;
  localparam logic [63:0] OLD_WORD = 64'h6005_4789_2456_0123;
  localparam logic [63:0] NEW_WORD = 64'h6011_4321_2222_0456;
  localparam logic [63:0] LAST_WORD = 64'h600A_4100_2300_0777;

  `include "mgt_top_pins.svh"

  // Reset window and handshakes, all in cfg edges
  bit cfg_rst_sampled = 1'b1;
  longint reset_a = -1;
  longint reset_r = NEVER;
  longint b_edges [$];
  logic [1:0] b_responses [$];

  function automatic string near_a(input int offset);
    if (offset == 0) begin
      return "A";
    end
    return $sformatf("A%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string relative(input longint edge_number);
    if (edge_number > reset_r) begin
      return $sformatf("R+%0d", edge_number - reset_r);
    end
    return near_a(int'(edge_number - reset_a));
  endfunction

  function automatic void sample_edge();
    string seen [$];

    if (!cfg_edge) begin
      return;
    end
    if (!cfg_rst_n && cfg_rst_sampled) begin
      reset_a = cfg_edge_no;
      reset_r = NEVER;
    end
    if (cfg_rst_n && !cfg_rst_sampled) begin
      reset_r = cfg_edge_no;
    end
    cfg_rst_sampled = cfg_rst_n;

    if (s_axi_bvalid && s_axi_bready) begin
      b_edges.push_back(cfg_edge_no);
      b_responses.push_back(s_axi_bresp);
      seen.push_back($sformatf("B handshake (response %0d)", s_axi_bresp));
    end
    if (s_axi_rvalid && s_axi_rready) begin
      seen.push_back("R handshake");
    end
    if (s_axi_awvalid && s_axi_awready) begin
      seen.push_back("AW handshake");
    end
    if (s_axi_wvalid && s_axi_wready) begin
      seen.push_back("W handshake");
    end
    if (s_axi_arvalid && s_axi_arready) begin
      seen.push_back("AR handshake");
    end
    if (reset_a >= 0 && cfg_edge_no >= reset_a + 3 && (reset_r == NEVER || cfg_edge_no <= reset_r + 2)) begin
      foreach (seen[i]) begin
        fail($sformatf("%s at cfg edge %s while the registers are in reset", seen[i], relative(cfg_edge_no)));
      end
    end
  endfunction

  // Falling edge before cfg edge A + offset, for the reset just started
  task automatic step_to(input longint offset);
    while (cfg_edge_no + 1 < reset_a + offset) begin
      cfg_step();
    end
  endtask

  // A write and a read presented at the step that releases the reset must
  // wait for ready and then be served as usual
  task automatic release_and_access(input logic [31:0] control);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;

    step_to(10);
    cfg_rst_n = 1'b1;
    fork
      axi_write(REG_CTRL, control, 4'hF, write_response, 1'b1);
      axi_read(REG_ID, data, read_response, 1'b1);
    join
    if (write_response !== OKAY) begin
      fail($sformatf("write presented as the reset ended: response %0d", write_response));
    end
    if (read_response !== OKAY || data[31:8] !== 24'h4D_4754) begin
      fail($sformatf("read of ID presented as the reset ended: %h, response %0d", data, read_response));
    end
    reg_read(REG_CTRL, data);
    if (data !== control) begin
      fail($sformatf("CTRL reads %h after the write that followed the reset, expected %h", data, control));
    end
  endtask

  // A CMD write (PTR_WRITE) and a CTRL read with their handshakes at cfg
  // edge A + offset, bready and rready high. A CMD write answered with OKAY
  // must have started its command.
  task automatic command_across_reset(input int offset, input logic [63:0] new_word);
    logic [31:0] status;
    logic [63:0] old_word;
    logic [63:0] word;
    int b_before;
    bit okay_given;
    bit busy_seen;
    string outcome;

    read_pointer(WORD, old_word);
    write_data('{new_word[31:0], new_word[63:32]});
    reg_write(REG_CTRL, 32'h2);

    b_before = b_edges.size();
    for (int step = 0; step <= 4; step++) begin
      cfg_step();
      if (step == 2) begin
        cfg_rst_n = 1'b0;
      end
      if (step == 2 + offset) begin
        if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
          fail($sformatf("readies low at cfg edge %s", near_a(offset)));
        end
        s_axi_awaddr = REG_CMD;
        s_axi_wdata = command_word(OP_PTR_WRITE, WORD);
        s_axi_wstrb = 4'hF;
        s_axi_araddr = REG_CTRL;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_arvalid = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end else if (step == 3 + offset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    release_and_access(32'h1);

    okay_given = 1'b0;
    for (int i = b_before; i < b_edges.size(); i++) begin
      if (b_edges[i] <= reset_r + 2 && b_responses[i] == OKAY) begin
        okay_given = 1'b1;
        $display("handshakes at %s: CMD write answered OKAY at cfg edge %s", near_a(offset), relative(b_edges[i]));
      end
    end
    reg_read(REG_STATUS, status);
    busy_seen = status[0];
    wait_idle("after the cfg reset", status);
    read_pointer(WORD, word);
    outcome = word === pointer_with_parity(new_word) ? "written" : "unchanged";
    $display("handshakes at %s: busy %0d at the first STATUS read, pointer word %0d %s", near_a(offset), busy_seen,
             WORD, outcome);
    if (okay_given && word !== pointer_with_parity(new_word)) begin
      fail($sformatf("CMD write at %s answered OKAY but the command did not run: pointer word %0d reads %h (busy seen %0d)",
                     near_a(offset), WORD, word, busy_seen));
    end
    if (word !== pointer_with_parity(new_word) && word !== old_word) begin
      fail($sformatf("pointer word %0d reads %h, neither old nor new", WORD, word));
    end
  endtask

  initial begin
    logic [63:0] word;

    power_up(1'b1);
    clear_tables();
    write_data('{OLD_WORD[31:0], OLD_WORD[63:32]});
    run_command(OP_PTR_WRITE, WORD, "PTR_WRITE of the old word");

    // Requests performed at A+2, and for comparison at A+1 and A
    command_across_reset(1, NEW_WORD);
    command_across_reset(0, NEW_WORD ^ 64'h0000_0010_0000_0010);
    command_across_reset(-1, NEW_WORD ^ 64'h0010_0000_0010_0000);

    // Responses already waiting at A+2, taken from A+3 on
    cfg_step();
    cfg_rst_n = 1'b0;
    s_axi_awaddr = REG_WDATA + 12'h8;
    s_axi_wdata = 32'h5A5A_0F0F;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = REG_CTRL;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    cfg_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    step_to(2);
    if (!(s_axi_bvalid && s_axi_rvalid)) begin
      fail($sformatf("no responses waiting at cfg edge A+2 (bvalid %0d, rvalid %0d)", s_axi_bvalid, s_axi_rvalid));
    end
    step_to(3);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    release_and_access(32'h3);

    // Commands run as usual after both resets
    write_data('{LAST_WORD[31:0], LAST_WORD[63:32]});
    run_command(OP_PTR_WRITE, WORD, "PTR_WRITE after the resets");
    read_pointer(WORD, word);
    if (word !== pointer_with_parity(LAST_WORD)) begin
      fail($sformatf("pointer word %0d reads %h after a write that followed the resets, expected %h", WORD, word,
                     pointer_with_parity(LAST_WORD)));
    end
    finish_bench();
  end

endmodule
