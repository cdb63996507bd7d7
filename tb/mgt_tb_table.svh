// Table commands, table building and case files

  localparam int OP_PTR_WRITE = 1;
  localparam int OP_REC_WRITE = 2;
  localparam int OP_DENSE_WRITE = 3;
  localparam int OP_READ_PTR = 4;
  localparam int OP_READ_REC = 5;
  localparam int OP_READ_DENSE = 6;
  localparam int OP_CLEAR_ALL = 7;

  typedef logic [31:0] words_t [6];

  logic [31:0] wdata_cache [6];
  bit [5:0] wdata_known = '0;
  logic [31:0] rdata_words [7];
  logic [31:0] last_status = '0;
  logic [31:0] last_command = '0;
  longint change_settled = 0;
  bit tables_clear = 1'b0;

  // Parity injection as armed by the bench
  bit inject_armed = 1'b0;
  int inject_target = 0;
  logic [3:0] inject_bits = '0;

  // Staged table contents for the bench's own loads
  logic [63:0] stage_ptr [256];
  logic [63:0] stage_rec [512];
  logic [191:0] stage_dense [64];

  function automatic logic [15:0] with_entry_parity(input logic [15:0] entry);
    return {^entry[14:0], entry[14:0]};
  endfunction

  function automatic logic [31:0] with_half_parity(input logic [30:0] data);
    return {^data, data};
  endfunction

  function automatic int words_used(input int opcode);
    if (opcode == OP_PTR_WRITE || opcode == OP_REC_WRITE) begin
      return 2;
    end
    if (opcode == OP_DENSE_WRITE) begin
      return 6;
    end
    return 0;
  endfunction

  // Image update and expectation windows of one accepted command
  function automatic void apply_command(input int opcode, input int address, input words_t data);
    int word;

    case (opcode)
      OP_PTR_WRITE: begin
        word = address & 255;
        for (int i = 0; i < 4; i++) begin
          window_add(4 * word + i);
        end
        for (int i = 0; i < 4; i++) begin
          img_ptr[word][16 * i +: 16] = with_entry_parity(data[i / 2][16 * (i % 2) +: 16]);
        end
      end
      OP_REC_WRITE: begin
        word = address & 511;
        for (int g = 0; g < GROUPS; g++) begin
          if (group_uses(g, 1, word)) begin
            window_add(g);
          end
        end
        img_rec[word] = {with_half_parity(data[1][30:0]), with_half_parity(data[0][30:0])};
      end
      OP_DENSE_WRITE: begin
        word = address & 63;
        for (int g = 0; g < GROUPS; g++) begin
          if (group_uses(g, 2, word)) begin
            window_add(g);
            mix_ok[g] = 1'b1;
          end
        end
        img_dense[word] = {data[5], data[4], data[3], data[2], data[1], data[0]};
      end
      OP_CLEAR_ALL: begin
        for (int g = 0; g < GROUPS; g++) begin
          window_add(g);
          for (int p = 0; p < PIPES; p++) begin
            err_ok[p][g] = 1'b0;
          end
        end
        foreach (img_ptr[i]) begin
          img_ptr[i] = '0;
        end
        foreach (img_rec[i]) begin
          img_rec[i] = '0;
        end
        foreach (img_dense[i]) begin
          img_dense[i] = '0;
        end
      end
      default: ;
    endcase
    window_decode();
    if (inject_armed && opcode >= OP_PTR_WRITE && opcode <= OP_DENSE_WRITE) begin
      apply_injection(opcode, address);
      inject_armed = 1'b0;
    end
  endfunction

  // Lookups in the injected pipe may see the bad word until it is repaired
  function automatic void apply_injection(input int opcode, input int address);
    if (inject_target > 3) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (inject_bits[i]) begin
        for (int g = 0; g < GROUPS; g++) begin
          if ((opcode == OP_PTR_WRITE && g == 4 * (address & 255) + i) ||
              (opcode == OP_REC_WRITE && i < 2 && group_uses_half(g, 2 * (address & 511) + i)) ||
              (opcode == OP_DENSE_WRITE && i < 3 && group_uses(g, 2, address & 63))) begin
            err_ok[inject_target][g] = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic void clear_err_ok();
    for (int p = 0; p < PIPES; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        err_ok[p][g] = 1'b0;
      end
    end
  endfunction

  // Table driver. Commands are run by this one process; the tasks after it
  // queue a request and wait, for the same reason as the AXI engines.
  localparam int DRIVE_COMMAND = 0;
  localparam int DRIVE_IDLE = 1;
  localparam int DRIVE_SYNC = 2;
  localparam int DRIVE_STATUS = 3;
  localparam int DRIVE_READ = 4;
  localparam int DRIVE_DATA = 5;

  typedef struct {
    int kind;
    int opcode;
    int address;
    words_t data;
    logic [1:0] expected;
    bit wait_done;
    longint limit;
  } driver_request_t;

  driver_request_t driver_requests [$];
  event driver_kick;
  int driver_queued = 0;
  int driver_done = 0;

  initial begin : table_driver
    driver_request_t request;
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    bit idle_wanted;

    forever begin
      while (driver_requests.size() == 0) begin
        @(driver_kick);
      end
      request = driver_requests[0];

      // Data words
      if (request.kind == DRIVE_COMMAND || request.kind == DRIVE_DATA) begin
        for (int i = 0; i < words_used(request.opcode); i++) begin
          if (!wdata_known[i] || wdata_cache[i] !== request.data[i]) begin
            reg_write(REG_WDATA + 12'(4 * i), request.data[i]);
            wdata_cache[i] = request.data[i];
            wdata_known[i] = 1'b1;
          end
        end
      end

      // Busy poll before a command, the command, and the poll after it
      for (int pass = 0; pass < 2; pass++) begin
        idle_wanted = pass == 0 ? (request.kind == DRIVE_COMMAND || request.kind == DRIVE_READ ||
                                   request.kind == DRIVE_IDLE)
                                : ((request.kind == DRIVE_COMMAND && request.wait_done) ||
                                   request.kind == DRIVE_READ);
        if (idle_wanted) begin
          start = edge_no;
          forever begin
            reg_read(REG_STATUS, status);
            last_status = status;
            if (!status[0]) begin
              break;
            end
            if (edge_no - start > (pass == 0 ? request.limit : (request.opcode == OP_CLEAR_ALL ? 6000 : 400))) begin
              fail($sformatf("command still busy after %0d edges", edge_no - start));
              break;
            end
          end
          if (window_groups.size() != 0) begin
            change_settled = last_r_edge + 8;
            window_close(change_settled);
          end
        end
        if (pass == 0 && (request.kind == DRIVE_COMMAND || request.kind == DRIVE_READ)) begin
          while (edge_no < change_settled) begin
            @(negedge core_clk);
          end
          // Lookups up to the response edge see only old words, so the
          // image changes once the response is known.
          reg_write(REG_CMD, 32'(request.opcode) | (32'(request.address) << 16), request.expected);
          if (write_response == OKAY) begin
            last_command = 32'(request.opcode) | (32'(request.address) << 16);
            apply_command(request.opcode, request.address, request.data);
            window_open(last_b_edge + 1);
            tables_clear = request.opcode == OP_CLEAR_ALL ||
                           (tables_clear && request.opcode > OP_DENSE_WRITE);
          end
        end
      end

      // Result of a read command
      if (request.kind == DRIVE_READ) begin
        if (last_status[5:4] != 2'd1) begin
          fail($sformatf("read command %0d: last_result %0d, expected 1", request.opcode, last_status[5:4]));
        end
        for (int i = 0; i < (request.opcode == OP_READ_DENSE ? 7 : 2); i++) begin
          reg_read(REG_RDATA + 12'(4 * i), value);
          rdata_words[i] = value;
        end
      end

      // Synchronizing pass and status
      if (request.kind == DRIVE_SYNC) begin
        start = edge_no;
        forever begin
          reg_read(REG_STATUS, status);
          last_status = status;
          if (!status[1] && !status[2]) begin
            break;
          end
          if (edge_no - start > request.limit) begin
            fail($sformatf("synchronizing pass still running after %0d edges", edge_no - start));
            break;
          end
        end
      end
      if (request.kind == DRIVE_STATUS) begin
        reg_read(REG_STATUS, status);
        last_status = status;
      end

      void'(driver_requests.pop_front());
      driver_done++;
    end
  end

  task automatic drive(input int kind, input int opcode, input int address, input words_t data,
                       input logic [1:0] expected, input bit wait_done, input longint limit);
    driver_request_t request;
    int ticket;

    request.kind = kind;
    request.opcode = opcode;
    request.address = address;
    request.data = data;
    request.expected = expected;
    request.wait_done = wait_done;
    request.limit = limit;
    driver_requests.push_back(request);
    driver_queued++;
    ticket = driver_queued;
    ->driver_kick;
    wait (driver_done >= ticket);
  endtask

  // One driver command. The write response opens the window in which
  // lookups may see the new words, and the busy poll that follows closes it.
  task automatic table_command(input int opcode, input int address, input words_t data,
                               input logic [1:0] expected = OKAY, input bit wait_done = 1'b1);
    drive(DRIVE_COMMAND, opcode, address, data, expected, wait_done, 4000);
  endtask

  task automatic table_read(input int opcode, input int address);
    drive(DRIVE_READ, opcode, address, '{default: '0}, OKAY, 1'b1, 4000);
  endtask

  task automatic wait_idle(input longint limit = 4000);
    drive(DRIVE_IDLE, 0, 0, '{default: '0}, OKAY, 1'b1, limit);
  endtask

  task automatic wait_sync_done(input longint limit = 4000);
    drive(DRIVE_SYNC, 0, 0, '{default: '0}, OKAY, 1'b1, limit);
  endtask

  task automatic read_status(output logic [31:0] status);
    drive(DRIVE_STATUS, 0, 0, '{default: '0}, OKAY, 1'b1, 0);
    status = last_status;
  endtask

  task automatic write_data_words(input int opcode, input words_t data);
    drive(DRIVE_DATA, opcode, 0, data, OKAY, 1'b1, 0);
  endtask

  task automatic arm_injection(input int target, input logic [3:0] bits);
    reg_write(REG_INJECT, {24'h0, bits, 3'(target), 1'b1});
    inject_armed = 1'b1;
    inject_target = target;
    inject_bits = bits;
  endtask

  // Bench-built tables: stage words, then write what changed, records and
  // dense rows first and pointer words last.
  task automatic stage_from_image();
    foreach (img_ptr[i]) begin
      stage_ptr[i] = img_ptr[i];
    end
    foreach (img_rec[i]) begin
      stage_rec[i] = img_rec[i];
    end
    foreach (img_dense[i]) begin
      stage_dense[i] = img_dense[i];
    end
  endtask

  function automatic logic [15:0] make_entry(input int format, input int length, input int first);
    return with_entry_parity({1'b0, 2'(format), 3'(length - 1), 10'(first)});
  endfunction

  function automatic void stage_entry(input int group, input logic [15:0] entry);
    stage_ptr[group >> 2][16 * (group & 3) +: 16] = with_entry_parity(entry);
  endfunction

  function automatic void stage_record(input int first, input logic [216:0] payload, input int length);
    int half;

    for (int j = 0; j < length; j++) begin
      half = (first + j) & 1023;
      stage_rec[half >> 1][32 * (half & 1) +: 32] = with_half_parity(payload[31 * j +: 31]);
    end
  endfunction

  // Run list of (first, last) pairs; returns the length in half-words
  function automatic int run_list_payload(input int runs [$], output logic [216:0] payload);
    int count;

    count = runs.size() / 2;
    payload = '0;
    payload[3:0] = 4'(count);
    for (int i = 0; i < count; i++) begin
      payload[16 * i + 4 +: 8] = 8'(runs[2 * i]);
      payload[16 * i + 12 +: 8] = 8'(runs[2 * i + 1]);
    end
    return (4 + 16 * count + 30) / 31;
  endfunction

  function automatic int bitmap_payload(input logic [191:0] mask, output logic [216:0] payload);
    int leaves;

    payload = '0;
    leaves = 0;
    for (int k = 0; k < 24; k++) begin
      if (mask[8 * k +: 8] != 8'h00) begin
        payload[k] = 1'b1;
        payload[24 + 8 * leaves +: 8] = mask[8 * k +: 8];
        leaves++;
      end
    end
    return (24 + 8 * leaves + 30) / 31;
  endfunction

  task automatic commit_work();
    words_t data;

    foreach (stage_rec[w]) begin
      if (stage_rec[w] !== img_rec[w]) begin
        data = '{default: '0};
        data[0] = stage_rec[w][31:0];
        data[1] = stage_rec[w][63:32];
        table_command(OP_REC_WRITE, w, data);
      end
    end
    foreach (stage_dense[r]) begin
      if (stage_dense[r] !== img_dense[r]) begin
        for (int j = 0; j < 6; j++) begin
          data[j] = stage_dense[r][32 * j +: 32];
        end
        table_command(OP_DENSE_WRITE, r, data);
      end
    end
    foreach (stage_ptr[w]) begin
      if (stage_ptr[w] !== img_ptr[w]) begin
        data = '{default: '0};
        data[0] = stage_ptr[w][31:0];
        data[1] = stage_ptr[w][63:32];
        table_command(OP_PTR_WRITE, w, data);
      end
    end
  endtask

  function automatic logic [191:0] random_mask(input int bytes);
    logic [191:0] mask;

    mask = '0;
    for (int i = 0; i < bytes; i++) begin
      mask[8 * ($urandom % 24) +: 8] = 8'($urandom | 1);
    end
    return mask;
  endfunction

  // Groups 0 to 63: run lists, bitmaps, dense rows and empty groups, with
  // records packed from half-word 0 and dense rows from 0. Group 2 is a
  // dense group with every link set.
  int small_next_half = 0;

  task automatic small_table_work();
    logic [216:0] payload;
    int runs [$];
    int length;
    int first_link;

    stage_from_image();
    small_next_half = 0;
    for (int g = 0; g < 64; g++) begin
      case (g % 4)
        0: begin
          runs.delete();
          for (int i = 0; i < 1 + (g / 4) % 4; i++) begin
            first_link = $urandom % 200;
            runs.push_back(first_link);
            runs.push_back(first_link + $urandom % 40);
          end
          length = run_list_payload(runs, payload);
          stage_record(small_next_half, payload, length);
          stage_entry(g, make_entry(1, length, small_next_half));
          small_next_half += length;
        end
        1: begin
          length = bitmap_payload(random_mask(1 + (g / 4) % 12), payload);
          stage_record(small_next_half, payload, length);
          stage_entry(g, make_entry(2, length, small_next_half));
          small_next_half += length;
        end
        2: begin
          stage_dense[g / 4] = g == 2 ? '1 : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          stage_entry(g, make_entry(3, 1, g / 4));
        end
        default: begin
          if (g % 8 == 3) begin
            stage_entry(g, 16'h0000);
          end else begin
            runs.delete();
            runs.push_back(g);
            runs.push_back(g + 100);
            length = run_list_payload(runs, payload);
            stage_record(small_next_half, payload, length);
            stage_entry(g, make_entry(1, length, small_next_half));
            small_next_half += length;
          end
        end
      endcase
    end
    commit_work();
  endtask

  function automatic void small_traffic();
    traffic_groups.delete();
    for (int g = 0; g < 64; g++) begin
      traffic_groups.push_back(g);
    end
  endfunction

  // Case files written by the reference model
  logic [31:0] case_words [0:32767];

  typedef struct {
    int group;
    logic [15:0] tag;
    result_t result;
    result_t old_result;
  } case_lookup_t;

  case_lookup_t case_lookups [$];

  task automatic read_case_file(input string path, output bit ok);
    int handle;

    handle = $fopen(path, "r");
    ok = handle != 0;
    if (!ok) begin
      fail($sformatf("case file %s missing", path));
      return;
    end
    $fclose(handle);
    foreach (case_words[i]) begin
      case_words[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, case_words);
  endtask

  task automatic case_commands_work(input string path);
    bit ok;
    words_t data;
    int opcode;
    int address;
    logic [2:0] parity;

    read_case_file(path, ok);
    if (!ok) begin
      return;
    end
    for (int k = 0; 8 * k + 7 < $size(case_words); k++) begin
      opcode = case_words[8 * k];
      if (case_words[8 * k] == 32'hFFFF_FFFF) begin
        break;
      end
      address = case_words[8 * k + 1];
      for (int i = 0; i < 6; i++) begin
        data[i] = case_words[8 * k + 2 + i];
      end
      if (opcode == OP_CLEAR_ALL && tables_clear) begin
        continue;
      end
      if (opcode >= OP_READ_PTR && opcode <= OP_READ_DENSE) begin
        table_read(opcode, address);
        for (int i = 0; i < (opcode == OP_READ_DENSE ? 6 : 2); i++) begin
          if (rdata_words[i] !== data[i]) begin
            fail($sformatf("%s command %0d: RDATA%0d %h, expected %h", path, k, i, rdata_words[i], data[i]));
          end
        end
        if (opcode == OP_READ_DENSE) begin
          parity = {^{data[5], data[4]}, ^{data[3], data[2]}, ^{data[1], data[0]}};
          if (rdata_words[6][2:0] !== parity) begin
            fail($sformatf("%s command %0d: RDATA6 %h, expected parity %b", path, k, rdata_words[6], parity));
          end
        end
      end else begin
        table_command(opcode, address, data);
      end
    end
  endtask

  task automatic case_lookups_work(input string path, input bit with_old);
    bit ok;
    int size;
    int base;
    case_lookup_t lookup;

    case_lookups.delete();
    read_case_file(path, ok);
    if (!ok) begin
      return;
    end
    size = with_old ? 15 : 9;
    for (int k = 0; size * k + size - 1 < $size(case_words); k++) begin
      base = size * k;
      if (case_words[base] == 32'hFFFF_FFFF) begin
        break;
      end
      lookup.group = case_words[base][9:0];
      lookup.tag = case_words[base + 1][15:0];
      for (int j = 0; j < 6; j++) begin
        lookup.result.links[32 * j +: 32] = case_words[base + 2 + j];
      end
      if (with_old) begin
        lookup.old_result = lookup.result;
        for (int j = 0; j < 6; j++) begin
          lookup.result.links[32 * j +: 32] = case_words[base + 8 + j];
        end
        lookup.old_result.err = case_words[base + 14][0];
        lookup.result.err = case_words[base + 14][1];
      end else begin
        lookup.result.err = case_words[base + 8][0];
        lookup.old_result = lookup.result;
      end
      case_lookups.push_back(lookup);
    end
    if (case_lookups.size() == 0) begin
      fail($sformatf("case file %s holds no lookups", path));
    end
  endtask

  // The bench decodes the tables itself; the reference model's results must agree
  function automatic void compare_with_cases(input bit use_old, input string what);
    result_t expected;
    int mismatches;

    mismatches = 0;
    foreach (case_lookups[k]) begin
      expected = use_old ? case_lookups[k].old_result : case_lookups[k].result;
      if (val_new[case_lookups[k].group] !== expected) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: group %0d decodes to err %0d links %h, case file says err %0d links %h", what,
                         case_lookups[k].group, val_new[case_lookups[k].group].err,
                         val_new[case_lookups[k].group].links, expected.err, expected.links));
        end
      end
    end
  endfunction

  // Loader. Table building and case files are used by several runs, so one
  // process runs them and the runs queue requests.
  localparam int LOAD_SMALL_TABLE = 0;
  localparam int LOAD_COMMIT = 1;
  localparam int LOAD_CASE_COMMANDS = 2;
  localparam int LOAD_CASE_LOOKUPS = 3;

  typedef struct {
    int kind;
    string path;
    bit with_old;
  } load_request_t;

  load_request_t load_requests [$];
  event load_kick;
  int loads_queued = 0;
  int loads_done = 0;

  initial begin : loader
    load_request_t request;

    forever begin
      while (load_requests.size() == 0) begin
        @(load_kick);
      end
      request = load_requests[0];
      case (request.kind)
        LOAD_SMALL_TABLE: small_table_work();
        LOAD_COMMIT: commit_work();
        LOAD_CASE_COMMANDS: case_commands_work(request.path);
        default: case_lookups_work(request.path, request.with_old);
      endcase
      void'(load_requests.pop_front());
      loads_done++;
    end
  end

  task automatic load(input int kind, input string path, input bit with_old);
    load_request_t request;
    int ticket;

    request.kind = kind;
    request.path = path;
    request.with_old = with_old;
    load_requests.push_back(request);
    loads_queued++;
    ticket = loads_queued;
    ->load_kick;
    wait (loads_done >= ticket);
  endtask

  task automatic build_small_table();
    load(LOAD_SMALL_TABLE, "", 1'b0);
  endtask

  task automatic commit_stage();
    load(LOAD_COMMIT, "", 1'b0);
  endtask

  task automatic run_case_commands(input string path);
    load(LOAD_CASE_COMMANDS, path, 1'b0);
  endtask

  task automatic read_case_lookups(input string path, input bit with_old);
    load(LOAD_CASE_LOOKUPS, path, with_old);
  endtask

  // Every case lookup on every pipe, four pipes per cycle
  task automatic send_case_lookups(input int passes);
    request_t request;

    for (int shift = 0; shift < passes; shift++) begin
      foreach (case_lookups[k]) begin
        request.group = 10'(case_lookups[k].group);
        request.tag = case_lookups[k].tag;
        requests[(k + shift) % PIPES].push_back(request);
      end
    end
    drain_requests();
  endtask

  task automatic drain_requests();
    bit busy;

    do begin
      @(negedge core_clk);
      busy = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        busy |= requests[p].size() != 0;
      end
    end while (busy);
    repeat (12) @(negedge core_clk);
  endtask

  // Directed lookups
  function automatic logic [15:0] send_lookup(input int p, input int group);
    request_t request;

    direct_tag = direct_tag == 16'hFFFF ? 16'h8000 : direct_tag + 1;
    request.group = 10'(group);
    request.tag = direct_tag;
    captured.delete(p * 65536 + direct_tag);
    requests[p].push_back(request);
    return direct_tag;
  endfunction

  task automatic collect_lookup(input int p, input logic [15:0] tag, output result_t result);
    longint start;

    start = edge_no;
    while (!captured.exists(p * 65536 + tag) && edge_no - start < 40) begin
      @(negedge core_clk);
    end
    if (!captured.exists(p * 65536 + tag)) begin
      fail($sformatf("pipe %0d: no result for tag %h", p, tag));
      result = '0;
    end else begin
      result = captured[p * 65536 + tag];
    end
  endtask

  task automatic look(input int p, input int group, output result_t result);
    logic [15:0] tag;

    tag = send_lookup(p, group);
    collect_lookup(p, tag, result);
  endtask

  task automatic expect_lookup(input int p, input int group, input bit err, input string what);
    result_t result;

    look(p, group, result);
    if (result.err !== err) begin
      fail($sformatf("%s: pipe %0d group %0d err %0d, expected %0d", what, p, group, result.err, err));
    end
  endtask

  // Power-up as the driver does it. The resets may be released in either
  // order; release_gap is how many cycles the core reset outlasts the cfg one.
  int release_gap = 0;

  task automatic bring_up(input logic [1:0] control);
    logic [31:0] data;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    if (release_gap >= 0) begin
      cfg_rst_n = 1'b1;
      repeat (release_gap) @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      repeat (-release_gap) @(negedge core_clk);
      cfg_rst_n = 1'b1;
    end
    reg_expect(REG_ID, 32'h4D47_5401, 32'hFFFF_FFFF, " (ID)");
    wait_sync_done();
    table_command(OP_CLEAR_ALL, 0, '{default: '0});
    recompute_all();
    reg_write(REG_CTRL, {30'h0, control});
  endtask
