// The runs, one per +test name
//
// Loops that hold table commands or lookups carry unroll_disable, so that
// they stay loops when the bench is built and the build stays quick.

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    reg_read(address, data);
  endtask

  function automatic int first_half(input int group);
    logic [15:0] entry;

    entry = entry_of(group);
    return entry[9:0];
  endfunction

  function automatic int dense_row_of(input int group);
    logic [15:0] entry;

    entry = entry_of(group);
    return entry[5:0];
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic stop_traffic();
    traffic_on = '0;
    wait_edges(12);
  endtask

  function automatic words_t ptr_words(input int word);
    words_t data;

    data = '{default: '0};
    data[0] = img_ptr[word][31:0];
    data[1] = img_ptr[word][63:32];
    return data;
  endfunction

  function automatic words_t rec_words(input int word);
    words_t data;

    data = '{default: '0};
    data[0] = img_rec[word][31:0];
    data[1] = img_rec[word][63:32];
    return data;
  endfunction

  function automatic words_t dense_words(input logic [191:0] row);
    words_t data;

    for (int j = 0; j < 6; j++) begin
      /*verilator unroll_disable*/
      data[j] = row[32 * j +: 32];
    end
    return data;
  endfunction

  function automatic logic [2:0] dense_parity(input logic [191:0] row);
    return {^row[191:128], ^row[127:64], ^row[63:0]};
  endfunction

  // Random dense row whose three words have the given parity bits
  function automatic logic [191:0] row_with_parity(input logic [2:0] parity);
    logic [191:0] row;

    for (int k = 0; k < 3; k++) begin
      /*verilator unroll_disable*/
      row[64 * k +: 64] = {$urandom, $urandom};
      row[64 * k] = row[64 * k] ^ (^row[64 * k +: 64]) ^ parity[k];
    end
    return row;
  endfunction

  // Room in the bench's image that no pointer entry uses
  function automatic int free_halves(input int length, input int from);
    bit used;

    for (int first = from; first + length <= 1024; first++) begin
      /*verilator unroll_disable*/
      used = 1'b0;
      for (int g = 0; g < GROUPS && !used; g++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < length; j++) begin
          /*verilator unroll_disable*/
          used |= group_uses_half(g, first + j);
        end
      end
      if (!used) begin
        return first;
      end
    end
    fail("no free record space");
    return 0;
  endfunction

  function automatic int empty_group(input int from);
    for (int g = from; g < GROUPS; g++) begin
      /*verilator unroll_disable*/
      if (entry_of(g) == 16'h0000) begin
        return g;
      end
    end
    fail("no empty group");
    return 0;
  endfunction

  // Every lookup of a list of groups on every pipe
  task automatic look_everywhere(input int groups [$]);
    foreach (groups[i]) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        void'(send_lookup(p, groups[i]));
      end
    end
    drain_requests();
  endtask

  // Results of the watched group: old or new only, never new then old, and
  // equal in every pipe for one sample edge
  function automatic void check_watch(input string what, input result_t old_result, input result_t new_result);
    bit [PIPES-1:0] new_seen;
    result_t first_at [longint];
    int switches;

    new_seen = '0;
    switches = 0;
    foreach (watch_log[i]) begin
      if (watch_log[i].result != old_result && watch_log[i].result != new_result) begin
        fail($sformatf("%s: pipe %0d edge %0d result is neither old nor new", what, watch_log[i].p, watch_log[i].s));
      end
      if (watch_log[i].result == new_result && !new_seen[watch_log[i].p]) begin
        new_seen[watch_log[i].p] = 1'b1;
        switches++;
      end else if (watch_log[i].result == old_result && new_seen[watch_log[i].p]) begin
        fail($sformatf("%s: pipe %0d went back to the old result at edge %0d", what, watch_log[i].p, watch_log[i].s));
      end
      if (first_at.exists(watch_log[i].s)) begin
        if (first_at[watch_log[i].s] != watch_log[i].result) begin
          fail($sformatf("%s: pipes differ for the lookups sampled at edge %0d", what, watch_log[i].s));
        end
      end else begin
        first_at[watch_log[i].s] = watch_log[i].result;
      end
    end
    if (switches != PIPES) begin
      fail($sformatf("%s: only %0d pipes reached the new result", what, switches));
    end
    watch_log.delete();
  endfunction

  // Same group on every pipe in every cycle while one command runs
  task automatic watched_command(input string what, input int group, input int opcode, input int address,
                                 input words_t data);
    result_t old_result;
    result_t new_result;

    old_result = val_new[group];
    watch_group = group;
    watch_log.delete();
    watch_on = 1'b1;
    traffic_groups.delete();
    traffic_groups.push_back(group);
    traffic_on = '1;
    wait_edges(10);
    table_command(opcode, address, data);
    new_result = val_new[group];
    wait_edges(20);
    stop_traffic();
    watch_on = 1'b0;
    if (old_result == new_result) begin
      fail($sformatf("%s: the command does not change group %0d", what, group));
    end
    check_watch(what, old_result, new_result);
  endtask

  // ------------------------------------------------------------------
  task automatic run_formats();
    result_t result;
    words_t data;
    logic [216:0] payload;
    int runs [$];
    int groups [$];
    int first;
    int length;

    watchdog_edges = 200000;
    bring_up(2'b01);
    run_case_commands("tests/cases/formats_cmd.hex");
    read_case_lookups("tests/cases/formats_look.hex", 1'b0);
    compare_with_cases(1'b0, "formats");
    send_case_lookups(PIPES);

    // Addresses beyond the table are refused and start nothing
    data = '{default: '0};
    data[0] = {make_entry(3, 1, 63), make_entry(0, 1, 0)};
    data[1] = {make_entry(3, 1, 62), make_entry(1, 1, 1023)};
    table_command(OP_PTR_WRITE, 256 + 255, data, SLVERR);
    table_command(OP_READ_PTR, 256, data, SLVERR);
    table_command(OP_DENSE_WRITE, 64 + 63, dense_words('1), SLVERR);
    table_command(OP_READ_DENSE, 127, data, SLVERR);
    reg_expect(REG_CMD, last_command, 32'hFFFF_FFFF, " (last accepted command)");
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      for (int g = 1020; g < 1024; g++) begin
        /*verilator unroll_disable*/
        look(p, g, result);
      end
    end

    // The last word, half-word and row of each table
    table_command(OP_PTR_WRITE, 255, data);
    data[0] = 32'h0002_F001;
    data[1] = 32'h0000_0000;
    table_command(OP_REC_WRITE, 511, data);
    table_command(OP_DENSE_WRITE, 63, dense_words({64'h1, 64'h0, 64'h8000_0000_0000_0001}));
    table_read(OP_READ_PTR, 255);
    if ({rdata_words[1], rdata_words[0]} !== img_ptr[255]) begin
      fail($sformatf("READ_PTR 255: %h%h, expected %h", rdata_words[1], rdata_words[0], img_ptr[255]));
    end
    table_read(OP_READ_REC, 511);
    if ({rdata_words[1], rdata_words[0]} !== img_rec[511]) begin
      fail($sformatf("READ_REC 511: %h%h, expected %h", rdata_words[1], rdata_words[0], img_rec[511]));
    end
    table_read(OP_READ_DENSE, 63);
    if ({rdata_words[5], rdata_words[4], rdata_words[3], rdata_words[2], rdata_words[1], rdata_words[0]} !== img_dense[63] ||
        rdata_words[6][2:0] !== dense_parity(img_dense[63])) begin
      fail("READ_DENSE 63 did not return dense row 63");
    end

    // Ignored fields set, and the length field 7 in the empty and dense formats
    data = '{default: '0};
    data[0] = {make_entry(3, 1, 10'h3C5), make_entry(0, 7, 10'h3FF)};
    data[1] = {make_entry(3, 8, 5), make_entry(0, 8, 0)};
    table_command(OP_PTR_WRITE, 254, data);
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      for (int g = 1016; g < 1020; g++) begin
        /*verilator unroll_disable*/
        look(p, g, result);
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      for (int g = 1020; g < 1024; g++) begin
        /*verilator unroll_disable*/
        look(p, g, result);
      end
    end

    // Twelve runs, of which only the last sets links 5 to 130, and twelve
    // whose last run (130 to 140) starts above 127 and has no run above it
    stage_from_image();
    first = free_halves(14, 512);
    for (int k = 0; k < 2; k++) begin
      /*verilator unroll_disable*/
      runs.delete();
      for (int i = 0; i < N_RUN - 1; i++) begin
        /*verilator unroll_disable*/
        runs.push_back(k == 0 ? 150 + 4 * i : 2 * i);
        runs.push_back(k == 0 ? 151 + 4 * i : 2 * i);
      end
      runs.push_back(k == 0 ? 5 : 130);
      runs.push_back(k == 0 ? 130 : 140);
      length = run_list_payload(runs, payload);
      stage_record(first + 7 * k, payload, length);
      groups.push_back(empty_group(k == 0 ? 512 : groups[0] + 1));
      stage_entry(groups[k], make_entry(1, length, first + 7 * k));
    end
    commit_stage();
    look_everywhere(groups);
    short_records();
    decoder_sweep();
  endtask

  // Six half-words from an odd half-word, each followed by a half-word with
  // data: a run list that counts twelve runs, so that run 11 ends past the
  // record, and a bitmap whose leaf 20 ends past it. What lies past the
  // record must read as zero, so run 11 sets link 0 and leaf 20 keeps only
  // its two bits inside the record.
  task automatic short_records();
    logic [216:0] payload;
    int groups [$];
    int first;
    int start;
    int half;

    stage_from_image();
    first = free_halves(16, 512);
    first += 1 - first % 2;
    for (int k = 0; k < 2; k++) begin
      /*verilator unroll_disable*/
      payload = '0;
      if (k == 0) begin
        payload[3:0] = 4'd12;
        for (int i = 0; i < 11; i++) begin
          /*verilator unroll_disable*/
          payload[16 * i + 4 +: 8] = 8'(1 + 17 * i);
          payload[16 * i + 12 +: 8] = 8'(6 + 17 * i);
        end
      end else begin
        payload[23:0] = '1;
        for (int j = 0; j < 20; j++) begin
          /*verilator unroll_disable*/
          payload[24 + 8 * j +: 8] = 8'(37 * j + 11);
        end
        payload[184 +: 2] = 2'b10;
      end
      start = first + 8 * k;
      stage_record(start, payload, 6);
      half = start + 6;
      stage_rec[half >> 1][32 * (half & 1) +: 32] = with_half_parity(31'h7FFF_FFFC);
      groups.push_back(empty_group(k == 0 ? 512 : groups[0] + 1));
      stage_entry(groups[k], make_entry(k + 1, 6, start));
    end
    commit_stage();
    look_everywhere(groups);
  endtask

  // Each run decoder alone, behind empty runs, with a run 65 links wide slid
  // from (0, 0) to (191, 191), and the group looked up after every step.
  // Every first and every last link number then occurs, each with the other
  // end 64 links away where the links allow it, so a stuck bit of either
  // number at any link's compare changes some mask. Only the record word
  // that holds the run is rewritten, and the record is placed so that a run
  // split over two half-words stays in one word.
  int sweep_group = 0;

  task automatic decoder_sweep();
    logic [216:0] payload;
    logic [63:0] record;
    logic [31:0] half;
    words_t data;
    int runs [$];
    int length;
    int first;
    int group;
    int offset;
    int word;

    for (int run = 0; run < N_RUN; run++) begin
      /*verilator unroll_disable*/
      runs.delete();
      for (int i = 0; i < run; i++) begin
        /*verilator unroll_disable*/
        runs.push_back(191);
        runs.push_back(0);
      end
      runs.push_back(0);
      runs.push_back(191);
      length = run_list_payload(runs, payload);
      offset = (16 * run + 4) / 31;
      first = free_halves(length + 1, 512);
      first += (first + offset) % 2;
      group = empty_group(512);
      stage_from_image();
      stage_record(first, payload, length);
      stage_entry(group, make_entry(1, length, first));
      commit_stage();

      sweep_group = group;
      word = (first + offset) >> 1;
      for (int start = -64; start < LINKS; start++) begin
        /*verilator unroll_disable*/
        payload[16 * run + 4 +: 8] = 8'(start < 0 ? 0 : start);
        payload[16 * run + 12 +: 8] = 8'(start + 64 > 191 ? 191 : start + 64);
        record = img_rec[word];
        for (int j = offset; j <= offset + 1 && j < length; j++) begin
          /*verilator unroll_disable*/
          half = with_half_parity(payload[31 * j +: 31]);
          if (((first + j) >> 1) == word) begin
            record[32 * ((first + j) & 1) +: 32] = half;
          end
        end
        data = '{default: '0};
        data[0] = record[31:0];
        data[1] = record[63:32];
        table_command(OP_REC_WRITE, word, data);

        // One lookup a pipe, sampled just after the edge from which only the
        // new run may be seen, while the next step's data words are written
        fork
          begin
            wait (edge_no >= change_settled);
            for (int p = 0; p < PIPES; p++) begin
              /*verilator unroll_disable*/
              void'(send_lookup(p, sweep_group));
            end
          end
        join_none
      end
      wait_edges(20);
    end
  endtask

  // ------------------------------------------------------------------
  task automatic run_full_table();
    watchdog_edges = 80000;
    bring_up(2'b01);
    run_case_commands("tests/cases/full_table_cmd.hex");
    read_case_lookups("tests/cases/full_table_look.hex", 1'b0);
    if (case_lookups.size() != GROUPS) begin
      fail($sformatf("full table case has %0d lookups, expected %0d", case_lookups.size(), GROUPS));
    end
    compare_with_cases(1'b0, "full_table");
    send_case_lookups(PIPES);
  endtask

  // ------------------------------------------------------------------
  task automatic run_updates();
    watchdog_edges = 80000;
    bring_up(2'b01);
    run_case_commands("tests/cases/updates_cmd.hex");
    read_case_lookups("tests/cases/updates_look.hex", 1'b0);
    compare_with_cases(1'b0, "updates before");
    send_case_lookups(1);

    read_case_lookups("tests/cases/updates_upd_look.hex", 1'b1);
    compare_with_cases(1'b1, "updates old values");
    traffic_groups.delete();
    foreach (case_lookups[k]) begin
      traffic_groups.push_back(case_lookups[k].group);
    end
    traffic_on = '1;
    wait_edges(40);
    seen_old = 0;
    seen_new = 0;
    run_case_commands("tests/cases/updates_upd_cmd.hex");
    wait_edges(100);
    stop_traffic();
    compare_with_cases(1'b0, "updates new values");
    send_case_lookups(PIPES);
    $display("during the updates: %0d lookups saw the old value and %0d the new one", seen_old, seen_new);
    if (seen_old == 0 || seen_new == 0) begin
      fail("the update traffic did not overlap the updates");
    end
  endtask

  // ------------------------------------------------------------------
  task automatic run_parity();
    logic [31:0] data;
    logic [31:0] repairs;
    logic [31:0] repairs_before;
    logic [15:0] tags [PIPES];
    logic [15:0] tag;
    result_t result;
    int group;
    int neighbour;
    int word;
    int bit_index;
    int half;
    int errors_seen;
    logic [216:0] payload;
    int runs [$];
    int length;
    int lost_groups [PIPES][4];
    logic [15:0] lost_tags [PIPES][4];
    longint walk_start;
    longint walk_found;
    logic [3:0] lost_in_cycle;
    words_t data_first;

    watchdog_edges = 120000;
    bring_up(2'b11);
    build_small_table();

    // Copy injection into each table kind and each copy, walk paused
    for (int kind = 0; kind < 3; kind++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        read_value(REG_REPAIRS, repairs_before);
        case (kind)
          0: begin
            group = 4 * (1 + p) + (p % 2);
            neighbour = group ^ 1;
            word = group >> 2;
            bit_index = group & 3;
            arm_injection(p, 4'(1 << bit_index));
            table_command(OP_PTR_WRITE, word, ptr_words(word));
          end
          1: begin
            group = 4 * (5 + p) + 1;
            neighbour = -1;
            half = first_half(group) + (p % 2);
            word = half >> 1;
            bit_index = half & 1;
            arm_injection(p, 4'(1 << bit_index));
            table_command(OP_REC_WRITE, word, rec_words(word));
          end
          default: begin
            group = 4 * (9 + p) + 2;
            neighbour = -1;
            word = dense_row_of(group);
            bit_index = p % 3;
            arm_injection(p, 4'(1 << bit_index));
            table_command(OP_DENSE_WRITE, word, dense_words(img_dense[word]));
          end
        endcase
        reg_expect(REG_INJECT, 32'h0, 32'h1, " (armed after the command)");

        // One lookup per pipe in one cycle; in pipe p a second one, and the
        // neighbour entry, follow
        for (int q = 0; q < PIPES; q++) begin
          /*verilator unroll_disable*/
          tags[q] = send_lookup(q, group);
        end
        tag = send_lookup(p, group);
        if (neighbour >= 0) begin
          void'(send_lookup(p, neighbour));
        end
        for (int q = 0; q < PIPES; q++) begin
          /*verilator unroll_disable*/
          collect_lookup(q, tags[q], result);
          if (result.err !== (q == p)) begin
            fail($sformatf("kind %0d injected in copy %0d: pipe %0d group %0d err %0d", kind, p, q, group, result.err));
          end
        end
        wait_edges(40);
        read_value(REG_REPAIRS, repairs);
        if (repairs != repairs_before + 1) begin
          fail($sformatf("kind %0d copy %0d: REPAIRS %0d, expected %0d", kind, p, repairs, repairs_before + 1));
        end
        clear_err_ok();
        for (int q = 0; q < PIPES; q++) begin
          /*verilator unroll_disable*/
          expect_lookup(q, group, 1'b0, "after repair");
        end
      end
    end
    // Reports are ignored while report_en is 0
    reg_write(REG_CTRL, 32'h2);
    read_value(REG_REPAIRS, repairs_before);
    arm_injection(2, 4'b0001);
    table_command(OP_PTR_WRITE, 6, ptr_words(6));
    expect_lookup(2, 24, 1'b1, "reports off");
    wait_edges(40);
    expect_lookup(2, 24, 1'b1, "reports off, still bad");
    reg_expect(REG_REPAIRS, repairs_before, 32'hFFFF_FFFF, " (reports off)");
    reg_write(REG_CTRL, 32'h3);
    expect_lookup(2, 24, 1'b1, "reports on again");
    wait_edges(40);
    reg_expect(REG_REPAIRS, repairs_before + 1, 32'hFFFF_FFFF, " (reports on again)");
    clear_err_ok();
    expect_lookup(2, 24, 1'b0, "after the repair");
    reg_expect(REG_ERRLOG, 32'h0, 32'hFFFF_FFFF, " (no master error yet)");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, " (no master error yet)");

    // Master injection: the master keeps the bad bit, the copies do not
    word = first_half(5) >> 1;
    arm_injection(4, 4'b0010);
    table_command(OP_REC_WRITE, word, rec_words(word));
    table_read(OP_READ_REC, word);
    if ({rdata_words[1], rdata_words[0]} !== (img_rec[word] ^ 64'h8000_0000_0000_0000)) begin
      fail($sformatf("READ_REC %0d after master injection: %h%h, expected %h", word, rdata_words[1],
                     rdata_words[0], img_rec[word] ^ 64'h8000_0000_0000_0000));
    end
    word = dense_row_of(6);
    arm_injection(4, 4'b0100);
    table_command(OP_DENSE_WRITE, word, dense_words(img_dense[word]));
    table_read(OP_READ_DENSE, word);
    if (rdata_words[6][2:0] !== (dense_parity(img_dense[word]) ^ 3'b100)) begin
      fail($sformatf("READ_DENSE %0d after master injection: parity %b", word, rdata_words[6][2:0]));
    end
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 5, 1'b0, "copies after master injection");
      expect_lookup(p, 6, 1'b0, "copies after master injection");
    end
    table_command(OP_REC_WRITE, first_half(5) >> 1, rec_words(first_half(5) >> 1));
    table_command(OP_DENSE_WRITE, dense_row_of(6), dense_words(img_dense[dense_row_of(6)]));

    // Master error found by a repair: group 80 has the illegal length, so
    // each lookup reports pointer word 20, whose entry 1 is bad in the master
    stage_from_image();
    runs = '{0, 191};
    length = run_list_payload(runs, payload);
    stage_record(500, payload, length);
    commit_stage();
    arm_injection(4, 4'b0010);
    stage_entry(80, {1'b0, 2'd1, 3'd7, 10'd0});
    stage_entry(81, make_entry(1, length, 500));
    commit_stage();
    table_read(OP_READ_PTR, 20);
    if ({rdata_words[1], rdata_words[0]} !== (img_ptr[20] ^ 64'h0000_0000_8000_0000)) begin
      fail($sformatf("READ_PTR 20 after master injection: %h%h", rdata_words[1], rdata_words[0]));
    end
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 81, 1'b0, "entry 1 in the copies");
    end
    if (irq !== 1'b0) begin
      fail("irq high before any master error");
    end
    read_value(REG_REPAIRS, repairs_before);
    expect_lookup(0, 80, 1'b1, "illegal length");
    wait_edges(40);
    reg_expect(REG_ERRLOG, 32'h8000_0014, 32'hFFFF_FFFF, " (master pointer word 20)");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, " (master error)");
    if (irq !== 1'b1) begin
      fail("irq low after a master error with IRQ_ENABLE[0] set");
    end
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 80, 1'b1, "illegal length");
    end
    wait_edges(40);
    reg_expect(REG_REPAIRS, repairs_before, 32'hFFFF_FFFF, " (no repair of a bad master word)");

    // Reports for the listed word are dropped until it is written again
    reg_write(REG_ERRLOG, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h1);
    wait_edges(6);
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 80, 1'b1, "illegal length");
    end
    wait_edges(40);
    reg_expect(REG_ERRLOG, 32'h0, 32'hFFFF_FFFF, " (reports for a listed word are dropped)");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, " (reports for a listed word are dropped)");
    reg_expect(REG_REPAIRS, repairs_before, 32'hFFFF_FFFF, " (reports for a listed word are dropped)");

    // A neighbouring write rewrites the whole word with good parity
    stage_from_image();
    stage_entry(82, make_entry(3, 1, 0));
    commit_stage();
    table_read(OP_READ_PTR, 20);
    if ({rdata_words[1], rdata_words[0]} !== img_ptr[20]) begin
      fail($sformatf("READ_PTR 20 after the neighbouring write: %h%h, expected %h", rdata_words[1],
                     rdata_words[0], img_ptr[20]));
    end
    expect_lookup(2, 80, 1'b1, "illegal length");
    wait_edges(40);
    reg_expect(REG_REPAIRS, repairs_before + 1, 32'hFFFF_FFFF, " (the rewritten word is repaired again)");
    reg_expect(REG_ERRLOG, 32'h0, 32'hFFFF_FFFF, " (master word good again)");
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 81, 1'b0, "after the neighbouring write");
      expect_lookup(p, 82, 1'b0, "after the neighbouring write");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Sustained reports from eight illegal entries in four pipes while a
    // driver command waits
    stage_from_image();
    for (int w = 24; w < 32; w++) begin
      /*verilator unroll_disable*/
      stage_entry(4 * w, {1'b0, 2'd2, 3'd7, 10'd0});
    end
    commit_stage();
    traffic_groups.delete();
    for (int w = 24; w < 32; w++) begin
      /*verilator unroll_disable*/
      traffic_groups.push_back(4 * w);
    end
    traffic_on = '1;
    wait_edges(30);
    read_value(REG_REPAIRS, repairs_before);
    wait_edges(100);
    read_value(REG_REPAIRS, repairs);
    if (repairs < repairs_before + 8) begin
      fail($sformatf("sustained reports: only %0d repairs in 100 cycles", repairs - repairs_before));
    end
    repairs_before = repairs;
    stage_from_image();
    stage_entry(160, make_entry(1, length, 500));
    commit_stage();
    read_value(REG_REPAIRS, repairs);
    if (repairs == repairs_before) begin
      fail("sustained reports: no repair while the command waited");
    end
    stop_traffic();
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 160, 1'b0, "command served under sustained reports");
    end

    // Write commands waiting behind repairs keep their own data
    data_first = '{default: '0};
    data_first[0] = {make_entry(3, 1, 30), make_entry(1, length, 500)};
    data_first[1] = {16'h0000, make_entry(2, 1, 0)};
    repairs_then_command(OP_DENSE_WRITE, 30, dense_words(row_with_parity(3'b011)), 1'b1);
    repairs_then_command(OP_PTR_WRITE, 60, data_first, 1'b0);
    look_everywhere('{240, 241, 242, 243});

    // Sixteen bad copy words reported within four cycles: the queue takes
    // eight, the rest are lost and reported again later
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        lost_groups[p][i] = 4 * (32 + 4 * p + i) + 1;
      end
    end
    stage_from_image();
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        stage_entry(lost_groups[p][i], make_entry(1, length, 500));
      end
    end
    commit_stage();
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        arm_injection(p, 4'b0010);
        table_command(OP_PTR_WRITE, lost_groups[p][i] >> 2, ptr_words(lost_groups[p][i] >> 2));
      end
    end
    read_value(REG_REPAIRS, repairs_before);
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        lost_tags[p][i] = send_lookup(p, lost_groups[p][i]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        collect_lookup(p, lost_tags[p][i], result);
        if (result.err !== 1'b1) begin
          fail($sformatf("pipe %0d: injected pointer word %0d not seen", p, lost_groups[p][i] >> 2));
        end
      end
    end
    wait_edges(150);
    read_value(REG_REPAIRS, repairs);
    if (repairs - repairs_before < 8 || repairs - repairs_before >= 16) begin
      fail($sformatf("16 reports in 4 cycles gave %0d repairs, expected 8 to 15", repairs - repairs_before));
    end
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        lost_tags[p][i] = send_lookup(p, lost_groups[p][i]);
      end
    end
    errors_seen = 0;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      lost_in_cycle = '0;
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        collect_lookup(p, lost_tags[p][i], result);
        lost_in_cycle[p] = result.err;
        errors_seen += result.err;
      end
      // Reports of one cycle are taken in pipe order, so the dropped ones
      // are the last pipes of that cycle
      if (lost_in_cycle != 4'b0000 && lost_in_cycle != 4'b1000 && lost_in_cycle != 4'b1100 &&
          lost_in_cycle != 4'b1110 && lost_in_cycle != 4'b1111) begin
        fail($sformatf("cycle %0d of the burst: reports of pipes %b were lost, not the last ones", i, lost_in_cycle));
      end
    end
    if (errors_seen != 16 - (repairs - repairs_before)) begin
      fail($sformatf("second round: %0d errors, expected %0d lost words", errors_seen,
                     16 - (repairs - repairs_before)));
    end
    wait_edges(150);
    reg_expect(REG_REPAIRS, repairs_before + 16, 32'hFFFF_FFFF, " (every lost word repaired)");
    clear_err_ok();
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        expect_lookup(p, lost_groups[p][i], 1'b0, "after the lost reports");
      end
    end

    // The walk, which has not run yet, starts at pointer word 0: it repairs
    // a bad copy word without a report and finds a bad master word
    read_value(REG_REPAIRS, repairs_before);
    arm_injection(3, 4'b0001);
    table_command(OP_PTR_WRITE, 1, ptr_words(1));
    arm_injection(4, 4'b0010);
    table_command(OP_PTR_WRITE, 2, ptr_words(2));
    clear_err_ok();
    reg_write(REG_CTRL, 32'h1);
    walk_start = last_b_edge;
    for (int i = 0; i < 200; i++) begin
      /*verilator unroll_disable*/
      read_value(REG_ERRLOG, data);
      if (data[31]) begin
        break;
      end
    end
    walk_found = last_r_edge;
    reg_write(REG_CTRL, 32'h3);
    if (data !== 32'h8000_0002) begin
      fail($sformatf("walk: ERRLOG %h, expected pointer word 2", data));
    end

    // Word 2 is the walk's third step, one every 64 edges
    if (walk_found - walk_start < 2 * 64 || walk_found - walk_start > 3 * 64 + 40) begin
      fail($sformatf("walk reached pointer word 2 %0d edges after it was enabled, expected 128 to 232",
                     walk_found - walk_start));
    end
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, " (walk found a master error)");
    reg_write(REG_IRQ_STATUS, 32'h1);
    arm_injection(4, 4'b0001);
    table_command(OP_PTR_WRITE, 7, ptr_words(7));
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 40; i++) begin
      /*verilator unroll_disable*/
      read_value(REG_IRQ_STATUS, data);
      if (data[0]) begin
        break;
      end
      wait_edges(20);
    end
    reg_write(REG_CTRL, 32'h3);
    if (!data[0]) begin
      fail("walk did not find the bad master pointer word 7");
    end
    reg_expect(REG_ERRLOG, 32'h8000_0002, 32'hFFFF_FFFF, " (keeps the first master error)");
    table_command(OP_PTR_WRITE, 7, ptr_words(7));
    expect_lookup(3, 4, 1'b0, "copy word repaired by the walk");
    reg_expect(REG_REPAIRS, repairs_before, 32'hFFFF_FFFF, " (walk steps are not counted)");
    table_command(OP_PTR_WRITE, 2, ptr_words(2));
    queue_slots();
    bad_list_order();
  endtask

  // REPAIRS reaches a value and stays there
  task automatic expect_repairs(input logic [31:0] expected, input string what);
    logic [31:0] repairs;

    for (int i = 0; i < 40; i++) begin
      /*verilator unroll_disable*/
      read_value(REG_REPAIRS, repairs);
      if (repairs >= expected) begin
        break;
      end
    end
    wait_edges(30);
    read_value(REG_REPAIRS, repairs);
    if (repairs != expected) begin
      fail($sformatf("%s: REPAIRS %0d, expected %0d", what, repairs, expected));
    end
  endtask

  // Pointer words 24 to 31 hold an entry with the illegal length, so every
  // lookup of it reports its word. In each burst pipes 0 to 3 report words
  // 24 to 27 in one cycle. In the next, pipes 0 to 2 report 28 to 30 and
  // pipe 3 reports 25 again, and in the third pipe 3 reports 31. Eight
  // distinct words never overfill the queue, so all are repaired, and the
  // copy of word 25, still queued behind word 24, is dropped. One more
  // report between bursts moves the queue's head on by one, so over eight
  // bursts every pipe meets every slot in use.
  task automatic queue_slots();
    logic [31:0] repairs;

    read_value(REG_REPAIRS, repairs);
    for (int burst = 0; burst < 8; burst++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        void'(send_lookup(p, 4 * (24 + p)));
        void'(send_lookup(p, p == 3 ? 4 * 25 : 4 * (28 + p)));
      end
      void'(send_lookup(3, 4 * 31));
      drain_requests();
      repairs = repairs + 8;
      expect_repairs(repairs, $sformatf("burst %0d of eight distinct reports", burst));
      expect_lookup(burst % PIPES, 4 * 24, 1'b1, "illegal length");
      repairs = repairs + 1;
      expect_repairs(repairs, $sformatf("single report after burst %0d", burst));
    end
  endtask

  // Pointer words 64 to 68 get an illegal entry 0 and a bad parity bit of
  // entry 1 in the master. Lookups put 64 to 67 on the bad-master list, and
  // then every pipe reports every listed word: all are dropped. Word 68
  // then pushes out the oldest, 64, whose next report reaches the master
  // again.
  task automatic bad_list_order();
    logic [31:0] repairs;

    for (int w = 64; w < 69; w++) begin
      /*verilator unroll_disable*/
      stage_from_image();
      stage_entry(4 * w, {1'b0, 2'd1, 3'd7, 10'd0});
      arm_injection(4, 4'b0010);
      commit_stage();
    end
    reg_write(REG_ERRLOG, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    read_value(REG_REPAIRS, repairs);
    for (int w = 64; w < 68; w++) begin
      /*verilator unroll_disable*/
      expect_lookup(w % PIPES, 4 * w, 1'b1, "illegal length");
      wait_edges(40);
    end
    reg_expect(REG_ERRLOG, 32'h8000_0040, 32'hFFFF_FFFF, " (first of four bad master words)");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, " (four bad master words)");
    reg_write(REG_ERRLOG, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h1);

    for (int c = 0; c < 4; c++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        void'(send_lookup(p, 4 * (64 + (p + c) % 4)));
      end
    end
    drain_requests();
    wait_edges(60);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, " (reports for the four listed words)");
    reg_expect(REG_ERRLOG, 32'h0, 32'hFFFF_FFFF, " (reports for the four listed words)");

    expect_lookup(0, 4 * 68, 1'b1, "illegal length");
    wait_edges(40);
    reg_expect(REG_ERRLOG, 32'h8000_0044, 32'hFFFF_FFFF, " (fifth bad master word)");
    reg_write(REG_ERRLOG, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_lookup(1, 4 * 64, 1'b1, "illegal length");
    wait_edges(40);
    reg_expect(REG_ERRLOG, 32'h8000_0040, 32'hFFFF_FFFF, " (oldest word dropped from the list)");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, " (oldest word dropped from the list)");
    reg_expect(REG_REPAIRS, repairs, 32'hFFFF_FFFF, " (bad master words are not repaired)");
    for (int w = 64; w < 69; w++) begin
      /*verilator unroll_disable*/
      table_command(OP_PTR_WRITE, w, ptr_words(w));
    end
  endtask

  // Eight copy words made bad and reported in two cycles fill the repair
  // queue, and a write command is issued behind them. Right after its OKAY
  // the driver rewrites WDATA with other data and arms INJECT for the
  // master. The master and every copy must then hold the first data. A
  // command waits for one repair at most, so only a dense row write is sure
  // to be outstanding still when STATUS is read at the rewrite's edge.
  task automatic repairs_then_command(input int opcode, input int address, input words_t data,
                                      input bit still_busy);
    logic [31:0] command;
    logic [31:0] status;
    logic [31:0] repairs_before;
    logic [31:0] repairs;
    words_t other;
    int groups [$];

    stage_from_image();
    for (int w = 52; w < 60; w++) begin
      /*verilator unroll_disable*/
      stage_entry(4 * w + 1, make_entry(3, 1, w - 52));
    end
    commit_stage();
    for (int w = 52; w < 60; w++) begin
      /*verilator unroll_disable*/
      arm_injection(w % 4, 4'b0010);
      table_command(OP_PTR_WRITE, w, ptr_words(w));
    end
    write_data_words(opcode, data);
    wait_idle();
    read_value(REG_REPAIRS, repairs_before);
    for (int w = 52; w < 60; w++) begin
      /*verilator unroll_disable*/
      void'(send_lookup(w % 4, 4 * w + 1));
    end
    wait_edges(12);

    command = 32'(opcode) | (32'(address) << 16);
    axi_write_request(exact_request(REG_CMD, command, OKAY, '0, 0, 1'b0));
    last_command = command;
    apply_command(opcode, address, data);
    window_open(last_b_edge + 1);
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      other[i] = ~data[i];
    end
    fork
      axi_write_request(exact_request(REG_WDATA, other[0], OKAY, '0, 0, 1'b0));
      axi_read_request(exact_request(REG_STATUS, 32'h0, OKAY, 32'h0, 0, 1'b0), status);
    join
    if (still_busy && !status[0]) begin
      fail($sformatf("command %0d behind repairs: STATUS %h at its OKAY, not busy", opcode, status));
    end
    for (int i = 1; i < words_used(opcode); i++) begin
      /*verilator unroll_disable*/
      reg_write(REG_WDATA + 12'(4 * i), other[i]);
    end
    reg_write(REG_INJECT, 32'h0000_00F9);
    for (int i = 0; i < words_used(opcode); i++) begin
      /*verilator unroll_disable*/
      wdata_cache[i] = other[i];
    end
    wait_idle();

    wait_edges(60);
    read_value(REG_REPAIRS, repairs);
    if (repairs != repairs_before + 8) begin
      fail($sformatf("command %0d behind repairs: %0d repairs, expected 8", opcode, repairs - repairs_before));
    end
    reg_expect(REG_INJECT, 32'h0000_00F9, 32'hFFFF_FFFF, " (armed after the held command)");
    reg_write(REG_INJECT, 32'h0);
    clear_err_ok();
    table_read(opcode == OP_PTR_WRITE ? OP_READ_PTR : OP_READ_DENSE, address);
    if (opcode == OP_PTR_WRITE && {rdata_words[1], rdata_words[0]} !== img_ptr[address]) begin
      fail($sformatf("pointer word %0d written behind repairs: master %h%h, expected %h", address,
                     rdata_words[1], rdata_words[0], img_ptr[address]));
    end
    if (opcode == OP_DENSE_WRITE &&
        ({rdata_words[5], rdata_words[4], rdata_words[3], rdata_words[2], rdata_words[1], rdata_words[0]} !== img_dense[address] ||
         rdata_words[6][2:0] !== dense_parity(img_dense[address]))) begin
      fail($sformatf("dense row %0d written behind repairs: the master holds other data", address));
    end
    for (int w = 52; w < 60; w++) begin
      /*verilator unroll_disable*/
      groups.push_back(4 * w + 1);
    end
    look_everywhere(groups);
  endtask

  // ------------------------------------------------------------------
  task automatic run_collisions();
    words_t data;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] repairs_before;
    logic [15:0] tags [PIPES];
    result_t result;
    result_t old_result;
    int word;
    int row;
    logic [191:0] dense_row;

    watchdog_edges = 80000;
    bring_up(2'b11);
    build_small_table();

    // Lookup and write of one row in one cycle, for each macro kind
    data = ptr_words(0);
    data[0][15:0] = entry_of(4);
    watched_command("pointer rewrite", 0, OP_PTR_WRITE, 0, data);
    word = first_half(7) >> 1;
    data = rec_words(word);
    data[first_half(7) % 2][19:4] = {8'd191, 8'd150};
    watched_command("record rewrite", 7, OP_REC_WRITE, word, data);
    row = dense_row_of(6);
    dense_row = img_dense[row];
    dense_row[64 +: 8] = ~dense_row[64 +: 8] ^ 8'h01;
    watched_command("dense word 1 and its parity bit", 6, OP_DENSE_WRITE, row, dense_words(dense_row));

    // AXI read and write at one cfg edge, then the read one edge later
    reg_write(REG_WDATA + 12'd12, 32'h1111_1111);
    fork
      axi_write_request(exact_request(REG_WDATA + 12'd12, 32'h2222_2222, OKAY, '0, 0, 1'b0));
      axi_read_request(exact_request(REG_WDATA + 12'd12, 32'h1111_1111, OKAY, '1, 0, 1'b0), read_data);
    join
    if (!(last_aw_edge == last_ar_edge && last_w_edge == last_ar_edge)) begin
      fail($sformatf("read and write were taken at different cfg edges (aw %0d w %0d ar %0d)", last_aw_edge,
                     last_w_edge, last_ar_edge));
    end
    fork
      axi_write_request(exact_request(REG_WDATA + 12'd12, 32'h3333_3333, OKAY, '0, 0, 1'b0));
      axi_read_request(exact_request(REG_WDATA + 12'd12, 32'h3333_3333, OKAY, '1, 1, 1'b0), read_data);
    join
    if (!(last_ar_edge > last_aw_edge && last_ar_edge > last_w_edge)) begin
      fail("the delayed read was not taken after the write");
    end
    wdata_known[3] = 1'b0;

    // Four pipes report in one cycle
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      arm_injection(p, 4'b0001);
      table_command(OP_PTR_WRITE, 1 + p, ptr_words(1 + p));
    end
    read_value(REG_REPAIRS, repairs_before);
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      tags[p] = send_lookup(p, 4 * (1 + p));
    end
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      collect_lookup(p, tags[p], result);
      if (result.err !== 1'b1) begin
        fail($sformatf("pipe %0d: injected pointer word %0d not seen", p, 1 + p));
      end
    end
    wait_edges(60);
    reg_expect(REG_REPAIRS, repairs_before + 4, 32'hFFFF_FFFF, " (four reports in one cycle)");
    clear_err_ok();
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 4 * (1 + p), 1'b0, "after four reports");
    end

    // INJECT target 5 selects nothing
    arm_injection(5, 4'b1111);
    table_command(OP_PTR_WRITE, 5, ptr_words(5));
    reg_expect(REG_INJECT, 32'h0, 32'h1, " (armed clears for target 5)");
    table_read(OP_READ_PTR, 5);
    if ({rdata_words[1], rdata_words[0]} !== img_ptr[5]) begin
      fail("INJECT target 5 changed the master");
    end
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 20, 1'b0, "INJECT target 5");
      expect_lookup(p, 21, 1'b0, "INJECT target 5");
    end

    // A command while the core side is in reset, then one during the
    // synchronizing pass
    data = ptr_words(0);
    data[0][15:0] = entry_of(8);
    write_data_words(OP_PTR_WRITE, data);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    do begin
      read_status(value);
    end while (!value[2]);
    reg_write(REG_CMD, 32'(OP_PTR_WRITE), SLVERR);
    wait_edges(4);
    core_rst_n = 1'b1;
    read_status(value);
    if (!value[1] || value[0]) begin
      fail($sformatf("STATUS %h after the core reset, expected syncing and not busy", value));
    end
    old_result = val_new[0];
    table_command(OP_PTR_WRITE, 0, data, OKAY, 1'b0);
    read_status(value);
    if (!(value[0] && value[1])) begin
      fail($sformatf("STATUS %h: command during the pass not held (expected busy and syncing)", value));
    end

    // The held command keeps its data when WDATA is rewritten meanwhile
    reg_write(REG_WDATA, ~data[0]);
    reg_write(REG_WDATA + 12'd4, ~data[1]);
    wdata_cache[0] = ~data[0];
    wdata_cache[1] = ~data[1];
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      look(p, 0, result);
      if (result != old_result) begin
        fail($sformatf("pipe %0d: command during the pass took effect before the pass ended", p));
      end
    end
    read_status(value);
    if (!value[1]) begin
      fail("synchronizing pass ended before the held-command check finished");
    end
    wait_idle(4000);
    wait_edges(8);
    reg_expect(REG_REPAIRS, repairs_before + 4, 32'hFFFF_FFFF, " (kept through the core reset)");
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 0, 1'b0, "held command done");
    end
    table_read(OP_READ_PTR, 0);
    if ({rdata_words[1], rdata_words[0]} !== img_ptr[0]) begin
      fail($sformatf("held pointer write: master %h%h, expected %h", rdata_words[1], rdata_words[0], img_ptr[0]));
    end

    // Illegal commands and strobes
    reg_expect(REG_CMD, last_command, 32'hFFFF_FFFF, " (last accepted command)");
    reg_write(REG_CMD, 32'h0000_0008, SLVERR);
    reg_write(REG_CMD, 32'h0000_0000, SLVERR);
    reg_write(REG_CMD, 32'h0000_000F, SLVERR);
    reg_write(REG_CMD, 32'(OP_CLEAR_ALL), SLVERR, 4'h1);
    reg_expect(REG_CMD, last_command, 32'hFFFF_FFFF, " (unchanged by rejected commands)");
    read_status(value);
    if (value[0]) begin
      fail("a rejected command set busy");
    end

    // A command while busy, with INJECT armed meanwhile
    table_command(OP_CLEAR_ALL, 0, data, OKAY, 1'b0);
    arm_injection(1, 4'b0001);
    reg_write(REG_CMD, 32'(OP_PTR_WRITE) | (32'd3 << 16), SLVERR);
    read_status(value);
    if (!value[0]) begin
      fail("CLEAR_ALL finished too early for the busy check");
    end
    reg_expect(REG_CMD, 32'(OP_CLEAR_ALL), 32'hFFFF_FFFF, " (after a command while busy)");
    reg_expect(REG_INJECT, 32'h13, 32'hFF, " (kept by a rejected command)");
    wait_idle(6000);
    recompute_all();
    reg_expect(REG_INJECT, 32'h13, 32'hFF, " (kept by CLEAR_ALL)");
    data = '{default: '0};
    data[0] = {make_entry(3, 1, 5), make_entry(0, 1, 0)};
    table_command(OP_PTR_WRITE, 0, data);
    reg_expect(REG_INJECT, 32'h0, 32'h1, " (cleared by the write command)");
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 0, p == 1, "injection after CLEAR_ALL");
      expect_lookup(p, 1, 1'b0, "neighbour entry");
    end
    dense_row_sweep();
  endtask

  // Every dense row is loaded in ascending order with parity bits 010 or
  // 101, then rewritten in descending order with the inverse while every
  // pipe looks it up in every cycle. A parity bit written into the wrong row,
  // or never written, is then wrong after one of the two passes, and one
  // taken from the row's other words shows up while the row is written.
  task automatic dense_row_sweep();
    int groups [$];

    stage_from_image();
    for (int r = 0; r < 64; r++) begin
      /*verilator unroll_disable*/
      stage_entry(64 + r, make_entry(3, 1, r));
      stage_dense[r] = row_with_parity(r % 2 == 0 ? 3'b010 : 3'b101);
      groups.push_back(64 + r);
    end
    commit_stage();
    look_everywhere(groups);

    for (int r = 63; r >= 0; r--) begin
      /*verilator unroll_disable*/
      traffic_groups.delete();
      traffic_groups.push_back(64 + r);
      traffic_on = '1;
      wait_edges(4);
      table_command(OP_DENSE_WRITE, r, dense_words(row_with_parity(r % 2 == 0 ? 3'b101 : 3'b010)));
      traffic_on = '0;
    end
    wait_edges(12);
    look_everywhere(groups);
  endtask

  // ------------------------------------------------------------------
  task automatic run_links();
    words_t data;

    watchdog_edges = 60000;
    cfg_parity = 0;
    release_gap = 5;
    bring_up(2'b01);
    build_small_table();
    small_traffic();
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      traffic_groups.push_back(2);
    end
    traffic_on = '1;

    // Random link state every cycle
    link_random = 1'b1;
    wait_edges(400);
    link_random = 1'b0;

    // Single changes at known edges
    link_up = '1;
    wait_edges(12);
    link_up = '0;
    @(negedge core_clk);
    link_up = '1;
    wait_edges(12);
    for (int k = 0; k < LINKS; k += 5) begin
      /*verilator unroll_disable*/
      link_up = '0;
      link_up[k] = 1'b1;
      @(negedge core_clk);
    end
    link_up = '1;

    // An update with the other cfg phase
    data = ptr_words(0);
    data[0][15:0] = entry_of(2);
    table_command(OP_PTR_WRITE, 0, data);
    link_random = 1'b1;
    wait_edges(100);
    link_random = 1'b0;
    link_up = '1;
    stop_traffic();
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 0, 1'b0, "after the update");
    end
  endtask

  // ------------------------------------------------------------------
  task automatic run_core_reset();
    logic [31:0] value;
    logic [191:0] old_row;
    logic [191:0] new_row;
    int row;
    int word;
    longint reset_edge;
    result_t result;
    logic [31:0] repairs_before;
    int group;

    watchdog_edges = 80000;
    release_gap = -7;
    bring_up(2'b01);
    build_small_table();
    arm_injection(1, 4'b0100);
    table_command(OP_PTR_WRITE, 3, ptr_words(3));
    expect_lookup(1, 14, 1'b1, "bad copy word before the core resets");
    wait_edges(40);
    clear_err_ok();
    read_value(REG_REPAIRS, repairs_before);
    if (repairs_before != 32'h1) begin
      fail($sformatf("REPAIRS %0d after one repair", repairs_before));
    end
    small_traffic();
    traffic_on = '1;
    wait_edges(50 + $urandom % 8);

    // Core reset alone in mid-traffic, long enough to read STATUS inside it
    core_rst_n = 1'b0;
    do begin
      read_status(value);
    end while (!value[2]);
    read_status(value);
    if (value[2:0] != 3'b110) begin
      fail($sformatf("STATUS %h in core reset, expected core_reset and syncing, not busy", value));
    end
    wait_edges($urandom % 4);
    core_rst_n = 1'b1;
    reset_edge = edge_no + 1;
    read_status(value);
    if (!value[1]) begin
      fail("syncing not set after the core reset");
    end
    wait_sync_done();
    reg_expect(REG_REPAIRS, repairs_before, 32'hFFFF_FFFF, " (kept through the core reset)");
    wait_edges(100);
    $display("core reset released at edge %0d, headers dropped so far %0d", reset_edge, dropped_lookups);

    // A short reset at the minimum length
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_edges(4);
    core_rst_n = 1'b1;
    wait_edges(30);
    wait_sync_done();

    // Core reset during a dense row write; the row is then old or new, never mixed
    row = dense_row_of(10);
    traffic_groups.delete();
    for (int g = 0; g < 64; g++) begin
      /*verilator unroll_disable*/
      if (g != 10) begin
        traffic_groups.push_back(g);
      end
    end
    old_row = img_dense[row];
    new_row = ~old_row;
    table_command(OP_DENSE_WRITE, row, dense_words(new_row), OKAY, 1'b0);
    core_rst_n = 1'b0;
    wait_edges(6);
    core_rst_n = 1'b1;
    wait_sync_done();
    read_status(value);
    if (value[0] || !(value[5:4] == 2'd1 || value[5:4] == 2'd2)) begin
      fail($sformatf("STATUS %h after a reset during a command", value));
    end
    table_read(OP_READ_DENSE, row);
    if ({rdata_words[5], rdata_words[4], rdata_words[3], rdata_words[2], rdata_words[1], rdata_words[0]} === old_row) begin
      img_dense[row] = old_row;
    end else if ({rdata_words[5], rdata_words[4], rdata_words[3], rdata_words[2], rdata_words[1], rdata_words[0]} !== new_row) begin
      fail("dense row half-written by the core reset");
    end
    if (rdata_words[6][2:0] !== dense_parity(img_dense[row])) begin
      fail("dense row parity wrong after the core reset");
    end
    $display("dense write hit by the core reset: last_result %0d, row %s", value[5:4],
             img_dense[row] === old_row ? "old" : "new");
    window_groups.delete();
    recompute_all();
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 10, 1'b0, "dense group after the reset");
    end

    // A bad master record word, then a bad master dense word, is copied by
    // the pass and found by a repair
    for (int kind = 1; kind <= 2; kind++) begin
      /*verilator unroll_disable*/
      group = kind == 1 ? 1 : 6;
      word = kind == 1 ? first_half(group) >> 1 : dense_row_of(group);
      traffic_groups.delete();
      for (int g = 0; g < 64; g++) begin
        /*verilator unroll_disable*/
        if (!group_uses(g, kind, word)) begin
          traffic_groups.push_back(g);
        end
      end
      if (kind == 1) begin
        arm_injection(4, 4'b0011);
        table_command(OP_REC_WRITE, word, rec_words(word));
      end else begin
        arm_injection(4, 4'b0100);
        table_command(OP_DENSE_WRITE, word, dense_words(img_dense[word]));
      end
      reg_write(REG_ERRLOG, 32'h0);
      reg_write(REG_IRQ_STATUS, 32'h3);
      for (int g = 0; g < 64; g++) begin
        /*verilator unroll_disable*/
        if (group_uses(g, kind, word)) begin
          for (int p = 0; p < PIPES; p++) begin
            /*verilator unroll_disable*/
            err_ok[p][g] = 1'b1;
          end
        end
      end
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_edges(5);
      core_rst_n = 1'b1;
      wait_sync_done();
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        expect_lookup(p, group, 1'b1, "bad master word copied by the pass");
      end
      wait_edges(40);
      reg_expect(REG_ERRLOG, 32'h8000_0000 | (32'(kind) << 16) | 32'(word), 32'hFFFF_FFFF, " (bad master word)");
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, " (master error)");
      reg_expect(REG_REPAIRS, repairs_before, 32'hFFFF_FFFF, " (a bad master word is not repaired)");
      if (kind == 1) begin
        table_command(OP_REC_WRITE, word, rec_words(word));
      end else begin
        table_command(OP_DENSE_WRITE, word, dense_words(img_dense[word]));
      end
      clear_err_ok();
      small_traffic();
      wait_edges(20);
      for (int p = 0; p < PIPES; p++) begin
        /*verilator unroll_disable*/
        expect_lookup(p, group, 1'b0, "after rewriting the master word");
      end

      // The rewrite took the word off the bad-master list, so a new error
      // in one copy of it is repaired
      stop_traffic();
      arm_injection(kind + 1, kind == 1 ? 4'(1 << (first_half(group) & 1)) : 4'b0001);
      if (kind == 1) begin
        table_command(OP_REC_WRITE, word, rec_words(word));
      end else begin
        table_command(OP_DENSE_WRITE, word, dense_words(img_dense[word]));
      end
      expect_lookup(kind + 1, group, 1'b1, "copy error in a rewritten master word");
      wait_edges(40);
      repairs_before = repairs_before + 1;
      reg_expect(REG_REPAIRS, repairs_before, 32'hFFFF_FFFF, " (rewritten master word repaired again)");
      clear_err_ok();
      expect_lookup(kind + 1, group, 1'b0, "after the repair");
      traffic_on = '1;
    end

    // Core reset during CLEAR_ALL: abandoned, then a new CLEAR_ALL
    stop_traffic();
    table_command(OP_CLEAR_ALL, 0, '{default: '0}, OKAY, 1'b0);
    wait_edges(100);
    core_rst_n = 1'b0;
    wait_edges(6);
    core_rst_n = 1'b1;
    read_status(value);
    if (value[0] || value[5:4] != 2'd2) begin
      fail($sformatf("STATUS %h after a reset during CLEAR_ALL, expected abandoned", value));
    end
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, " (busy fell)");
    wait_sync_done();
    window_groups.delete();
    table_command(OP_CLEAR_ALL, 0, '{default: '0});
    recompute_all();
    small_traffic();
    traffic_on = '1;
    wait_edges(100);
    stop_traffic();

    reset_edge_headers();
    reset_during_dense_write();
    reset_during_record_write();
  endtask

  // A record word write with core_rst_n falling at eight quarter phases
  // around the point where its copy write goes out. Just before each one
  // a word of bank 0 is written in row 100, and group 300 reads the bank 1
  // word of that row, which nothing writes. A copy write lost to the reset
  // must not change that word, so every lookup of group 300 is checked as
  // usual. Group 301 reads the word being written and may see it old or
  // new until the pass has copied the master's. At least one reset must
  // leave the copies stale, or the case was not reached.
  task automatic reset_during_record_write();
    logic [216:0] payload;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] master_word;
    result_t old_result;
    result_t new_result;
    words_t data;
    int runs [$];
    int stale_results;
    longint released;
    longint settled;

    reg_write(REG_CTRL, 32'h3);
    stage_from_image();
    runs = '{10, 20};
    void'(run_list_payload(runs, payload));
    stage_record(802, payload, 1);
    runs = '{30, 40};
    void'(run_list_payload(runs, payload));
    stage_record(810, payload, 1);
    stage_entry(300, make_entry(1, 1, 802));
    stage_entry(301, make_entry(1, 1, 810));
    commit_stage();
    stale_results = 0;

    for (int j = 0; j < 8; j++) begin
      /*verilator unroll_disable*/
      runs = '{100 + j, 150};
      void'(run_list_payload(runs, payload));
      data = '{default: '0};
      data[0] = with_half_parity(payload[30:0]);
      data[1] = with_half_parity(~payload[30:0]);
      table_command(OP_REC_WRITE, 400, data);

      old_word = img_rec[405];
      runs = '{50 + j, 60 + j};
      void'(run_list_payload(runs, payload));
      new_word = {old_word[63:32], with_half_parity(payload[30:0])};
      old_result = val_new[301];
      img_rec[405] = new_word;
      new_result = decode_group(301);
      img_rec[405] = old_word;
      data = '{default: '0};
      data[0] = new_word[31:0];
      data[1] = new_word[63:32];
      write_data_words(OP_REC_WRITE, data);
      wait_idle();

      deferred[301] = 1'b1;
      watch_log.delete();
      traffic_groups = '{300, 301};
      traffic_on = '1;
      wait_edges(8);
      cfg_step();
      fork
        axi_write_request(exact_request(REG_CMD, 32'(OP_REC_WRITE) | (32'd405 << 16), ANY_RESPONSE, '0, 2, 1'b1));
        begin
          #(period_ns * (2 * j + 21) / 4.0);
          core_rst_n = 1'b0;
        end
      join
      if (write_response == OKAY) begin
        last_command = 32'(OP_REC_WRITE) | (32'd405 << 16);
        apply_command(OP_REC_WRITE, 405, data);
        window_open(last_b_edge + 1);
      end
      wait_edges(6);
      core_rst_n = 1'b1;
      released = edge_no + 1;
      wait_sync_done();
      settled = last_r_edge + 8;
      wait_edges(40);
      traffic_on = '0;
      wait_edges(12);
      deferred[301] = 1'b0;

      table_read(OP_READ_REC, 405);
      master_word = {rdata_words[1], rdata_words[0]};
      if (master_word !== old_word && master_word !== new_word) begin
        fail($sformatf("phase %0d: record word 405 is %h in the master, neither old nor new", j, master_word));
      end
      foreach (watch_log[i]) begin
        /*verilator unroll_disable*/
        if (watch_log[i].result != old_result && watch_log[i].result != new_result) begin
          fail($sformatf("phase %0d: pipe %0d group 301 sampled at %0d is neither old nor new", j,
                         watch_log[i].p, watch_log[i].s));
        end else if (watch_log[i].s >= settled &&
                     watch_log[i].result != (master_word === new_word ? new_result : old_result)) begin
          fail($sformatf("phase %0d: pipe %0d group 301 sampled at %0d differs from the master after the pass",
                         j, watch_log[i].p, watch_log[i].s));
        end else if (master_word === new_word && watch_log[i].s >= released + 5 &&
                     watch_log[i].result == old_result) begin
          stale_results++;
        end
      end
      watch_log.delete();
      img_rec[405] = master_word;
      window_groups.delete();
      recompute_all();
    end
    $display("record write under core resets: %0d lookups saw stale copies of the new word", stale_results);
    if (stale_results == 0) begin
      fail("no core reset left stale copies of a new record word");
    end
    reg_write(REG_CTRL, 32'h1);
  endtask

  // Headers sampled at exactly A-6, A-5, R+4 and R+5 of one core reset. The
  // first and the last are answered and the other two never are.
  task automatic reset_edge_headers();
    logic [15:0] tags [4][PIPES];
    longint a_edge;
    longint r_edge;

    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      tags[0][p] = send_lookup(p, p);
    end
    @(negedge core_clk);
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      tags[1][p] = send_lookup(p, p);
    end
    wait_edges(6);
    core_rst_n = 1'b0;
    a_edge = edge_no + 1;
    wait_edges(5);
    core_rst_n = 1'b1;
    r_edge = edge_no + 1;
    wait_edges(3);
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      tags[2][p] = send_lookup(p, p);
    end
    @(negedge core_clk);
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      tags[3][p] = send_lookup(p, p);
    end
    wait_edges(20);

    if (core_a[core_a.size() - 1] != a_edge || core_r[core_r.size() - 1] != r_edge) begin
      fail($sformatf("reset edges A %0d R %0d, meant %0d and %0d", core_a[core_a.size() - 1],
                     core_r[core_r.size() - 1], a_edge, r_edge));
    end
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        if (captured.exists(p * 65536 + tags[i][p]) != (i == 0 || i == 3)) begin
          fail($sformatf("pipe %0d: header at %s %s", p, i == 0 ? "A-6" : i == 1 ? "A-5" : i == 2 ? "R+4" : "R+5",
                         i == 0 || i == 3 ? "not answered" : "answered"));
        end
      end
    end
    wait_sync_done();
  endtask

  // A dense row write with core_rst_n falling at every quarter phase from
  // four edges before the CMD handshake to eleven after it. Group 201
  // points at the row throughout and group 200 at another row. Once the
  // core side is out of reset, a pointer write moves group 200 onto the row
  // while the synchronizing pass still runs. The row must end wholly old or
  // wholly new in the master and every copy, and no lookup of group 200 may
  // see any other row than its old one or the master's. At least one reset
  // must have left the copies of a new row stale, or the held pointer
  // write was not put to the test.
  task automatic reset_during_dense_write();
    logic [31:0] value;
    logic [1:0] response;
    logic [191:0] old_row;
    logic [191:0] new_row;
    logic [191:0] master_row;
    logic [191:0] other_row;
    logic [191:0] links;
    words_t pointers;
    int row;
    int other;
    int stale_results;
    longint released;
    longint settled;
    bit [PIPES-1:0] moved;

    stage_from_image();
    stage_dense[40] = row_with_parity(3'b001);
    stage_dense[41] = row_with_parity(3'b110);
    stage_entry(200, make_entry(3, 1, 40));
    stage_entry(201, make_entry(3, 1, 41));
    commit_stage();
    other = 40;
    row = 41;
    stale_results = 0;

    for (int j = 0; j < 30; j++) begin
      /*verilator unroll_disable*/
      pointers = ptr_words(50);
      pointers[0][31:16] = make_entry(3, 1, row);
      table_command(OP_PTR_WRITE, 50, pointers);
      other_row = img_dense[other];
      old_row = img_dense[row];
      new_row = ~old_row;
      write_data_words(OP_DENSE_WRITE, dense_words(new_row));
      wait_idle();

      deferred[200] = 1'b1;
      deferred[201] = 1'b1;
      watch_log.delete();
      traffic_groups = '{200, 201};
      traffic_on = '1;
      wait_edges(8);
      cfg_step();
      fork
        axi_write_request(exact_request(REG_CMD, 32'(OP_DENSE_WRITE) | (32'(row) << 16), ANY_RESPONSE, '0, 2, 1'b1));
        begin
          #(period_ns * (2 * j + 1) / 4.0);
          core_rst_n = 1'b0;
        end
      join
      response = write_response;
      if (response == OKAY) begin
        last_command = 32'(OP_DENSE_WRITE) | (32'(row) << 16);
        apply_command(OP_DENSE_WRITE, row, dense_words(new_row));
        window_open(last_b_edge + 1);
      end
      wait_edges(6);
      core_rst_n = 1'b1;
      released = edge_no + 1;

      // Pointer write as soon as the core side is out of reset
      do begin
        read_status(value);
      end while (value[2]);
      if (value[0] || !value[1] || (response == OKAY && value[5:4] == 2'd0)) begin
        fail($sformatf("phase %0d: STATUS %h after the core reset", j, value));
      end
      pointers = ptr_words(50);
      pointers[0][15:0] = make_entry(3, 1, row);
      table_command(OP_PTR_WRITE, 50, pointers, OKAY, 1'b0);
      read_status(value);
      if (!(value[0] && value[1])) begin
        fail($sformatf("phase %0d: STATUS %h, the pointer write was not held by the pass", j, value));
      end
      wait_idle();
      wait_sync_done();
      settled = last_r_edge + 8;
      wait_edges(40);
      traffic_on = '0;
      wait_edges(12);
      deferred[200] = 1'b0;
      deferred[201] = 1'b0;

      // The master row, then every result against it
      table_read(OP_READ_DENSE, row);
      master_row = {rdata_words[5], rdata_words[4], rdata_words[3], rdata_words[2], rdata_words[1], rdata_words[0]};
      if (master_row !== old_row && master_row !== new_row) begin
        fail($sformatf("phase %0d: dense row %0d half-written in the master", j, row));
      end
      if (rdata_words[6][2:0] !== dense_parity(master_row)) begin
        fail($sformatf("phase %0d: dense row %0d parity %b in the master", j, row, rdata_words[6][2:0]));
      end
      moved = '0;
      foreach (watch_log[i]) begin
        /*verilator unroll_disable*/
        links = watch_log[i].result.links;
        if (watch_log[i].result.err) begin
          fail($sformatf("phase %0d: pipe %0d group %0d sampled at %0d got an error", j, watch_log[i].p,
                         watch_log[i].group, watch_log[i].s));
        end else if (watch_log[i].group == 200) begin
          if (links == master_row) begin
            moved[watch_log[i].p] = 1'b1;
          end else if (links != other_row || moved[watch_log[i].p]) begin
            fail($sformatf("phase %0d: pipe %0d group 200 sampled at %0d saw neither its old row nor the master's",
                           j, watch_log[i].p, watch_log[i].s));
          end
        end else begin
          for (int k = 0; k < 3; k++) begin
            /*verilator unroll_disable*/
            if (links[64 * k +: 64] != old_row[64 * k +: 64] && links[64 * k +: 64] != new_row[64 * k +: 64]) begin
              fail($sformatf("phase %0d: pipe %0d group 201 sampled at %0d, word %0d neither old nor new", j,
                             watch_log[i].p, watch_log[i].s, k));
            end
          end
          if (watch_log[i].s >= settled && links != master_row) begin
            fail($sformatf("phase %0d: pipe %0d group 201 sampled at %0d differs from the master after the pass",
                           j, watch_log[i].p, watch_log[i].s));
          end
          if (master_row === new_row && watch_log[i].s >= released + 5 && links != new_row) begin
            stale_results++;
          end
        end
      end
      if (moved != '1) begin
        fail($sformatf("phase %0d: pipes %b never saw group 200 on the master's row", j, moved));
      end
      watch_log.delete();
      img_dense[row] = master_row;
      window_groups.delete();
      recompute_all();
      other = row;
      row = 81 - row;
    end
    $display("dense write under core resets: %0d lookups saw stale copies of the new row", stale_results);
    if (stale_results == 0) begin
      fail("no core reset left stale copies of a new dense row");
    end
  endtask

  // ------------------------------------------------------------------
  // cfg_rst_n falls "offset" cfg steps after the step that presents the
  // chosen channel, at one of four phases of the cfg period: before the cfg
  // edge, after it, after the falling edge between and after the core edge
  // between. The handshake at cfg edge H may complete only when H <= A+2.
  task automatic cfg_reset_at(input int channel, input int offset, input int phase);
    int handshakes_before;
    int handshakes;
    logic [31:0] read_data;
    bit taken;
    longint handshake_edge;
    longint a_edge;

    handshakes_before = channel == 0 ? aw_handshakes : channel == 1 ? w_handshakes : ar_handshakes;
    taken = 1'b0;
    handshake_edge = 0;
    for (int k = 0; k <= 4 + offset + 6; k++) begin
      /*verilator unroll_disable*/
      cfg_step();
      if (k == 4 + offset && phase == 0) begin
        cfg_rst_n = 1'b0;
        axi_abort = 1'b1;
        inject_armed = 1'b0;
      end
      if (k == 4) begin
        handshake_edge = cfg_edge_no + 1;
        case (channel)
          0: begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = REG_IRQ_ENABLE;
          end
          1: begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata = 32'h3;
            s_axi_wstrb = 4'hF;
          end
          default: begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = REG_CTRL;
          end
        endcase
      end else if (taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      taken = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
              (s_axi_arvalid && s_axi_arready);
      if (k == 4 + offset && phase != 0) begin
        #(period_ns * (2 * phase + 1) / 4.0);
        cfg_rst_n = 1'b0;
        axi_abort = 1'b1;
        inject_armed = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    handshakes = (channel == 0 ? aw_handshakes : channel == 1 ? w_handshakes : ar_handshakes) - handshakes_before;
    a_edge = cfg_a[cfg_a.size() - 1];
    if (a_edge != handshake_edge + offset + (phase == 0 ? 0 : 1)) begin
      fail($sformatf("channel %0d offset %0d phase %0d: reset taken at cfg edge %0d, meant %0d", channel, offset,
                     phase, a_edge, handshake_edge + offset + (phase == 0 ? 0 : 1)));
    end
    if (handshakes != (handshake_edge <= a_edge + 2 ? 1 : 0)) begin
      fail($sformatf("channel %0d, reset at cfg edge %0d, handshake edge %0d: %0d handshakes", channel,
                     a_edge, handshake_edge, handshakes));
    end

    // First cycle after the reset ends: a write and a read are served
    cfg_step();
    cfg_rst_n = 1'b1;
    axi_abort = 1'b0;
    irq_enable_shadow = 2'b00;
    wdata_known = '0;
    fork
      axi_write_request(exact_request(REG_CTRL, 32'h1, OKAY, '0, 0, 1'b1));
      axi_read_request(exact_request(REG_IRQ_ENABLE, 32'h0, OKAY, '1, 0, 1'b1), read_data);
    join
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, " (written right after the cfg reset)");
  endtask

  // A dense row write answered with OKAY, then cfg_rst_n falling at each
  // quarter phase of the four core cycles that follow. The write goes on and
  // the row is new in the master and in every copy.
  task automatic cfg_reset_during_write();
    logic [191:0] new_row;
    int row;

    row = dense_row_of(6);
    for (int j = 0; j < 8; j++) begin
      /*verilator unroll_disable*/
      new_row = row_with_parity(3'(j));
      table_command(OP_DENSE_WRITE, row, dense_words(new_row), OKAY, 1'b0);
      #(period_ns * (2 * j + 1) / 4.0);
      cfg_rst_n = 1'b0;
      inject_armed = 1'b0;
      repeat (5) cfg_step();
      cfg_rst_n = 1'b1;
      wdata_known = '0;
      irq_enable_shadow = 2'b00;
      wait_idle();
      if (last_status[5:4] == 2'd2) begin
        fail($sformatf("phase %0d: a cfg reset abandoned a dense row write", j));
      end
      table_read(OP_READ_DENSE, row);
      if ({rdata_words[5], rdata_words[4], rdata_words[3], rdata_words[2], rdata_words[1], rdata_words[0]} !== new_row ||
          rdata_words[6][2:0] !== dense_parity(new_row)) begin
        fail($sformatf("phase %0d: dense row %0d not written whole across a cfg reset", j, row));
      end
      look_everywhere('{6});
    end
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic run_cfg_reset();
    logic [31:0] value;
    words_t data;

    watchdog_edges = 60000;
    bring_up(2'b01);
    build_small_table();
    arm_injection(0, 4'b0001);
    table_command(OP_PTR_WRITE, 0, ptr_words(0));
    expect_lookup(0, 0, 1'b1, "bad copy word before the cfg resets");
    wait_edges(40);
    clear_err_ok();
    reg_expect(REG_REPAIRS, 32'h1, 32'hFFFF_FFFF, " (one repair)");
    small_traffic();
    traffic_on = '1;
    reg_write(REG_INJECT, 32'h0000_0025);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CMD, 32'h0000_0009, SLVERR);

    // Reset at each point of the AW, W and AR handshakes
    for (int channel = 0; channel < 3; channel++) begin
      /*verilator unroll_disable*/
      for (int offset = -4; offset <= 2; offset++) begin
        /*verilator unroll_disable*/
        for (int phase = 0; phase < 4; phase++) begin
          /*verilator unroll_disable*/
          cfg_reset_at(channel, offset, phase);
        end
      end
    end
    reg_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, " (reset value)");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, " (reset value)");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " (reset value)");
    reg_expect(REG_ERRLOG, 32'h0, 32'hFFFF_FFFF, " (reset value)");
    reg_expect(REG_CMD, 32'h0, 32'hFFFF_FFFF, " (reset value)");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, " (no command outstanding)");
    reg_expect(REG_REPAIRS, 32'h0, 32'hFFFF_FFFF, " (reset value)");
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      reg_expect(REG_WDATA + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, " (reset value)");
    end

    // A pointer write accepted just before a cfg reset goes on
    data = ptr_words(0);
    data[0][15:0] = entry_of(4);
    table_command(OP_PTR_WRITE, 0, data, OKAY, 1'b0);
    cfg_step();
    cfg_rst_n = 1'b0;
    inject_armed = 1'b0;
    repeat (5) cfg_step();
    cfg_rst_n = 1'b1;
    wdata_known = '0;
    irq_enable_shadow = 2'b00;
    wait_idle();
    if (last_status[5:4] == 2'd2) begin
      fail("a cfg reset abandoned a command");
    end
    reg_write(REG_CTRL, 32'h1);
    for (int p = 0; p < PIPES; p++) begin
      /*verilator unroll_disable*/
      expect_lookup(p, 0, 1'b0, "command across a cfg reset");
    end
    cfg_reset_during_write();

    // CLEAR_ALL across a cfg reset; commands meanwhile get SLVERR
    stop_traffic();
    table_command(OP_CLEAR_ALL, 0, data, OKAY, 1'b0);
    cfg_step();
    cfg_rst_n = 1'b0;
    inject_armed = 1'b0;
    repeat (5) cfg_step();
    cfg_rst_n = 1'b1;
    wdata_known = '0;
    irq_enable_shadow = 2'b00;
    read_status(value);
    if (!value[0]) begin
      fail("CLEAR_ALL not busy after the cfg reset");
    end
    reg_write(REG_CMD, 32'(OP_READ_PTR), SLVERR);
    wait_idle(6000);
    if (last_status[5:4] != 2'd1) begin
      fail($sformatf("CLEAR_ALL across a cfg reset: last_result %0d", last_status[5:4]));
    end
    recompute_all();
    reg_write(REG_CTRL, 32'h1);
    traffic_on = '1;
    wait_edges(100);
    stop_traffic();
  endtask

  // ------------------------------------------------------------------
  task automatic run_workload();
    localparam int WINDOW = 3000;
    longint window_start;
    real per_cycle;

    watchdog_edges = 60000;
    bring_up(2'b01);
    run_case_commands("tests/cases/workload_cmd.hex");
    read_case_lookups("tests/cases/workload_look.hex", 1'b0);
    compare_with_cases(1'b0, "workload");
    traffic_groups.delete();
    foreach (case_lookups[k]) begin
      traffic_groups.push_back(case_lookups[k].group);
    end
    traffic_rate = 100;
    traffic_on = '1;
    wait_edges(20);
    window_results = 0;
    count_window = 1'b1;
    window_start = edge_no;
    wait_edges(WINDOW);
    count_window = 1'b0;
    stop_traffic();
    per_cycle = real'(window_results) / real'(WINDOW);
    $display("FIGURE lookups_per_cycle %0.2f", per_cycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (window_results != PIPES * WINDOW) begin
      fail($sformatf("%0d results in %0d cycles, expected %0d", window_results, WINDOW, PIPES * WINDOW));
    end
  endtask

  // ------------------------------------------------------------------
  function automatic bit register_mapped(input int index);
    return index <= 9 || (index >= 12 && index <= 18) || (index >= 20 && index <= 24);
  endfunction

  // Every offset one address bit away from a register. The unmapped ones
  // answer SLVERR with data 0 and take no write, whatever bits 1:0 hold.
  task automatic register_neighbours();
    bit visited [int];
    logic [11:0] address;
    logic [31:0] value;
    int neighbour;

    for (int index = 0; index < 32; index++) begin
      /*verilator unroll_disable*/
      if (!register_mapped(index)) begin
        continue;
      end
      for (int b = 0; b < 10; b++) begin
        /*verilator unroll_disable*/
        neighbour = index ^ (1 << b);
        if (register_mapped(neighbour) || visited.exists(neighbour)) begin
          continue;
        end
        visited[neighbour] = 1'b1;
        address = 12'(4 * neighbour) | 12'($urandom % 4);
        reg_read(address, value, SLVERR);
        if (value !== 32'h0) begin
          fail($sformatf("unmapped offset %h read %h", address, value));
        end
        reg_write(address, 32'hFFFF_FFFF, SLVERR);
      end
    end
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, " (after the unmapped writes)");
    reg_expect(REG_CMD, 32'h0, 32'hFFFF_FFFF, " (after the unmapped writes)");
    reg_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, " (after the unmapped writes)");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, " (after the unmapped writes)");
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      reg_expect(REG_WDATA + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, " (after the unmapped writes)");
    end
  endtask

  // Two writes with bready low. The second one's AW and W are taken once
  // the first is performed, but it is performed only after the first
  // response's handshake, and each write gets its own response.
  task automatic write_behind_response();
    logic [31:0] values [2];
    bit aw_taken;
    bit w_taken;
    int steps;
    int responses;

    values = '{32'hA5C3_0F01, 32'h5A3C_F002};
    cfg_step();
    s_axi_bready = 1'b0;
    for (int k = 0; k < 2; k++) begin
      /*verilator unroll_disable*/
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_WDATA;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = values[k];
      s_axi_wstrb = 4'hF;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      steps = 0;
      while (!(aw_taken && w_taken) && steps < 10) begin
        /*verilator unroll_disable*/
        aw_taken |= s_axi_awvalid && s_axi_awready;
        w_taken |= s_axi_wvalid && s_axi_wready;
        cfg_step();
        s_axi_awvalid = s_axi_awvalid && !aw_taken;
        s_axi_wvalid = s_axi_wvalid && !w_taken;
        steps++;
      end
      if (!(aw_taken && w_taken)) begin
        fail($sformatf("write %0d behind a waiting response: AW and W not taken", k));
      end
      steps = 0;
      while (!s_axi_bvalid && steps < 10) begin
        /*verilator unroll_disable*/
        cfg_step();
        steps++;
      end
      if (!s_axi_bvalid || s_axi_bresp != OKAY) begin
        fail($sformatf("write %0d: no OKAY response (bvalid %0d bresp %0d)", k, s_axi_bvalid, s_axi_bresp));
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    repeat (4) cfg_step();
    reg_expect(REG_WDATA, values[0], 32'hFFFF_FFFF, " (second write waits for the first response)");
    responses = 0;
    s_axi_bready = 1'b1;
    for (int step = 0; step < 12; step++) begin
      /*verilator unroll_disable*/
      if (s_axi_bvalid) begin
        responses++;
        if (s_axi_bresp != OKAY) begin
          fail($sformatf("write behind a waiting response: bresp %0d", s_axi_bresp));
        end
      end
      cfg_step();
    end
    if (responses != 2) begin
      fail($sformatf("two writes with bready held low got %0d responses", responses));
    end
    reg_expect(REG_WDATA, values[1], 32'hFFFF_FFFF, " (second write done)");
    wdata_known[0] = 1'b0;
  endtask

  task automatic run_idle();
    logic [11:0] address;
    logic [31:0] value;
    words_t data;
    int gap;

    watchdog_edges = 40000;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_edges(12);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Reset values
    reg_expect(REG_ID, 32'h4D47_5401);
    reg_expect(REG_ID | 12'h3, 32'h4D47_5401, 32'hFFFF_FFFF, " (address bits 1:0 ignored)");
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_CMD, 32'h0);
    reg_expect(REG_INJECT, 32'h0);
    reg_expect(REG_ERRLOG, 32'h0);
    reg_expect(REG_REPAIRS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFD, " (only syncing may be set)");
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      reg_expect(REG_WDATA + 12'(4 * i), 32'h0);
    end
    wait_edges(200);

    // Unmapped offsets, read-only registers and strobes
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      address = i == 0 ? 12'h028 : i == 1 ? 12'h02C : i == 2 ? 12'h04C : i == 3 ? 12'h064 : i == 4 ? 12'h800 : 12'hFFC;
      reg_read(address, value, SLVERR);
      if (value !== 32'h0) begin
        fail($sformatf("unmapped offset %h read %h", address, value));
      end
      reg_write(address, 32'hFFFF_FFFF, SLVERR);
    end
    register_neighbours();
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_REPAIRS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'h4D47_5401, 32'hFFFF_FFFF, " (after a write)");
    reg_expect(REG_REPAIRS, 32'h0, 32'hFFFF_FFFF, " (after a write)");
    reg_write(REG_WDATA, 32'hFFFF_FFFF);
    reg_write(REG_WDATA, 32'h1234_5678, OKAY, 4'b0101);
    reg_expect(REG_WDATA, 32'hFF34_FF78, 32'hFFFF_FFFF, " (byte strobes)");
    reg_write(REG_WDATA, 32'h0000_0000, OKAY, 4'b1000);
    reg_expect(REG_WDATA, 32'h0034_FF78, 32'hFFFF_FFFF, " (byte strobes)");
    write_behind_response();
    reg_write(REG_CTRL, 32'hFFFF_FFFF, OKAY, 4'b0000);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, " (no strobes)");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h2, 32'hFFFF_FFFF, " (unlisted bits read 0)");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_INJECT, 32'hFFFF_FF00);
    reg_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, " (unlisted bits read 0)");
    wdata_known = '0;

    // Command-done interrupt
    wait_sync_done();
    reg_write(REG_IRQ_ENABLE, 32'h2);
    table_command(OP_CLEAR_ALL, 0, '{default: '0});
    recompute_all();
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, " (command done)");
    if (irq !== 1'b1) begin
      fail("irq low after a command with IRQ_ENABLE[1] set");
    end
    reg_write(REG_IRQ_STATUS, 32'h2, OKAY, 4'b0000);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, " (W1C without strobes)");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " (W1C)");
    wait_edges(4);
    if (irq !== 1'b0) begin
      fail("irq high after IRQ_STATUS was cleared");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CMD, 32'(OP_CLEAR_ALL), SLVERR, 4'b0111);
    reg_expect(REG_CMD, 32'(OP_CLEAR_ALL), 32'hFFFF_FFFF, " (unchanged by a partial write)");

    // Lookups with gaps: valid low in between and data zero
    data = '{default: '0};
    data[0] = {make_entry(3, 1, 0), make_entry(0, 1, 0)};
    table_command(OP_DENSE_WRITE, 0, dense_words('1));
    table_command(OP_PTR_WRITE, 0, data);
    for (int i = 0; i < 200; i++) begin
      /*verilator unroll_disable*/
      void'(send_lookup($urandom % PIPES, 1 - (i % 2)));
      gap = 1 + $urandom % 3;
      wait_edges(gap);
    end
    wait_edges(300);
  endtask
