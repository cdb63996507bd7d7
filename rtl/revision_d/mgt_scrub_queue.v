// The scrub queue takes up to four error reports a cycle, in pipe order, and
// keeps up to eight distinct copy words waiting for repair. A report is
// dropped when its word is already queued (the head stays queued while it is
// being repaired), was repaired in the last few edges, is a known bad master
// word, came from a lower pipe in the same cycle, or finds the queue full. The
// bad list holds the last four master words that failed their check, until
// the driver writes them again.
module mgt_scrub_queue (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  // Reports, pipe p at [11p+10:11p], words as {sel, row}
  input  wire        intake_enable,
  input  wire [3:0]  report_valid,
  input  wire [43:0] report_word,

  // Head of the queue
  output wire        head_valid,
  output wire [10:0] head_word,
  input  wire        pop,

  // Bad master words
  input  wire        bad_insert,
  input  wire [10:0] bad_word,
  input  wire        written_valid,
  input  wire        written_all,
  input  wire        written_dense,
  input  wire [10:0] written_word
);

  integer i;
  integer j;

  wire [87:0] entry_word;
  reg  [7:0]  entry_valid;
  reg [2:0]  head;
  reg [3:0]  count;

  reg [10:0] list_word [0:3];
  reg [3:0]  list_valid;

  reg [10:0] recent_word [0:3];
  reg [3:0]  recent_left [0:3];

  // Duplicate search
  reg [3:0] candidate;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      candidate[i] = intake_enable && report_valid[i];
      for (j = 0; j < 8; j = j + 1) begin
        if (entry_valid[j] && (entry_word[11*j +: 11] == report_word[11*i +: 11])) begin
          candidate[i] = 1'b0;
        end
      end
      for (j = 0; j < 4; j = j + 1) begin
        if (list_valid[j] && (list_word[j] == report_word[11*i +: 11])) begin
          candidate[i] = 1'b0;
        end
      end
      for (j = 0; j < 4; j = j + 1) begin
        if ((recent_left[j] != 4'd0) && (recent_word[j] == report_word[11*i +: 11])) begin
          candidate[i] = 1'b0;
        end
      end
      for (j = 0; j < i; j = j + 1) begin
        if (report_valid[j] && (report_word[11*j +: 11] == report_word[11*i +: 11])) begin
          candidate[i] = 1'b0;
        end
      end
    end
  end

  // Slots for accepted reports
  reg [3:0] accept;
  reg [2:0] slot [0:3];
  reg [3:0] taken;

  always @* begin
    taken = count;
    for (i = 0; i < 4; i = i + 1) begin
      accept[i] = candidate[i] && !taken[3];
      slot[i]   = head + taken[2:0];
      taken     = taken + {3'd0, accept[i]};
    end
  end

  // Queue entries
  // Each entry looks for its report by slot number, so every part-select has
  // a constant base. A write at a variable base is read as a shift by a
  // negative amount, which one simulator evaluates wrongly on the flattened
  // netlist.
  reg [7:0]  load;
  reg [87:0] load_word;

  always @* begin
    load      = 8'd0;
    load_word = {8{report_word[10:0]}};
    for (j = 0; j < 8; j = j + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (accept[i] && ({29'd0, slot[i]} == j)) begin
          load[j]               = 1'b1;
          load_word[11*j +: 11] = report_word[11*i +: 11];
        end
      end
    end
  end

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      reg  [10:0] word_q;
      wire        entry_clk;

      mgt_clock_gate u_entry_gate (
        .clk     (core_clk),
        .en      (load[e]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        word_q <= load_word[11*e +: 11];
      end

      assign entry_word[11*e +: 11] = word_q;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= 8'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (load[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && ({29'd0, head} == i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      head  <= 3'd0;
      count <= 4'd0;
    end else begin
      head  <= head + {2'd0, pop};
      count <= taken - {3'd0, pop};
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_word  = entry_word[11*head +: 11];

  // Words just repaired
  // The check that pops a word comes two edges before the repair's write
  // reaches the copies, and a lookup reports nine edges after it is sampled,
  // so lookups that read the old copy report the word for up to ten edges
  // after the pop. The word is kept here for HOLD_EDGES edges, and those
  // reports are merged with the one that queued it. A driver write of the
  // word ends the hold, since its copies may then be bad again. Pops come at
  // least five edges apart, so four places are never all in use.
  localparam [3:0] HOLD_EDGES = 4'd12;

  reg [1:0] recent_next;
  reg [3:0] recent_hit;

  always @* begin
    for (j = 0; j < 4; j = j + 1) begin
      if (written_all) begin
        recent_hit[j] = 1'b1;
      end else if (written_dense) begin
        recent_hit[j] = (recent_word[j][10:7] >= 4'd6) && (recent_word[j][5:0] == written_word[5:0]);
      end else begin
        recent_hit[j] = (recent_word[j] == written_word);
      end
      recent_hit[j] = recent_hit[j] && written_valid;
    end
  end

  always @(posedge core_clk) begin
    if (pop) begin
      recent_word[recent_next] <= head_word;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      recent_next <= 2'd0;
      for (i = 0; i < 4; i = i + 1) begin
        recent_left[i] <= 4'd0;
      end
    end else begin
      recent_next <= recent_next + {1'b0, pop};
      for (i = 0; i < 4; i = i + 1) begin
        if (pop && ({30'd0, recent_next} == i)) begin
          recent_left[i] <= HOLD_EDGES;
        end else if (recent_hit[i]) begin
          recent_left[i] <= 4'd0;
        end else if (recent_left[i] != 4'd0) begin
          recent_left[i] <= recent_left[i] - 4'd1;
        end
      end
    end
  end

  // Bad list

  // A driver write of a dense row clears all three of its words.
  reg [3:0] list_hit;
  reg       list_has;

  always @* begin
    list_has = 1'b0;
    for (j = 0; j < 4; j = j + 1) begin
      if (written_all) begin
        list_hit[j] = 1'b1;
      end else if (written_dense) begin
        list_hit[j] = (list_word[j][10:7] >= 4'd6) && (list_word[j][5:0] == written_word[5:0]);
      end else begin
        list_hit[j] = (list_word[j] == written_word);
      end
      list_hit[j] = list_hit[j] && written_valid;
      if (list_valid[j] && (list_word[j] == bad_word)) begin
        list_has = 1'b1;
      end
    end
  end

  wire list_shift;
  wire list_clk;

  assign list_shift = bad_insert && !list_has;

  mgt_clock_gate u_list_gate (
    .clk     (core_clk),
    .en      (list_shift),
    .test_en (scan_en),
    .gclk    (list_clk)
  );

  always @(posedge list_clk) begin
    list_word[0] <= bad_word;
    list_word[1] <= list_word[0];
    list_word[2] <= list_word[1];
    list_word[3] <= list_word[2];
  end

  wire [3:0] list_kept;

  assign list_kept = list_valid & ~list_hit;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      list_valid <= 4'd0;
    end else if (list_shift) begin
      list_valid <= {list_kept[2:0], 1'b1};
    end else begin
      list_valid <= list_kept;
    end
  end

endmodule
