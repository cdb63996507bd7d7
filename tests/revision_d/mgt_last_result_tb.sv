// STATUS.last_result across cfg resets, core resets and power-up
`timescale 1ns/1ps

module mgt_last_result_tb;

  localparam string BENCH = "LAST RESULT";
  localparam int LONG_RESET = 600;

  `include "mgt_top_pins.svh"

  function automatic void sample_edge();
  endfunction

  task automatic expect_result(input string what, input logic [1:0] expected);
    logic [31:0] status;

    wait_idle(what, status, 6000);
    $display("%s: last_result %0d", what, status[5:4]);
    if (status[5:4] !== expected) begin
      fail($sformatf("%s: last_result %0d, expected %0d", what, status[5:4], expected));
    end
  endtask

  task automatic cfg_reset(input int cfg_edges);
    cfg_step();
    cfg_rst_n = 1'b0;
    cfg_step(cfg_edges);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets(input bit core_first);
    cfg_step();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_step(6);
    if (core_first) begin
      core_rst_n = 1'b1;
      cfg_step(3);
      cfg_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
      cfg_step(3);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic run_cases();
    logic [31:0] status;
    logic [63:0] word;

    clear_tables();

    // CLEAR_ALL finishing inside a cfg reset
    reg_write(REG_CMD, command_word(OP_CLEAR_ALL, 0));
    core_step(20);
    cfg_reset(LONG_RESET);
    expect_result("CLEAR_ALL finished inside a cfg reset", 2'd1);

    // Pointer write held by the synchronizing pass, both ending inside a cfg
    // reset
    write_data('{32'h2222_0456, 32'h6011_4321});
    core_step();
    core_rst_n = 1'b0;
    core_step(8);
    core_rst_n = 1'b1;
    wait_status(CORE_RESET, 32'h0, 100, "core reset before the held pointer write", status);
    reg_write(REG_CMD, command_word(OP_PTR_WRITE, 37));
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b11) begin
      fail($sformatf("STATUS %h after the pointer write, expected busy and syncing", status));
    end
    cfg_reset(LONG_RESET);
    expect_result("pointer write held by the pass, both ended inside a cfg reset", 2'd1);
    read_pointer(37, word);
    if (word !== pointer_with_parity(64'h6011_4321_2222_0456)) begin
      fail($sformatf("held pointer write: pointer word 37 reads %h", word));
    end

    // CLEAR_ALL abandoned by a core reset inside a cfg reset
    reg_write(REG_CMD, command_word(OP_CLEAR_ALL, 0));
    cfg_step();
    cfg_rst_n = 1'b0;
    cfg_step(50);
    core_rst_n = 1'b0;
    core_step(12);
    core_rst_n = 1'b1;
    cfg_step(20);
    cfg_rst_n = 1'b1;
    expect_result("CLEAR_ALL abandoned by a core reset inside a cfg reset", 2'd2);
    clear_tables();

    // cfg reset with no command outstanding
    read_pointer(37, word);
    cfg_reset(8);
    expect_result("cfg reset after a finished command", 2'd0);

    // Both resets after a finished command
    read_pointer(37, word);
    both_resets(1'b0);
    expect_result("both resets, cfg reset released first", 2'd0);
    read_pointer(37, word);
    both_resets(1'b1);
    expect_result("both resets, core reset released first", 2'd0);
  endtask

  // The simulator starts every flop at 0, so the first read after power-up
  // gives 0 here. The interface leaves last_result undefined after power-up
  // until the first command ends; this read only checks the bench's start.
  initial begin
    power_up(1'b1);
    expect_result("power-up, core reset released first", 2'd0);
    run_cases();
    finish_bench();
  end

endmodule
