// One repair per bad copy word while a pipe keeps looking it up
`timescale 1ns/1ps

module mgt_repair_merge_tb;

  localparam string BENCH = "REPAIR MERGE";
  localparam int STREAM = 40;
  localparam int MANY_WORDS = 48;
  localparam int MANY_FIRST_WORD = 256;
  localparam int MANY_FIRST_GROUP = 512;
  localparam int MANY_CYCLES = 800;

  // Rewritten word: the CMD handshake and the one lookup that reads the
  // rewritten copy, in edges after the lookup that reports the word
  localparam int REWRITE_WORD = 254;
  localparam int REWRITE_GROUP = 1016;
  localparam int REWRITE_PIPE = 1;
  localparam int REWRITE_COMMAND = 9;
  localparam int REWRITE_LOOKUP = 17;

  `include "mgt_top_pins.svh"

  function automatic void sample_edge();
  endfunction

  // REPAIRS read back to back, with the edge at which each read was
  // performed. AR is held high, so a read is performed every second cfg
  // edge.
  longint watch_edges [$];
  logic [15:0] watch_values [$];

  task automatic watch_repairs(input longint until_edge);
    int requested;
    int answered;

    watch_edges.delete();
    watch_values.delete();
    requested = 0;
    answered = 0;
    cfg_step();
    s_axi_araddr = REG_REPAIRS;
    s_axi_rready = 1'b1;
    forever begin
      s_axi_arvalid = edge_no < until_edge;
      if (s_axi_rvalid) begin
        watch_edges.push_back(edge_no - 1);
        watch_values.push_back(s_axi_rdata[15:0]);
        answered++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        requested++;
      end
      if (!s_axi_arvalid && requested == answered) begin
        break;
      end
      cfg_step();
    end
    core_step();
  endtask

  function automatic logic [191:0] links_between(input int first, input int last);
    logic [191:0] links;

    links = '0;
    for (int l = first; l <= last; l++) begin
      links[l] = 1'b1;
    end
    return links;
  endfunction

  function automatic logic [31:0] inject_value(input int target, input logic [3:0] bits);
    return {24'h0, bits, 3'(target), 1'b1};
  endfunction

  // Run list of length 1 from the given half-word
  function automatic logic [15:0] run_entry(input int first_half);
    return 16'h2000 | 16'(first_half);
  endfunction

  task automatic wait_results();
    while (in_flight[0].size() + in_flight[1].size() + in_flight[2].size() + in_flight[3].size() +
           lookup_queue[0].size() + lookup_queue[1].size() + lookup_queue[2].size() + lookup_queue[3].size() != 0) begin
      core_step();
    end
  endtask

  // One group, with one bad word in the copy of its pipe, looked up at
  // every edge for STREAM cycles
  task automatic stream_case(input string name, input int pipe, input int group, input logic [191:0] links);
    logic [31:0] repairs_before;
    logic [31:0] repairs;
    longint start;
    int first_result;
    int errors;
    int last_error;

    reg_read(REG_REPAIRS, repairs_before);
    first_result = results.size();
    core_step();
    for (int i = 0; i < STREAM; i++) begin
      look(pipe, group);
    end
    core_step();
    start = edge_no + 1;
    watch_repairs(start + 160);
    wait_results();
    reg_read(REG_REPAIRS, repairs);

    errors = 0;
    last_error = -1;
    for (int i = first_result; i < results.size(); i++) begin
      if (results[i].err) begin
        errors++;
        last_error = int'(results[i].sample - start);
      end
    end
    if (results.size() - first_result != STREAM || results[first_result].sample != start) begin
      fail($sformatf("%s: lookups not sampled at S to S+%0d", name, STREAM - 1));
    end else if (!results[first_result].err) begin
      fail($sformatf("%s: the first lookup found no error, so the bad word was not made", name));
    end else if (errors != last_error + 1) begin
      fail($sformatf("%s: err again after a clean lookup", name));
    end
    $display("%s: pipe %0d group %0d, %0d of %0d lookups with err, the last sampled at S+%0d, the first clean one at S+%0d",
             name, pipe, group, errors, STREAM, last_error, last_error + 1);
    for (int i = 1; i < watch_values.size(); i++) begin
      if (watch_values[i] != watch_values[i - 1]) begin
        $display("%s: REPAIRS %0d read at S+%0d, %0d read at S+%0d", name, watch_values[i - 1],
                 watch_edges[i - 1] - start, watch_values[i], watch_edges[i] - start);
      end
    end
    if (repairs - repairs_before != 1) begin
      fail($sformatf("%s: %0d repairs for one bad word, expected 1", name, repairs - repairs_before));
    end

    // Repaired in the copy
    look(pipe, group);
    wait_results();
    if (results[$].err || results[$].links !== links) begin
      fail($sformatf("%s: after the repair err %0d, links %h", name, results[$].err, results[$].links));
    end
  endtask

  // A pointer word bad in one copy is repaired, and a PTR_WRITE of it with
  // INJECT armed on the same copy, accepted while the repair is under way,
  // runs in the slot right after it. The walk is paused, so only the lookup
  // at S+17 can report the word again. It is sampled three edges after the
  // repair's parity check, and its report arrives while the repaired word
  // would still be held against duplicates, so the driver write must end
  // that hold.
  task automatic rewrite_case();
    string name;
    logic [31:0] repairs_before;
    logic [31:0] repairs;
    logic [31:0] status;
    logic [1:0] response;
    longint start;
    int first_result;

    name = "rewritten word";
    reg_write(REG_INJECT, inject_value(REWRITE_PIPE, 4'b0001));
    write_data('{{16'h0, run_entry(256)}, 32'h0});
    run_command(OP_PTR_WRITE, REWRITE_WORD, $sformatf("PTR_WRITE %0d", REWRITE_WORD));
    reg_write(REG_INJECT, inject_value(REWRITE_PIPE, 4'b0001));
    reg_read(REG_REPAIRS, repairs_before);
    first_result = results.size();

    // S falls between cfg edges, so S+9 is a cfg edge
    cfg_step();
    look(REWRITE_PIPE, REWRITE_GROUP);
    start = edge_no + 2;
    fork
      begin
        while (edge_no + 1 < start + REWRITE_COMMAND) begin
          core_step();
        end
        axi_write(REG_CMD, command_word(OP_PTR_WRITE, REWRITE_WORD), 4'hF, response, 1'b1);
        if (response !== OKAY) begin
          fail($sformatf("%s: CMD write at S+%0d answered %0d", name, REWRITE_COMMAND, response));
        end
      end
      begin
        while (edge_no + 2 < start + REWRITE_LOOKUP) begin
          core_step();
        end
        look(REWRITE_PIPE, REWRITE_GROUP);
      end
    join
    wait_results();
    wait_status(BUSY, 32'h0, 4000, name, status);
    if (status[5:4] != 2'd1) begin
      fail($sformatf("%s: last_result %0d after the rewrite", name, status[5:4]));
    end
    core_step(20);
    reg_read(REG_REPAIRS, repairs);

    if (results.size() - first_result != 2 || results[first_result].sample != start ||
        results[first_result + 1].sample != start + REWRITE_LOOKUP) begin
      fail($sformatf("%s: lookups not sampled at S and S+%0d", name, REWRITE_LOOKUP));
    end else begin
      $display("%s: pipe %0d group %0d, err %0d at S, err %0d at S+%0d, %0d repairs", name, REWRITE_PIPE,
               REWRITE_GROUP, results[first_result].err, results[first_result + 1].err, REWRITE_LOOKUP,
               repairs - repairs_before);
      if (!results[first_result].err) begin
        fail($sformatf("%s: the first lookup found no error, so the bad word was not made", name));
      end else if (!results[first_result + 1].err) begin
        fail($sformatf("%s: no error at S+%0d, so the rewrite did not follow the repair", name, REWRITE_LOOKUP));
      end
    end
    if (repairs - repairs_before != 2) begin
      fail($sformatf("%s: %0d repairs after a rewrite with injection, expected 2", name, repairs - repairs_before));
    end

    // Repaired again in the copy
    look(REWRITE_PIPE, REWRITE_GROUP);
    wait_results();
    if (results[$].err || results[$].links !== links_between(0, 47)) begin
      fail($sformatf("%s: a later lookup gave err %0d, links %h", name, results[$].err, results[$].links));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] repairs_before;
    logic [31:0] repairs;
    logic [191:0] links;
    logic [191:0] dense_row;
    logic [31:0] dense_words [$];
    int first_result;
    int late_errors;
    int clean;
    int word;

    power_up(1'b1);
    clear_tables();
    reg_write(REG_CTRL, 32'h3);

    // Pointer word: entry 0 of word 253 (group 1012) bad in copy 1
    write_data('{32'h0002_F001, 32'h0});
    run_command(OP_REC_WRITE, 128, "REC_WRITE 128");
    reg_write(REG_INJECT, inject_value(1, 4'b0001));
    write_data('{{16'h0, run_entry(256)}, 32'h0});
    run_command(OP_PTR_WRITE, 253, "PTR_WRITE 253");
    reg_read(REG_INJECT, data);
    if (data[0]) begin
      fail("INJECT still armed after the pointer write");
    end
    stream_case("pointer word", 1, 1012, links_between(0, 47));

    // Record word: half-word 401 of a bitmap record (group 40) bad in copy 2
    write_data('{32'h0800_1005, 32'h0000_200C});
    run_command(OP_REC_WRITE, 200, "REC_WRITE 200");
    write_data('{32'h0000_4590, 32'h0});
    run_command(OP_PTR_WRITE, 10, "PTR_WRITE 10");
    reg_write(REG_INJECT, inject_value(2, 4'b0010));
    write_data('{32'h0800_1005, 32'h0000_200C});
    run_command(OP_REC_WRITE, 200, "REC_WRITE 200 with injection");
    links = '0;
    links[3] = 1'b1;
    links[17] = 1'b1;
    links[18] = 1'b1;
    links[100] = 1'b1;
    stream_case("record word", 2, 40, links);

    // Dense word: word 1 of row 5 (group 80) bad in copy 3
    dense_row = {64'h0123_4567_89AB_CDEF, 64'hF0F0_0000_FFFF_0001, 64'h8000_0000_0000_0003};
    for (int j = 0; j < 6; j++) begin
      dense_words.push_back(dense_row[32 * j +: 32]);
    end
    write_data(dense_words);
    run_command(OP_DENSE_WRITE, 5, "DENSE_WRITE 5");
    write_data('{32'h0000_6005, 32'h0});
    run_command(OP_PTR_WRITE, 20, "PTR_WRITE 20");
    reg_write(REG_INJECT, inject_value(3, 4'b0010));
    write_data(dense_words);
    run_command(OP_DENSE_WRITE, 5, "DENSE_WRITE 5 with injection");
    stream_case("dense word", 3, 80, dense_row);

    // Many record words: word 256 + k bad in copy k mod 4, and group 512 + k
    // reads it, in pipe k mod 4. Each pipe runs through its twelve groups in
    // turn, so every bad word is reported every twelve cycles until repaired,
    // and the queue overflows at first.
    for (int k = 0; k < MANY_WORDS; k++) begin
      word = MANY_FIRST_WORD + k;
      reg_write(REG_INJECT, inject_value(k % 4, 4'b0001));
      write_data('{32'h0000_0001 | (32'(k) << 4) | (32'(k + 10) << 12), 32'h0});
      run_command(OP_REC_WRITE, word, $sformatf("REC_WRITE %0d", word));
    end
    for (int w = 0; w < MANY_WORDS / 4; w++) begin
      word = MANY_FIRST_WORD + 4 * w;
      write_data('{{run_entry(2 * word + 2), run_entry(2 * word)}, {run_entry(2 * word + 6), run_entry(2 * word + 4)}});
      run_command(OP_PTR_WRITE, MANY_FIRST_GROUP / 4 + w, "PTR_WRITE of the many-word groups");
    end
    reg_read(REG_REPAIRS, repairs_before);
    first_result = results.size();
    for (int c = 0; c < MANY_CYCLES; c++) begin
      for (int p = 0; p < 4; p++) begin
        look(p, MANY_FIRST_GROUP + p + 4 * (c % (MANY_WORDS / 4)));
      end
    end
    wait_results();
    core_step(60);
    reg_read(REG_REPAIRS, repairs);
    late_errors = 0;
    for (int i = first_result; i < results.size(); i++) begin
      if (results[i].err && results[i].sample > results[$].sample - 100) begin
        late_errors++;
      end
    end
    $display("many record words: %0d bad words, %0d repairs", MANY_WORDS, repairs - repairs_before);
    if (repairs - repairs_before != MANY_WORDS) begin
      fail($sformatf("%0d bad record words in four pipes gave %0d repairs, expected %0d", MANY_WORDS,
                     repairs - repairs_before, MANY_WORDS));
    end

    // Every word repaired in every copy
    first_result = results.size();
    for (int k = 0; k < MANY_WORDS; k++) begin
      for (int p = 0; p < 4; p++) begin
        look(p, MANY_FIRST_GROUP + k);
      end
    end
    wait_results();
    clean = 0;
    for (int i = first_result; i < results.size(); i++) begin
      if (!results[i].err && results[i].links === links_between((results[i].group - MANY_FIRST_GROUP),
                                                                (results[i].group - MANY_FIRST_GROUP) + 10)) begin
        clean++;
      end
    end
    if (late_errors != 0 || clean != 4 * MANY_WORDS) begin
      fail($sformatf("many record words: %0d errors in the last 100 cycles, %0d of %0d lookups right afterwards",
                     late_errors, clean, 4 * MANY_WORDS));
    end

    rewrite_case();
    finish_bench();
  end

endmodule
