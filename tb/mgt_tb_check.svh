// Scoreboard: table image, format decoding and the per-cycle output checks

  typedef struct packed {
    logic err;
    logic [191:0] links;
  } result_t;

  typedef struct {
    longint s;
    logic [15:0] tag;
    logic [9:0] group;
    result_t old_result;
    result_t new_result;
    bit allow_old;
    bit allow_new;
    bit allow_err;
    bit allow_mix;
  } lookup_t;

  typedef struct {
    logic [9:0] group;
    logic [15:0] tag;
  } request_t;

  // Table image as the bench has written it, parity bits included
  logic [63:0] img_ptr [256];
  logic [63:0] img_rec [512];
  logic [191:0] img_dense [64];

  // Expected result of each group. A lookup sampled before t_open sees
  // val_old, one sampled at t_close or later sees val_new, and one in
  // between may see either.
  result_t val_old [GROUPS];
  result_t val_new [GROUPS];
  longint t_open [GROUPS];
  longint t_close [GROUPS];
  bit err_ok [PIPES][GROUPS];
  int window_groups [$];

  // A dense row rewritten in place reaches the copies one 64-link word per
  // cycle, so inside its window each word may be old or new on its own.
  bit mix_ok [GROUPS];

  // Groups whose results a run judges itself from the watch log
  bit deferred [GROUPS];

  // Lookups in flight, headers to send, results seen
  lookup_t pending [PIPES][$];
  request_t requests [PIPES][$];
  result_t captured [int];
  bit [PIPES-1:0] traffic_on = '0;
  int traffic_rate = 100;
  int traffic_groups [$];
  logic [15:0] traffic_tag [PIPES] = '{16'h0000, 16'h1000, 16'h2000, 16'h3000};
  logic [15:0] direct_tag = 16'h8000;
  bit link_random = 1'b0;
  logic [191:0] link_history [16];

  // Reset windows seen at the pins
  longint core_a [$];
  longint core_r [$];
  longint cfg_a [$];
  longint cfg_r [$];
  bit core_rst_last = 1'b1;
  bit cfg_rst_last = 1'b1;
  longint core_judge_from = NEVER;
  longint cfg_judge_from = NEVER;

  // AXI observations at cfg edges
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int ar_handshakes = 0;
  longint last_aw_edge = -1;
  longint last_w_edge = -1;
  longint last_ar_edge = -1;
  bit bvalid_last = 1'b0;
  bit bready_last = 1'b0;
  logic [1:0] bresp_last = '0;
  bit rvalid_last = 1'b0;
  bit rready_last = 1'b0;
  logic [33:0] rbeat_last = '0;
  longint irq_zero_from = NEVER;

  // Results of one group, for the collision checks
  typedef struct {
    int p;
    longint s;
    result_t result;
    int group;
  } watch_t;

  bit watch_on = 1'b0;
  int watch_group = 0;
  watch_t watch_log [$];

  // Figures
  int checked_lookups = 0;
  int seen_old = 0;
  int seen_new = 0;
  int seen_errors = 0;
  int dropped_lookups = 0;
  int max_latency = 0;
  bit count_window = 1'b0;
  int window_results = 0;

  function automatic logic [31:0] half_word(input int index);
    return img_rec[(index & 1023) >> 1][32 * (index & 1) +: 32];
  endfunction

  function automatic logic [15:0] entry_of(input int group);
    return img_ptr[group >> 2][16 * (group & 3) +: 16];
  endfunction

  // Format decoding
  function automatic result_t decode_group(input int group);
    logic [15:0] entry;
    logic [216:0] payload;
    logic [31:0] half;
    result_t result;
    int length;
    int first;
    int count;
    int leaf;
    int first_link;
    int last_link;

    entry = entry_of(group);
    result = '0;
    if ((^entry) || entry[12:10] == 3'd7) begin
      result.err = 1'b1;
      return result;
    end

    case (entry[14:13])
      2'd0: ;
      2'd3: begin
        result.links = img_dense[entry[5:0]];
      end
      default: begin
        length = entry[12:10] + 1;
        first = entry[9:0];
        payload = '0;
        for (int j = 0; j < length; j++) begin
          half = half_word(first + j);
          if (^half) begin
            result.err = 1'b1;
            return result;
          end
          payload[31 * j +: 31] = half[30:0];
        end
        if (entry[14:13] == 2'd1) begin
          count = payload[3:0];
          if (count > N_RUN) begin
            count = N_RUN;
          end
          for (int i = 0; i < count; i++) begin
            first_link = payload[16 * i + 4 +: 8];
            last_link = payload[16 * i + 12 +: 8];
            for (int link = first_link; link <= last_link && link < LINKS; link++) begin
              result.links[link] = 1'b1;
            end
          end
        end else begin
          leaf = 0;
          for (int k = 0; k < 24; k++) begin
            if (payload[k]) begin
              result.links[8 * k +: 8] = payload[24 + 8 * leaf +: 8];
              leaf++;
            end
          end
        end
      end
    endcase
    return result;
  endfunction

  // Groups that read a word: kind 0 pointer word, 1 record word, 2 dense row
  function automatic bit group_uses(input int group, input int kind, input int index);
    logic [15:0] entry;
    int length;

    entry = entry_of(group);
    if (kind == 0) begin
      return (group >> 2) == index;
    end
    if (entry[12:10] == 3'd7) begin
      return 1'b0;
    end
    if (kind == 2) begin
      return entry[14:13] == 2'd3 && entry[5:0] == index;
    end
    if (entry[14:13] == 2'd1 || entry[14:13] == 2'd2) begin
      length = entry[12:10] + 1;
      for (int j = 0; j < length; j++) begin
        if ((((entry[9:0] + j) & 1023) >> 1) == index) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Groups that read one half-word or one 64-link dense word
  function automatic bit group_uses_half(input int group, input int half);
    logic [15:0] entry;
    int length;

    entry = entry_of(group);
    if (entry[12:10] == 3'd7 || !(entry[14:13] == 2'd1 || entry[14:13] == 2'd2)) begin
      return 1'b0;
    end
    length = entry[12:10] + 1;
    for (int j = 0; j < length; j++) begin
      if (((entry[9:0] + j) & 1023) == half) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void recompute_all();
    for (int g = 0; g < GROUPS; g++) begin
      val_new[g] = decode_group(g);
      val_old[g] = val_new[g];
      t_open[g] = 0;
      t_close[g] = 0;
    end
  endfunction

  // Windows of a table change
  function automatic void window_add(input int group);
    foreach (window_groups[i]) begin
      if (window_groups[i] == group) begin
        return;
      end
    end
    window_groups.push_back(group);
    mix_ok[group] = 1'b0;
    val_old[group] = val_new[group];
    t_open[group] = NEVER;
    t_close[group] = NEVER;
  endfunction

  function automatic void window_decode();
    foreach (window_groups[i]) begin
      val_new[window_groups[i]] = decode_group(window_groups[i]);
    end
  endfunction

  function automatic void window_open(input longint from_edge);
    foreach (window_groups[i]) begin
      t_open[window_groups[i]] = from_edge;
    end
  endfunction

  function automatic void window_close(input longint from_edge);
    foreach (window_groups[i]) begin
      t_close[window_groups[i]] = from_edge;
    end
    window_groups.delete();
  endfunction

  function automatic void window_cancel();
    foreach (window_groups[i]) begin
      val_new[window_groups[i]] = val_old[window_groups[i]];
      t_open[window_groups[i]] = 0;
      t_close[window_groups[i]] = 0;
    end
    window_groups.delete();
  endfunction

  function automatic bit header_dropped(input longint s);
    foreach (core_a[i]) begin
      if (s >= core_a[i] - 5 && s <= core_r[i] + 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_cfg_reset(input longint edge_index, input int after_a, input int after_r);
    foreach (cfg_a[i]) begin
      if (edge_index >= cfg_a[i] + after_a && edge_index <= cfg_r[i] + after_r) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Inputs at the coming edge
  function automatic void sample_edge();
    lookup_t record;
    int g;

    if (!core_rst_n && core_rst_last) begin
      core_a.push_back(edge_no);
      core_r.push_back(NEVER);
      if (core_judge_from == NEVER) begin
        core_judge_from = edge_no + 3;
      end
    end
    if (core_rst_n && !core_rst_last && core_r.size() != 0) begin
      core_r[core_r.size() - 1] = edge_no;
    end
    core_rst_last = core_rst_n;
    link_history[edge_no % 16] = link_up;

    for (int p = 0; p < PIPES; p++) begin
      if (hdr_valid[p]) begin
        g = hdr_group[p];
        record.s = edge_no;
        record.tag = hdr_tag[p];
        record.group = hdr_group[p];
        record.old_result = val_old[g];
        record.new_result = val_new[g];
        record.allow_old = edge_no < t_close[g];
        record.allow_new = edge_no >= t_open[g];
        record.allow_err = err_ok[p][g];
        record.allow_mix = mix_ok[g] && edge_no >= t_open[g] && edge_no < t_close[g];
        pending[p].push_back(record);
      end
    end

`ifdef MGT_MACRO_READS
    check_macro_reads();
`endif

    if (cfg_next) begin
      sample_cfg_edge();
    end
  endfunction

  function automatic void sample_cfg_edge();
    longint c;

    c = cfg_edge_no;
    if (!cfg_rst_n && cfg_rst_last) begin
      cfg_a.push_back(c);
      cfg_r.push_back(NEVER);
      if (cfg_judge_from == NEVER) begin
        cfg_judge_from = c + 3;
      end
      if (irq_zero_from > c + 5) begin
        irq_zero_from = c + 5;
      end
    end
    if (cfg_rst_n && !cfg_rst_last && cfg_r.size() != 0) begin
      cfg_r[cfg_r.size() - 1] = c;
    end
    cfg_rst_last = cfg_rst_n;

    // Ready outputs are cleared by the synchronizer itself, responses by
    // the registers one cfg edge later.
    if (c >= cfg_judge_from && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready})) begin
      fail("AXI ready output unknown after reset");
    end
    if (c >= cfg_judge_from + 1) begin
      if ($isunknown({s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata})) begin
        fail("AXI response output unknown after reset");
      end
      if (in_cfg_reset(c, 3, 2) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("cfg edge %0d: AXI ready high while the registers are in reset (aw %0d w %0d ar %0d)",
                       c, s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (in_cfg_reset(c, 4, 3) && (s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("cfg edge %0d: bvalid or rvalid high while the registers are in reset", c));
      end
      if (!s_axi_bvalid && s_axi_bresp != 2'b00) begin
        fail($sformatf("cfg edge %0d: bresp %0d while bvalid is low", c, s_axi_bresp));
      end
      if (!s_axi_rvalid && (s_axi_rresp != 2'b00 || s_axi_rdata != 32'h0)) begin
        fail($sformatf("cfg edge %0d: rdata %h rresp %0d while rvalid is low", c, s_axi_rdata, s_axi_rresp));
      end
      if (!in_cfg_reset(c, 3, 3)) begin
        if (bvalid_last && !bready_last && (!s_axi_bvalid || s_axi_bresp != bresp_last)) begin
          fail($sformatf("cfg edge %0d: write response changed before its handshake", c));
        end
        if (rvalid_last && !rready_last && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != rbeat_last)) begin
          fail($sformatf("cfg edge %0d: read response changed before its handshake", c));
        end
      end
    end
    if (c >= cfg_judge_from + 2) begin
      if ($isunknown(irq)) begin
        fail("irq unknown after reset");
      end
      if (c >= irq_zero_from && irq) begin
        fail($sformatf("cfg edge %0d: irq high with every interrupt disabled", c));
      end
    end

    bvalid_last = s_axi_bvalid;
    bready_last = s_axi_bready;
    bresp_last = s_axi_bresp;
    rvalid_last = s_axi_rvalid;
    rready_last = s_axi_rready;
    rbeat_last = {s_axi_rresp, s_axi_rdata};
    if (s_axi_awvalid && s_axi_awready) begin
      aw_handshakes++;
      last_aw_edge = c;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_handshakes++;
      last_w_edge = c;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_handshakes++;
      last_ar_edge = c;
    end
  endfunction

  // Outputs loaded at the last edge
  function automatic bit result_matches(input result_t expected, input logic [191:0] links_now,
                                        input logic err_now, input logic [191:0] link_state);
    if (expected.err) begin
      return err_now && links_now == '0;
    end
    return !err_now && links_now == (expected.links & link_state);
  endfunction

  function automatic bit words_mixed(input lookup_t record, input logic [191:0] links_now, input logic err_now,
                                     input logic [191:0] link_state);
    logic [191:0] old_links;
    logic [191:0] new_links;

    if (!record.allow_mix || err_now || record.old_result.err || record.new_result.err) begin
      return 1'b0;
    end
    old_links = record.old_result.links & link_state;
    new_links = record.new_result.links & link_state;
    for (int k = 0; k < 3; k++) begin
      if (links_now[64 * k +: 64] != old_links[64 * k +: 64] && links_now[64 * k +: 64] != new_links[64 * k +: 64]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_pipe(input int p);
    lookup_t record;
    longint expected_s;
    logic [191:0] link_state;
    bit new_ok;
    bit old_ok;
    bit err_seen_ok;
    bit mixed_ok;

    expected_s = edge_no - 8;
    if ($isunknown({mask_valid[p], mask_tag[p], mask_links[p], mask_err[p]})) begin
      fail($sformatf("pipe %0d: mask output unknown", p));
      return;
    end

    while (pending[p].size() != 0 && pending[p][0].s < expected_s) begin
      record = pending[p].pop_front();
      if (header_dropped(record.s)) begin
        dropped_lookups++;
      end else begin
        fail($sformatf("pipe %0d: no result for the header sampled at edge %0d", p, record.s));
      end
    end
    if (pending[p].size() != 0 && pending[p][0].s == expected_s && header_dropped(expected_s)) begin
      record = pending[p].pop_front();
      dropped_lookups++;
    end

    if (!mask_valid[p]) begin
      if (mask_tag[p] != '0 || mask_links[p] != '0 || mask_err[p] != 1'b0) begin
        fail($sformatf("pipe %0d: mask data not zero while valid is low (tag %h err %0d links %h)",
                       p, mask_tag[p], mask_err[p], mask_links[p]));
      end
      if (pending[p].size() != 0 && pending[p][0].s == expected_s) begin
        record = pending[p].pop_front();
        fail($sformatf("pipe %0d: no result for the header sampled at edge %0d (group %0d tag %h)",
                       p, record.s, record.group, record.tag));
      end
      return;
    end

    if (pending[p].size() == 0) begin
      fail($sformatf("pipe %0d: result (tag %h) without a header", p, mask_tag[p]));
      return;
    end
    record = pending[p].pop_front();
    if (edge_no + 1 - record.s > max_latency) begin
      max_latency = edge_no + 1 - record.s;
    end
    if (record.s != expected_s) begin
      fail($sformatf("pipe %0d: header of edge %0d answered at edge %0d, latency %0d", p, record.s,
                     edge_no + 1, edge_no + 1 - record.s));
      return;
    end
    if (count_window) begin
      window_results++;
    end
    checked_lookups++;
    link_state = link_history[(edge_no - 2) % 16];
    new_ok = record.allow_new && result_matches(record.new_result, mask_links[p], mask_err[p], link_state);
    old_ok = record.allow_old && result_matches(record.old_result, mask_links[p], mask_err[p], link_state);
    err_seen_ok = record.allow_err && mask_err[p] && mask_links[p] == '0;
    mixed_ok = words_mixed(record, mask_links[p], mask_err[p], link_state);
    if (mask_tag[p] != record.tag || !(new_ok || old_ok || err_seen_ok || mixed_ok || deferred[record.group])) begin
      fail($sformatf("pipe %0d group %0d sampled at edge %0d: got tag %h err %0d links %h, expected tag %h err %0d links %h%s",
                     p, record.group, record.s, mask_tag[p], mask_err[p], mask_links[p], record.tag,
                     record.new_result.err, record.new_result.links & link_state,
                     record.allow_old ? $sformatf(" or err %0d links %h", record.old_result.err,
                                                  record.old_result.links & link_state) : ""));
    end
    if (record.old_result != record.new_result) begin
      if (new_ok) begin
        seen_new++;
      end else if (old_ok) begin
        seen_old++;
      end
    end
    if (mask_err[p]) begin
      seen_errors++;
    end
    captured[p * 65536 + mask_tag[p]] = {mask_err[p], mask_links[p]};
    if ((watch_on && record.group == watch_group) || deferred[record.group]) begin
      watch_log.push_back('{p, record.s, {mask_err[p], mask_links[p]}, int'(record.group)});
    end
  endfunction

  function automatic void check_edge();
    if (edge_no < core_judge_from) begin
      return;
    end
    for (int p = 0; p < PIPES; p++) begin
      check_pipe(p);
    end
  endfunction

  // Headers and link state for the coming edge
  function automatic void drive_headers();
    request_t request;

    for (int p = 0; p < PIPES; p++) begin
      if (requests[p].size() != 0) begin
        request = requests[p].pop_front();
        hdr_valid[p] = 1'b1;
        hdr_group[p] = request.group;
        hdr_tag[p] = request.tag;
      end else if (traffic_on[p] && traffic_groups.size() != 0 && ($urandom % 100) < traffic_rate) begin
        hdr_valid[p] = 1'b1;
        hdr_group[p] = traffic_groups[$urandom % traffic_groups.size()];
        hdr_tag[p] = traffic_tag[p];
        traffic_tag[p] = (traffic_tag[p] + 1) & 16'h7FFF;
      end else begin
        hdr_valid[p] = 1'b0;
        hdr_group[p] = $urandom;
        hdr_tag[p] = $urandom;
      end
    end
    if (link_random) begin
      for (int k = 0; k < 6; k++) begin
        link_up[32 * k +: 32] = $urandom;
      end
    end
  endfunction

`ifdef MGT_MACRO_READS
  // Macro reads
  //
  // The probes bind into the macro models, which the sign-off bench may not
  // do, so this check is compiled only with tb/mgt_tb_reads.sv and
  // MGT_MACRO_READS, in the project's own runs.
  //
  // A partition macro may read only for a lookup that needs its word: the
  // pointer macro of the group at E1, and at E3 the record banks that hold
  // the record's words or all three dense macros, as the entry read at E1
  // gives them. History is kept by edge modulo 8.
  localparam int MACROS = 9;

  bit read_header_valid [PIPES][8];
  logic [9:0] read_header_group [PIPES][8];
  logic [MACROS-1:0] read_enables [PIPES][8];
  logic [63:0] read_pointer_word [PIPES][2][8];
  longint reads_judged_from = NEVER;
  longint macro_reads = 0;

  function automatic logic [MACROS-1:0] reads_allowed(input int p, input longint e);
    logic [MACROS-1:0] allowed;
    logic [9:0] group;
    logic [15:0] entry;
    int first_word;
    int last_offset;

    allowed = '0;

    // E1 of the header sampled one edge earlier
    if (read_header_valid[p][(e - 1) % 8]) begin
      allowed[read_header_group[p][(e - 1) % 8][9]] = 1'b1;
    end

    // E3 of the header sampled three edges earlier, from the word its pointer
    // macro returned at E1
    group = read_header_group[p][(e - 3) % 8];
    if (read_header_valid[p][(e - 3) % 8] && read_enables[p][(e - 2) % 8][group[9]]) begin
      entry = read_pointer_word[p][group[9]][(e - 1) % 8][16 * group[1:0] +: 16];
      if (entry[14:13] == 2'd3) begin
        allowed[8:6] = 3'b111;
      end else if (entry[14:13] != 2'd0) begin
        first_word = entry[9:1];
        last_offset = (entry[0] + entry[12:10]) >> 1;
        for (int bank = 0; bank < 4; bank++) begin
          if (((bank - first_word) & 3) <= last_offset) begin
            allowed[2 + bank] = 1'b1;
          end
        end
      end
    end
    return allowed;
  endfunction

  function automatic void check_macro_reads();
    logic [MACROS-1:0] enables;
    logic [MACROS-1:0] extra;
    int slot;

    // Enables are judged once the first core reset has reached the pipes.
    if (!core_rst_n && reads_judged_from == NEVER) begin
      reads_judged_from = edge_no + 8;
    end
    slot = edge_no % 8;
    for (int p = 0; p < PIPES; p++) begin
      enables = mgt_tb_probe_pkg::read_enable[p];
      read_header_valid[p][slot] = hdr_valid[p];
      read_header_group[p][slot] = hdr_group[p];
      read_enables[p][slot] = enables;
      read_pointer_word[p][0][slot] = mgt_tb_probe_pkg::read_word[p][0];
      read_pointer_word[p][1][slot] = mgt_tb_probe_pkg::read_word[p][1];
      if (edge_no >= reads_judged_from) begin
        extra = enables & ~reads_allowed(p, edge_no);
        if (extra != '0) begin
          fail($sformatf("pipe %0d: macro read with no lookup that needs it (enables %b, extra %b, macros dense2 to ptr0)",
                         p, enables, extra));
        end
        macro_reads += $countones(enables);
      end
    end
  endfunction

  function automatic void finish_macro_reads();
    for (int p = 0; p < PIPES; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (!mgt_tb_probe_pkg::placed[p][m]) begin
          fail($sformatf("pipe %0d: no read probe on macro %0d", p, m));
        end
      end
    end
    if (macro_reads == 0) begin
      fail("no macro read seen, so the read check judged nothing");
    end
    $display("macro reads checked %0d", macro_reads);
  endfunction
`endif
